set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/kit.tcl
source $flow_dir/top_settings.tcl
source $flow_dir/top_routing.tcl
source $flow_dir/repair.tcl
source $flow_dir/wire_search.tcl
source $flow_dir/b0_repair.tcl
source $flow_dir/drc_mend.tcl
source $flow_dir/reset_budget.tcl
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

# Shift as the flow's swap stage times it: test_mode and the registers' scan enables at 1, the
# resets at 100 ps of input delay and the scan ports timed. The last station's east gate enable
# is taken off its tie while in shift, since the timer stops that gate's clock with the enable
# tied low or held at 1, and its 32 registers would go untimed (run T15's sign-off miss).
proc b0_enter_shift {} {
    global east_enable east_enable_net
    set_case_analysis 1 [get_ports test_mode]
    hold_register_scan_enables
    set east_enable [sta::sta_to_db_pin [get_pins {g_column[7].u_station.u_east_gate.u_cell/ENA}]]
    set east_enable_net [$east_enable getNet]
    $east_enable disconnect
    set_input_delay -clock core_clk -max 100 [get_ports core_rst_n]
    set_input_delay -clock serdes_clk -max 100 [get_ports serdes_rst_n]
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
}
proc b0_leave_shift {} {
    global east_enable east_enable_net
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
    set_input_delay -clock core_clk 0 [get_ports core_rst_n]
    set_input_delay -clock serdes_clk 0 [get_ports serdes_rst_n]
    $east_enable connect $east_enable_net
    release_register_scan_enables
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Shift's own floor, and the partitions' reset budget (flow/reset_budget.tcl), which the views do
# not time: no change may take either under what A0 left, or under the guard and zero.
b0_enter_shift
set shift_setup_floor [expr {min($setup_guard, [b0_worst max] - 0.05)}]
set reset_floor [expr {min(0.0, [report_reset_budgets 100] - 0.05)}]
b0_leave_shift
puts "b0 eco: shift setup floor $shift_setup_floor ps, reset budget floor $reset_floor ps"

# The incremental global route starts before any edit, so that it sees the new cells.
global_route -start_incremental

# Long nets over the limit get a buffer for their far loads before any driver is resized. In the
# first B0 attempt on run T24, net14617 (a BUFx5 at x = 72 um, five loads up to 69 um away, its
# far loads at 91.3 ps at SS on A0's wires) took a BUFx10 that gave 75.8 ps on A0's wires; the
# cell was legalized three rows away and the net routed again, and its far loads read 88.0 ps.
# The resize stage then took it to a BUFx24 (80.7 ps), and sign-off read 87.7 ps at _09486_/A and
# 85.6 ps at _17339_/A against 85. A net with a load over the limit whose loads reach more than
# split_span from the driver hands the loads beyond half that reach to a BUFx4 midway between the
# driver and their centre (pins, not cells, so that a partition's pin counts where it stands),
# where setup at each of them keeps split_setup and the point lies outside the partitions. A
# buffer at the far loads themselves leaves a net with one load as long as it was.
set split_span 50.0
set split_setup 30.0
proc b0_box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc b0_split_long_nets {limit span setup_floor} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $limit} continue
        if {[sta::is_clock [sta::find_pin [get_full_name $pin]]]} continue
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] [list $net $slew]
    }
    set span_dbu [ord::microns_to_dbu $span]
    set count 0
    dict for {name entry} $nets {
        lassign $entry net slew
        set out_pins [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $out_pins] != 1 || [[sta::sta_to_db_inst [get_cells -of_objects $out_pins]] isBlock]} {
            puts [format "  %s: %.1f ps, left (driven by a port or a partition)" $name $slew]
            continue
        }
        set driver_cell [get_cells -of_objects $out_pins]
        if {![b0_changeable $driver_cell]} {
            puts [format "  %s: %.1f ps, left (tie or clock cell)" $name $slew]
            continue
        }
        lassign [b0_box_centre [[sta::sta_to_db_pin $out_pins] getBBox]] driver_x driver_y
        set loads {}
        set reach 0
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [b0_box_centre [$iterm getBBox]] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            lappend loads [list $pin $iterm $x $y $distance]
            set reach [expr {max($reach, $distance)}]
        }
        if {$reach <= $span_dbu} continue
        set far {}
        set setup 1e6
        foreach load $loads {
            lassign $load pin iterm x y distance
            if {2 * $distance <= $reach} continue
            lappend far $load
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                set setup [expr {min($setup, $slack)}]
            }
        }
        if {$setup < $setup_floor} {
            puts [format "  %s: %.1f ps, %d loads to %.1f um, left (setup %.1f ps at its far loads)" $name $slew \
                [llength $loads] [ord::dbu_to_microns $reach] $setup]
            continue
        }
        set x [expr {round(($driver_x + [tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])) / 2)}]
        set y [expr {round(($driver_y + [tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far])) / 2)}]
        set inside ""
        foreach inst [$block getInsts] {
            if {![$inst isBlock]} continue
            set box [$inst getBBox]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set inside [$inst getName]
            }
        }
        if {$inside ne ""} {
            puts [format "  %s: %.1f ps, %d loads to %.1f um, left (midpoint inside %s)" $name $slew \
                [llength $loads] [ord::dbu_to_microns $reach] $inside]
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        set buffer_name "b0_split_$count"
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set far_net [odb::dbNet_create $block "${buffer_name}_net"]
        [$buffer findITerm A] connect $db_net
        [$buffer findITerm Y] connect $far_net
        foreach load $far {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $far_net
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "  %s: %.1f ps, %d loads to %.1f um; %d far loads (setup %.1f ps) on %s at (%.2f, %.2f) um" \
            $name $slew [llength $loads] [ord::dbu_to_microns $reach] [llength $far] $setup $buffer_name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        lappend ::b0_changes [list [get_cells $buffer_name] "" [$master getName] "far loads of $name"]
        lappend ::b0_splits [list $buffer_name [lmap load $far {get_full_name [lindex $load 0]}]]
        incr count
    }
    puts "b0 eco: $count long nets split"
}

