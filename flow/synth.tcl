yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM

# flops, clock buffers and logic start in LVT
set liberty_files {}
foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
lappend liberty_files $seq_lib
set macro_libs [glob $lib_dir/fakeram*.lib]
source flow/long_life.tcl
source constraints/grade.tcl

foreach file [concat $liberty_files $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}

# sources, from a grade's own copy where it has one
set rtl [expr {[info exists ::env(RTL)] ? $::env(RTL) : "rtl"}]
set sources [list $rtl/common/nne_pkg.sv]
foreach file [lsort [glob $rtl/common/*.sv $rtl/slice/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
if {$design eq "nne_cluster"} {
    lappend sources {*}[lsort [glob $rtl/top/*.sv]]
    lappend slang_args --blackboxed-module nne_slice
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# the slice's black box lists its loop indices as parameters, which no netlist reader accepts
if {$design eq "nne_cluster"} {
    tee -q -o $out/slice_instances.il dump t:nne_slice
    set channel [open $out/slice_instances.il r]
    set text [read $channel]
    close $channel
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:nne_slice
    }
}

# registers keep their RTL names for equivalence
yosys proc
setattr -set register_output 1 t:\$dff %co:+\[Q\] w:* %i

# coarse synthesis with a parallel-prefix carry
synth -top $design -flatten -booth -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

splitnets
yosys rename -wire t:\$_*DFF*
opt_clean

# DFFHQx4 has no scan twin, so flops map to DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic mapping against the derated cycle
set target_ps [expr {int(($grade_period - 28) / $::late_cell_derate)}]
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set lib_args {}
foreach file $liberty_files {
    lappend lib_args -liberty $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $target_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

foreach file $macro_libs {
    lappend lib_args -liberty $file
}
tee -o $out/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
