source flow/session.tcl
read_libraries SS {LVT SLVT}
read_db $out/7_eco.odb

# filler only, as in the slice, so that no decap breaks the spacing to the wires above
set fillers {}
foreach vt {L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $out/8_final.odb
write_def $out/8_final.def
write_verilog $out/8_final.v

# GDS from the DEF, with the cells of both flavours and the routed slice merged in
set slice_lef $build_root/nne_slice/abstract/nne_slice.lef
set slice_gds $build_root/nne_slice/8_final.gds
if {![file exists $slice_gds]} {
    error "top_finish: no slice GDS at $slice_gds"
}
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL} {
    lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "nne_slice"} {
        lappend memories [$master getName]
    }
}
foreach memory [lsort -unique $memories] {
    lappend lefs $kit/lef/$memory.lef
    if {[llength [glob -nocomplain $kit/gds/$memory.gds]]} {
        error "top_finish: the kit now has a GDS for $memory, which this script does not merge"
    }
}
lappend lefs [file normalize $slice_lef]
set cell_gds {}
foreach vt {L SL} {
    lappend cell_gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend cell_gds $slice_gds
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit/KLayout/asap7.lyt \
    --output $out/klayout.lyt --lef-files {*}$lefs --reference-dir $out

# The kit has no GDS for any of the memories, the slices' included, so they
# stream as their LEF outline and pins only.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$out/8_final.def -rd in_files=[join $cell_gds " "] \
    -rd config_file= -rd seal_file= -rd layer_map= -rd out_file=$out/8_final.gds \
    -rd tech_file=$out/klayout.lyt -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# picture of the routed top, supply straps hidden
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/route.png

# picture of the clock tree alone
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $out/clock.png