# Each split is judged again in shift, after all of them. Shift gives every path the tester's
# 10 ns period except the reset ports' paths, which keep the bound of one core period with 100 ps
# more input delay than in the functional mode; the functional check above covers the rest. A split
# therefore stands where the reset paths through it keep split_setup at the top's registers and the
# partitions' reset pins that they reach stay within their budget (flow/reset_budget.tcl), or where
# shift is no worse with it than without it; else it is taken back. (The shift pass below times the
# scan ports against the functional period, so its setup figures on scan paths mean nothing.) In
# run T27 the split of net19938, on the core reset's net along the north strip, had checked setup
# in the functional mode only and added 26.6 ps to the reset path into u_part0.
proc b0_undo_split {buffer_name} {
    set block [ord::get_db_block]
    set buffer [$block findInst $buffer_name]
    set in_net [[$buffer findITerm A] getNet]
    set far_net [[$buffer findITerm Y] getNet]
    foreach iterm [$far_net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    set kept {}
    foreach change $::b0_changes {
        if {[get_full_name [lindex $change 0]] ne $buffer_name} {
            lappend kept $change
        }
    }
    set ::b0_changes $kept
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $far_net
}
# worst shift setup of the reset paths through a pin to the top's registers
proc b0_reset_setup_through {pin} {
    set setup 1e6
    foreach end [find_timing_paths -from [get_ports $::reset_ports] -through $pin \
            -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        if {[[sta::sta_to_db_inst [get_cells -of_objects [get_property $end endpoint]]] isBlock]} continue
        set setup [expr {min($setup, [get_property $end slack])}]
    }
    return $setup
}
proc b0_split_shift_state {buffer_name far_pins} {
    set setup [b0_reset_setup_through [get_pins $buffer_name/Y]]
    set reset 1e6
    set reached {}
    foreach row [reset_budget_pins 100] {
        lassign $row pin port arrival budget margin
        if {[llength [find_timing_paths -through [get_pins $buffer_name/Y] -to $pin -path_delay max]] > 0} {
            set reset [expr {min($reset, $margin)}]
            lappend reached [get_full_name $pin]
        }
    }
    return [list $setup $reset $reached]
}
# least budget margin of the named reset pins, in shift
proc b0_reset_margin_of {pin_names} {
    set worst 1e6
    foreach row [reset_budget_pins 100] {
        if {[get_full_name [lindex $row 0]] in $pin_names} {
            set worst [expr {min($worst, [lindex $row 4])}]
        }
    }
    return $worst
}
proc b0_move_loads {from_net to_net iterms} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $to_net
    }
}
proc b0_check_splits_in_shift {split_setup reset_floor} {
    b0_enter_shift
    set block [ord::get_db_block]
    set kept 0
    foreach split $::b0_splits {
        lassign $split buffer_name far_pins
        set buffer [$block findInst $buffer_name]
        set in_net [[$buffer findITerm A] getNet]
        set far_net [[$buffer findITerm Y] getNet]
        set loads {}
        foreach iterm [$far_net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                lappend loads $iterm
            }
        }
        lassign [b0_split_shift_state $buffer_name $far_pins] setup reset reached
        set verdict kept
        if {$setup < $split_setup || $reset < $reset_floor} {
            # the same loads without the split; the reset pins reached are those reached with it
            b0_move_loads $far_net $in_net $loads
            # without it, through the net's driver
            set driver [$in_net getFirstOutput]
            set driver_pin [get_pins "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
            set setup_without [expr {$setup == 1e6 ? 1e6 : [b0_reset_setup_through $driver_pin]}]
            set reset_without [b0_reset_margin_of $reached]
            b0_move_loads $in_net $far_net $loads
            if {$setup < min($split_setup, $setup_without) || $reset < min($reset_floor, $reset_without)} {
                set verdict "taken back"
            }
        }
        puts [format "  %s: reset paths through it: shift setup %s, partition reset budget margin %s, %s" \
            $buffer_name [expr {$setup == 1e6 ? "none" : [format "%.1f ps" $setup]}] \
            [expr {$reset == 1e6 ? "none" : [format "%.1f ps" $reset]}] $verdict]
        if {$verdict eq "kept"} {
            incr kept
        } else {
            b0_undo_split $buffer_name
        }
    }
    b0_leave_shift
    puts "b0 eco: $kept of [llength $::b0_splits] splits kept after the shift check"
}

# functional mode: long nets, slew, hold by swaps, then hold cells
set ::b0_splits {}
b0_split_long_nets $slew_limit $split_span $split_setup
b0_check_splits_in_shift $split_setup $reset_floor
b0_mend_slew $slew_limit $slew_target $hold_target 1
b0_mend_hold_by_swaps func $hold_target $setup_guard $setup_floor
b0_hold_buffers func $hold_target 2
b0_report "functional"

puts "b0 eco: shift mode"
b0_enter_shift
b0_report "A0 database, shift"
b0_mend_hold_by_swaps shift $hold_target $setup_guard $shift_setup_floor
b0_hold_buffers shift $hold_target 2
b0_report "shift"
set reset_margin [report_reset_budgets 100]
if {$reset_margin < $reset_floor} {
    error "b0 eco: reset budget margin $reset_margin ps in shift after the shift pass, floor $reset_floor ps"
}
if {[b0_worst max] < $shift_setup_floor} {
    error "b0 eco: shift setup [b0_worst max] ps after the shift pass, floor $shift_setup_floor ps"
}
b0_leave_shift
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
