set design $::env(DESIGN)
set out $::env(OUT)
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# each speed grade builds in a folder of its own, the slice beside the top
set build_root [file dirname $out]
source constraints/grade.tcl
if {[file exists grades/$speed_grade/flow.tcl]} {
    source grades/$speed_grade/flow.tcl
}

# a grade's own step, where its settings define one
proc grade_step {name} {
    if {[llength [info commands ::grade_$name]]} {
        uplevel #0 ::grade_$name
    }
}

proc read_libraries {corner vts} {
    global kit design
    foreach vt $vts {
        foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            read_liberty $file
        }
    }
    foreach file [lsort [glob $kit/lib/NLDM/fakeram*.lib]] {
        read_liberty $file
    }
    if {$design eq "nne_cluster"} {
        read_liberty $::build_root/nne_slice/abstract/nne_slice_$corner.lib
    }
}

proc read_layouts {} {
    global kit design
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach file [lsort [glob $kit/lef/fakeram*.lef]] {
        read_lef $file
    }
    if {$design eq "nne_cluster"} {
        read_lef $::build_root/nne_slice/abstract/nne_slice.lef
    }
}

proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
}

# The flow leaves scan_en and test_mode free, so that the enable is buffered and
# shift paths are repaired. The sign-off modes hold them by case analysis.
proc read_constraints {} {
    global kit design
    read_sdc constraints/$design/func.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $kit/setRC.tcl
}
