set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL)_settings.tcl
source $flow_dir/$::env(LEVEL)_routing.tcl
source $flow_dir/repair.tcl
source $flow_dir/wire_search.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# Hold cells down to the delay that each path needs, on the routed database.
#
# Hold repair inserts one cell type, HB4xp67 (about 40 ps at FF), as many as a path needs, on
# the placement estimate. On the top, each of the 2,176 ingress inputs takes at least two, since
# its register's clock arrives about 450 ps after the port at FF and the 5% derates open a window
# of some 45 ps; with the routed wires most of those paths keep 15 to 55 ps more hold slack than
# the target. The kit's shorter hold cells, HB1xp67 to HB3xp67 (about 15, 23 and 32 ps at FF),
# keep the height and take less area. Each hold cell takes the shortest of them that keeps the
# hold slack through it and through its driver at or over the target, first in the functional
# mode and then in shift as the threshold stage times it (test_mode and the registers' scan
# enables at 1, the resets' input delay, the scan ports timed); a cell whose shift slack falls
# under the target steps back up. A shorter cell only takes delay away, so setup gains, and a cell
# whose loads' transition would pass the limit keeps its size.
#
# Hold is judged as sign-off judges it: at FF alone, with the extraction read before the
# constraints. The input budgets count from the register nearest the mean clock arrival, which
# the constraints choose when they are read (at_mean_arrival): read before the wires, or with SS
# and FF loaded together, they chose bus_response_data[203] or cfg_lane_map[393] where sign-off
# at FF chose g_column[1].u_retime.slot_data[65], and the ingress hold slack of
# g_column[0].u_retime.slot_data[133] read +5.4 ps or -3.6 ps against sign-off's -2.05 ps (run
# trial H1's sign-off, run record T28 and T29). At FF alone with the wires first the stage reads -2.05 ps. The shift
# pass keeps the functional constraints' reference, as the flow's other shift passes do; sign-off's
# shift constraints choose their own, which put that endpoint 1.7 ps lower in the same run, within
# the target's margin over B0's 5 ps.
#
# A swapped cell stays where it stood, on the left edge of its old site, and only its two nets,
# the nets with wires over it on M1 and M2, the scan-enable nets, the access pins and the clock
# nets with a non-default rule are routed again (as in flow/port_buffer_eco.tcl).
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : $eco_input}]
set hold_target [expr {[info exists ::env(HOLD_RECOVERY_TARGET_PS)] ? $::env(HOLD_RECOVERY_TARGET_PS) : 8.0}]
# at FF, where a hold cell's loads read about 0.6 of their SS transition
set slew_limit [expr {[info exists ::env(HOLD_RECOVERY_SLEW_PS)] ? $::env(HOLD_RECOVERY_SLEW_PS) : 45.0}]
puts "hold recovery eco: $eco_input to $eco_output, hold target $hold_target ps, slew limit $slew_limit ps at FF"

read_db $result_dir/$eco_input.odb
set block [ord::get_db_block]
read_corner_libraries FF
read_spef $result_dir/$eco_spef.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# hold cells by size, shortest first, and their areas
set sizes {1 2 3 4}
proc hold_master {size vt} {
    return HB${size}xp67_ASAP7_75t_$vt
}
proc is_hold_cell {inst} {
    return [expr {[regexp {^HB[0-9]+xp67_} [[$inst getMaster] getName]] || [regexp {(^|/)hold[0-9]+$} [$inst getName]]}]
}
proc hold_area {} {
    set hold 0.0
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set total [expr {$total + $area}]
        if {[is_hold_cell $inst]} {
            set hold [expr {$hold + $area}]
        }
    }
    return [list $hold $total]
}
lassign [hold_area] hold_before total_before
puts [format "hold recovery eco: hold cells %.1f of %.1f um2 of cell area (%.2f%%) before" \
    $hold_before $total_before [expr {100.0 * $hold_before / $total_before}]]

# worst hold slack through a pin, in ps, or 1e6 where none is timed
proc pin_hold {pin} {
    set value [get_property $pin slack_min]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return 1e6
    }
    return $value
}
# worst hold slack through the cell and through the driver of its input, and the worst
# transition of the pins that it drives
proc cell_state {cell} {
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set hold [pin_hold $output]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"] {
        set hold [expr {min($hold, [pin_hold $driver])}]
    }
    set slew 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set value [get_property $load slew_max]
        if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
        }
    }
    return [list $hold $slew]
}

