set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl

# The partition's reset paths in shift, for the top's reset budget (flow/reset_budget.tcl).
# In shift, test_mode takes each reset input through the synchronizers' bypass straight to the
# reset registers, and the shift constraints bound the whole path from the top's port by one
# core period. The partition's timing views carry no arc for it, so the top's stages see only
# their own part of the path, up to the partition's pin. This writes, for each reset input, the
# partition's own part at SS: the delay from the pin to the worst register input, plus that
# register's setup time and the clock's setup uncertainty, as the shift constraints time it.
read_db $::env(RESULT_DIR)/$::env(PATH_SOURCE).odb
read_corner_libraries SS
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PATH_SPEF)

set bound 888.889
set out [open $::env(RESET_PATHS) w]
puts $out "# Written by flow/partition_reset_path.tcl from [file tail $::env(PATH_SOURCE)].odb at SS in shift:"
puts $out "# reset input, ps from the partition's pin to its worst register, setup time and uncertainty included"
foreach port {core_rst_n serdes_rst_n} {
    set ends [find_timing_paths -from [get_ports $port] -to [all_registers] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "partition reset path: no timed path from $port to a register"
    }
    set end [lindex [lsort -real -index 1 [lmap end $ends {list $end [get_property $end slack]}]] 0 0]
    set points [get_property $end points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set end_arrival [get_property [lindex $points end] arrival]
    set required [expr {[get_property $end slack] + $end_arrival}]
    set endpoint [get_full_name [get_property $end endpoint]]
    # The bound applies with clock latency ignored, so the required time is the bound less the
    # register's setup and the uncertainty.
    set check [expr {$bound - $required}]
    if {$check < 0 || $check > 100} {
        error "partition reset path: $port to $endpoint has required $required ps against the bound $bound ps"
    }
    set delay [expr {$end_arrival - $start_arrival + $check}]
    puts [format "partition reset path: %s to %s, %.1f ps of path and %.1f ps of setup and uncertainty, slack %.1f ps" \
        $port $endpoint [expr {$end_arrival - $start_arrival}] $check [get_property $end slack]]
    puts $out [format "%s %.1f" $port $delay]
}
close $out
