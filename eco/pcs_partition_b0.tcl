set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/kit.tcl
source $flow_dir/partition_settings.tcl
source $flow_dir/partition_routing.tcl
source $flow_dir/repair.tcl
source $flow_dir/wire_search.tcl
source $flow_dir/b0_repair.tcl
source $flow_dir/drc_mend.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set output $::env(ECO_OUTPUT)
file mkdir $result_dir $report_dir

# One ECO serves all eight placements. It starts from the signed-off A0 database and its own
# extraction, and a threshold swap keeps both valid, so the partition is mended by swaps first.
# The A0 ECO's routing of the partition took 56 minutes and 28 GB.
b0_read_start $::env(ECO_START) $::env(ECO_SPEF) $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set masters_before [b0_masters $block]
set signatures_before [b0_net_signatures $block]
b0_report "A0 database"

# targets
set hold_target [expr {[info exists ::env(B0_HOLD_TARGET_PS)] ? $::env(B0_HOLD_TARGET_PS) : 1.0}]
set slew_limit 83.0
set slew_target 80.0
set setup_guard 15.0
set setup_floor [expr {min($setup_guard, [b0_worst max] - 0.05)}]
puts "b0 eco: hold target $hold_target ps at FF, pins over $slew_limit ps driven to $slew_target ps at SS, setup floor $setup_floor ps"

# slew, then hold, by swaps alone
b0_mend_slew $slew_limit $slew_target $hold_target 0
b0_mend_hold_by_swaps func $hold_target $setup_guard $setup_floor
b0_mend_hold_by_swaps func $hold_target $setup_guard $setup_floor
b0_report "after threshold swaps"

# Hold cells only on request (B0_HOLD_CELLS=1): the incremental routing of 137 nets around 15
# hold cells took 27 GB in its first detailed-routing iteration, beside a top-level router that
# may need 25 GB of the machine's 47.
set routed 0
set left [llength [b0_hold_endpoints 0.0]]
if {$left > 0} {
    puts "b0 eco: $left hold endpoints under 0 after the swaps"
    if {[info exists ::env(B0_HOLD_CELLS)] && $::env(B0_HOLD_CELLS)} {
        global_route -start_incremental
        b0_hold_buffers func $hold_target 1
        set routed [b0_place_and_route $masters_before $signatures_before {} $report_dir $output]
        b0_report "after placement and routing"
    }
}

b0_write_changes $report_dir/$output.changes.txt
puts "b0 eco: [llength $::b0_changes] swaps and resizes ($report_dir/$output.changes.txt), $routed nets routed again"
write_db $result_dir/$output.odb