# the hold cells that can be shorter, each {cell size Vt}
set cells {}
foreach cell [get_cells *] {
    if {![regexp {^HB([0-9]+)xp67_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> size vt]} continue
    if {$size == 1} continue
    lappend cells [list $cell $size $vt]
}
puts "hold recovery eco: [llength $cells] hold cells over the shortest size"

set swaps [dict create]
proc swap_to {cell size vt} {
    if {![replace_cell $cell [hold_master $size $vt]]} {
        error "hold recovery eco: [get_full_name $cell] could not take [hold_master $size $vt]"
    }
}

# pass 1: the functional mode, as sign-off holds it (scan_en and test_mode at 0)
set swapped 0
foreach entry $cells {
    lassign $entry cell size vt
    lassign [cell_state $cell] hold_now slew_now
    if {$hold_now < $hold_target} continue
    set chosen $size
    foreach smaller $sizes {
        if {$smaller >= $size} break
        swap_to $cell $smaller $vt
        lassign [cell_state $cell] hold slew
        if {$hold >= $hold_target && $slew <= max($slew_limit, $slew_now)} {
            set chosen $smaller
            break
        }
    }
    if {$chosen != $size} {
        dict set swaps [get_full_name $cell] [list $cell $size $chosen $vt]
        incr swapped
    } else {
        swap_to $cell $size $vt
    }
}
puts "hold recovery eco: $swapped hold cells shorter in the functional mode"
report_worst_slack -min -digits 1

# pass 2: shift, as the threshold stage times it (flow/vt_eco.tcl)
if {$::env(LEVEL) eq "top"} {
    set_case_analysis 1 [get_ports test_mode]
    hold_register_scan_enables
    set east_enable [sta::sta_to_db_pin [get_pins {g_column[7].u_station.u_east_gate.u_cell/ENA}]]
    set east_enable_net [$east_enable getNet]
    $east_enable disconnect
    set_input_delay -clock core_clk -max 100 [get_ports core_rst_n]
    set_input_delay -clock serdes_clk -max 100 [get_ports serdes_rst_n]
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
    set stepped 0
    dict for {name entry} $swaps {
        lassign $entry cell size chosen vt
        while {$chosen < $size && [lindex [cell_state $cell] 0] < $hold_target} {
            incr chosen
            swap_to $cell $chosen $vt
            incr stepped
        }
        if {$chosen == $size} {
            dict unset swaps $name
        } else {
            dict set swaps $name [list $cell $size $chosen $vt]
        }
    }
    puts "hold recovery eco: $stepped steps back up in shift, [dict size $swaps] hold cells stay shorter"
    report_worst_slack -min -digits 1
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
    set_input_delay -clock core_clk 0 [get_ports core_rst_n]
    set_input_delay -clock serdes_clk 0 [get_ports serdes_rst_n]
    $east_enable connect $east_enable_net
    release_register_scan_enables
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
puts "hold recovery eco: functional constraints again"
report_worst_slack -min -digits 1

set out [open $report_dir/${eco_output}.swaps.txt w]
set counts [dict create]
dict for {name entry} $swaps {
    lassign $entry cell size chosen vt
    puts $out "$name  [hold_master $size $vt]  [hold_master $chosen $vt]"
    dict incr counts "HB${size} to HB${chosen}"
}
close $out
dict for {kind count} $counts {
    puts "hold recovery eco: $kind: $count"
}
lassign [hold_area] hold_after total_after
puts [format "hold recovery eco: hold cells %.1f of %.1f um2 of cell area (%.2f%%) after, %d cells shorter" \
    $hold_after $total_after [expr {100.0 * $hold_after / $total_after}] [dict size $swaps]]

# Routing. Each swap is made again on the database once the incremental global route has
# started, so that the router takes the swapped cells' nets as changed.
set touched {}
set margin [ord::microns_to_dbu 0.2]
set boxes {}
global_route -start_incremental
dict for {name entry} $swaps {
    lassign $entry cell size chosen vt
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [[ord::get_db] findMaster [hold_master $size $vt]]
    $inst swapMaster [[ord::get_db] findMaster [hold_master $chosen $vt]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
check_placement -verbose
foreach net [nets_with_shapes_in $boxes {M1 M2}] {
    dict set touched [$net getName] $net
}
# The router finds no access point on a scan flop's SE pin beside some changed cells unless its
# net is routed with the others (DRT-1231: bus_request_address[15]/SE in the top's ECOs and resize
# stage, cfg_lane_map[636]/SE in this stage's first run), so every scan-enable net is routed again.
set scan_enable_nets 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] $net
    incr scan_enable_nets
}
puts "hold recovery eco: $scan_enable_nets scan-enable nets added"
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "hold recovery eco: [dict size $touched] nets routed again"

global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $report_dir/${eco_output}_congestion.rpt
global_connect
# The router stops at its 20th iteration, and what it leaves goes to the mending stage
# (flow/route_mend.tcl). Uncapped, on T26's clock-stage database, it held one violation from its
# 20th iteration to past its 42nd, with iterations growing from under a minute to over ten.
detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1 \
    -droute_end_iter 20
check_antennas -report_file $report_dir/${eco_output}_antennas.rpt

write_db $result_dir/$eco_output.odb
