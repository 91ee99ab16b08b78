# setup and hold summary per clock, the worst paths and the design's size
proc write_timing_reports {prefix} {
    set summary [open $prefix.summary.txt w]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -path_delay $side -path_group $name -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
            set worst ""
            set total 0.0
            set failing 0
            foreach path $paths {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            if {$worst eq ""} {
                puts $summary [format "%-12s %-5s no paths" $name $check]
            } else {
                puts $summary [format "%-12s %-5s WNS %9.1f ps  TNS %11.1f ps  failing endpoints %d of %d" \
                    $name $check $worst $total $failing [llength $paths]]
            }
        }
    }

    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set flops 0
    set vts {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
        incr cells
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isSequential]} {
            incr flops
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr vts $vt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts $summary [format "cells %d (LVT %d, RVT %d, SLVT %d), sequential %d, cell area %.0f um2, core %.0f um2" \
        $cells [dict get $vts L] [dict get $vts R] [dict get $vts SL] $flops $cell_area $core_area]
    close $summary

    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
        -digits 1 > $prefix.setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
    report_design_area >> $prefix.summary.txt
    check_setup -verbose > $prefix.check_setup.txt
}
