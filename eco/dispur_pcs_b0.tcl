set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/kit.tcl
source $flow_dir/top_settings.tcl
source $flow_dir/top_routing.tcl
source $flow_dir/repair.tcl
source $flow_dir/wire_search.tcl
source $flow_dir/b0_repair.tcl
source $flow_dir/drc_mend.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set output $::env(ECO_OUTPUT)
file mkdir $result_dir $report_dir

# The top's final A0 database with its extraction, timed on the partition's B0 views.
b0_read_start $::env(ECO_START) $::env(ECO_SPEF) $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set masters_before [b0_masters $block]
set signatures_before [b0_net_signatures $block]
b0_report "A0 database, functional"

# targets
set hold_target [expr {[info exists ::env(B0_HOLD_TARGET_PS)] ? $::env(B0_HOLD_TARGET_PS) : 2.0}]
set slew_limit 83.0
set slew_target 80.0
set setup_guard 15.0
set setup_floor [expr {min($setup_guard, [b0_worst max] - 0.05)}]
puts "b0 eco: hold target $hold_target ps at FF, pins over $slew_limit ps driven to $slew_target ps at SS, setup floor $setup_floor ps"

# The incremental global route starts before any edit, so that it sees the new cells.
global_route -start_incremental

# functional mode: slew, hold by swaps, then hold cells
b0_mend_slew $slew_limit $slew_target $hold_target 1
b0_mend_hold_by_swaps func $hold_target $setup_guard $setup_floor
b0_hold_buffers func $hold_target 2
b0_report "functional"

# Shift as the flow's swap stage times it: test_mode and the registers' scan enables at 1, the
# resets at 100 ps of input delay and the scan ports timed. The last station's east gate enable
# is taken off its tie for this pass, since the timer stops that gate's clock with the enable
# tied low or held at 1, and its 32 registers would go untimed (run T15's sign-off miss).
puts "b0 eco: shift mode"
set_case_analysis 1 [get_ports test_mode]
hold_register_scan_enables
set east_enable [sta::sta_to_db_pin [get_pins {g_column[7].u_station.u_east_gate.u_cell/ENA}]]
set east_enable_net [$east_enable getNet]
$east_enable disconnect
set_input_delay -clock core_clk -max 100 [get_ports core_rst_n]
set_input_delay -clock serdes_clk -max 100 [get_ports serdes_rst_n]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
b0_report "A0 database, shift"
b0_mend_hold_by_swaps shift $hold_target $setup_guard -1e6
b0_hold_buffers shift $hold_target 2
b0_report "shift"

set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock serdes_clk 0 [get_ports serdes_rst_n]
$east_enable connect $east_enable_net
release_register_scan_enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
b0_report "functional again"
if {[b0_worst max] < $setup_floor} {
    error "b0 eco: functional setup [b0_worst max] ps after the shift pass, floor $setup_floor ps"
}

# The router finds no access point on this pin of the routed top unless its net is routed with
# the others (DRT-1231 in run T13's second ECO and in run T16's first resize attempt).
set extra {}
foreach {name pin} {{bus_request_address\[15\]} SE} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "b0 eco: no instance $name"
    }
    lappend extra [[$inst findITerm $pin] getNet]
}
set routed [b0_place_and_route $masters_before $signatures_before $extra $report_dir $output 45]

b0_write_changes $report_dir/$output.changes.txt
puts "b0 eco: [llength $::b0_changes] swaps and resizes ($report_dir/$output.changes.txt), $routed nets routed again"
write_db $result_dir/$output.odb
