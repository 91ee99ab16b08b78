set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL)_settings.tcl
source $flow_dir/$::env(LEVEL)_routing.tcl
source $flow_dir/repair.tcl
source $flow_dir/ports_and_ties.tcl
source $flow_dir/wire_search.tcl
source $flow_dir/drc_mend.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# Routed-database ECO for what the routed layout still misses: shared tie cells, ports without
# a buffer of their own, slew on the extracted wires, and at the partition the macro straps.
# Only the nets whose pins changed or moved, or that meet a new strap, are routed again, and
# with nothing to change the database passes on as it is.
# ECO_INPUT and ECO_OUTPUT name the databases, ECO_ROUTE how they are routed again: "full" at the
# top's first ECO (every net, see the end of this script), "incremental" at the partition, and
# "rewire" at the top's second ECO, which mends what the first one's full routing moved: the
# touched nets get new guides, every other net keeps its guides from the first ECO, and every wire
# is routed again from them.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
set eco_route [expr {$::env(LEVEL) eq "top" && $eco_input eq "5_2_route" ? "full" : "incremental"}]
if {[info exists ::env(ECO_ROUTE)]} {
    set eco_route $::env(ECO_ROUTE)
}
if {$eco_route ni {full incremental rewire}} {
    error "ECO_ROUTE is $eco_route, wanted full, incremental or rewire"
}
puts "eco: $eco_input to $eco_output, routed again $eco_route"
read_db $result_dir/$eco_input.odb
read_repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_test_controls
set_propagated_clock [all_clocks]
set_kit_parasitics
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# extracted parasitics of the routed wires, from flow/extract.tcl
read_spef -corner SS $result_dir/$eco_input.spef
read_spef -corner FF $result_dir/$eco_input.spef

# Hold repair after the port buffers can split a port's net over two hold buffers, which still
# leaves no logic on the port. Only ports that reach logic count here.
proc inputs_reaching_logic {} {
    set found {}
    foreach name [unbuffered_inputs] {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        foreach iterm [$net getITerms] {
            if {![is_buffer [$iterm getInst]]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# each net's pins and where their cells stand, to find the nets that the edits touch
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The partition's residue macros get their denser M5 straps here (flow/macro_straps.tcl), ahead
# of global routing so that it sees them; the signal wires that they meet are routed again.
set strap_nets {}
if {$::env(LEVEL) eq "partition"} {
    source $flow_dir/macro_straps.tcl
    set strap_nets [nets_near_straps [add_macro_straps]]
    puts "macro straps: [llength $strap_nets] signal nets to route again"
}

# A register whose clock leaf buffer stands far away, while a leaf buffer of the same tree
# stands near, is hung on the near one. At run T8's top, g_column[7].u_station.east_data[14] had
# been placed 102 um from its leaf buffer, next to another leaf's registers, and its clock pin
# slew came to 73 ps at TT in shift (at most 60). The leaves of one tree lie at one depth below
# its root, so the register's latency changes by the difference of two leaves.
proc rehang_far_clock_sinks {reach_um} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set leaves [dict create]
    foreach net [$block getNets] {
        if {![regexp {^clknet_.*_leaf_(.*)$} [$net getName] -> tree]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves $tree [list $net [$iterm getInst]]
            }
        }
    }
    set moved 0
    dict for {tree entries} $leaves {
        if {[llength $entries] < 2} continue
        foreach entry $entries {
            lassign $entry net driver
            lassign [$driver getLocation] dx dy
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {$distance <= $reach} continue
                set best $net
                set best_distance $distance
                foreach other $entries {
                    lassign $other other_net other_driver
                    lassign [$other_driver getLocation] ox oy
                    set d [expr {abs($x - $ox) + abs($y - $oy)}]
                    if {$d < $best_distance} {
                        set best $other_net
                        set best_distance $d
                    }
                }
                if {$best ne $net} {
                    puts "clock sink [$inst getName]/[[$iterm getMTerm] getName]: [$net getName] at [ord::dbu_to_microns $distance] um, now [$best getName] at [ord::dbu_to_microns $best_distance] um"
                    $iterm disconnect
                    $iterm connect $best
                    incr moved
                }
            }
        }
    }
    puts "clock sinks hung on a nearer leaf: $moved"
}
rehang_far_clock_sinks 60.0

# An incremental ECO routes only the touched nets again; a full one keeps no incremental state.
if {$eco_route ne "full"} {
    global_route -start_incremental
}

if {[shared_tie_count] > 0} {
    separate_ties
}
if {[llength [inputs_reaching_logic]] > 0} {
    buffer_inputs
}
# the first ECO's port buffers keep their names; a second one's are named after its database
set port_buffer_prefix [expr {$eco_output eq "5_3_eco" ? "eco_output" : "${eco_output}_output"}]
set bare_outputs [outputs_to_buffer]
puts "output ports to buffer: [llength $bare_outputs]"
set index 0
foreach bterm $bare_outputs {
    buffer_output $bterm $port_buffer_prefix $index
    incr index
}

# Slew repair on the extracted wires, with the B0 margin. New nets are estimated from their
# placement.
# test_mode is free for slew repair alone: held at 0 by case analysis, its net from the top's
# port to the eight partitions was never repaired (6.72 ns at u_part7, run T7's sign-off).
set test_mode_held [llength [get_ports -quiet test_mode]]
if {$test_mode_held} {
    unset_case_analysis [get_ports test_mode]
}
repair_design -slew_margin $::slew_margin_pct
if {$test_mode_held} {
    set_case_analysis 0 [get_ports test_mode]
}

# Setup at SS on the extracted wires, by cell changes alone and with a 25 ps margin, since the
# ECO's routing takes every net again. Run P9's partition lost 20 ps on its merge loop that way
# (-8.2 ps at sign-off, against +11.9 in run P7), and at a 10 ps margin the repair found nothing
# to do before the routing.
repair_timing -setup -setup_margin 25 -sequence "vt_swap,sizeup,swap" -max_passes 4

# Hold at FF on the extracted wires, with the B0 margin. The routed top's core_clk registers came
# out at a mean of 524 ps at SS in the flow's extracted report, against 793 ps in the global-route
# estimate that its hold repair had used (run T7: -5.3 ps at SS after extraction).
allow_hold_cells
repair_hold
set_flow_dont_use

# Shift pass at the top. The routed top of run T8 missed shift setup by 26.7 ps, from core_rst_n
# through the synchronizer bypass to u_ahb_slave.core_in_reset, a path that the functional
# constraints hide with test_mode low and the reset ports at no input delay. OpenSTA takes one set
# of constraints a session here, so the functional ones are turned into the shift mode's on those
# points (test_mode, the registers' scan enables and the last station's east gate enable high,
# resets at shift's 100 ps input delay), repaired, and turned back. The reset paths are bounded by their own maximum delay,
# equal in both modes. Scan ports stay false: timed at the functional period rather than shift's,
# scan_out[47] read -1.2 ns and drew 210 needless cell changes (first attempt of this pass).
proc set_shift_points {shift} {
    set level [expr {$shift ? 1 : 0}]
    set_case_analysis $level [get_ports test_mode]
    if {$shift} {
        hold_register_scan_enables
        set_case_analysis 1 [get_pins {g_column[7].u_station.u_east_gate.u_cell/ENA}]
        set_input_delay -clock core_clk -max 100 [get_ports core_rst_n]
        set_input_delay -clock serdes_clk -max 100 [get_ports serdes_rst_n]
    } else {
        unset_case_analysis [get_pins {g_column[7].u_station.u_east_gate.u_cell/ENA}]
        set_input_delay -clock core_clk 0 [get_ports core_rst_n]
        set_input_delay -clock serdes_clk 0 [get_ports serdes_rst_n]
        release_register_scan_enables
    }
}
if {$::env(LEVEL) eq "top"} {
    set_shift_points 1
    puts "eco shift pass:"
    report_worst_slack -max -digits 1
    repair_timing -setup -setup_margin 25 -sequence "vt_swap,sizeup,swap,buffer" -max_passes 4
    report_worst_slack -max -digits 1
    report_checks -path_delay max -from [get_ports core_rst_n] -digits 1
    # Hold in shift, the scan ports included: hold is judged at one edge, so the functional
    # period does not matter here. After run T10's ECO, routed in full, scan_in[48] missed hold
    # into g_column[0].u_retime.slot_data[10]/SI by 29.8 ps at SS and 32.2 ps at FF (run T13).
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
    report_worst_slack -min -digits 1
    allow_hold_cells
    repair_hold
    set_flow_dont_use
    report_worst_slack -min -digits 1
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
    set_shift_points 0
    puts "eco functional constraints again:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Only new and resized cells move in legalization: every other cell is locked for it. With all
# cells free, legalization moved cells next to the new ones, and the nets routed again around them
# met wires of unchanged nets at 1,219 places on M1 and M2 that routing did not clear (run P9,
# first attempt).
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
# In the partition, new and resized cells keep a site clear on each side. In run P20's first
# attempt a cell legalized against a flip-flop left its SI pin without an access point
# (DRT-1231), which stops the router.
if {$::env(LEVEL) eq "partition"} {
    set changed_cells [lmap inst $changed {sta::find_instance [$inst getName]}]
    set_placement_padding -instances $changed_cells -left 1 -right 1
}
detailed_placement
if {$::env(LEVEL) eq "partition"} {
    set_placement_padding -instances $changed_cells -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of unchanged nets over a new or resized cell, on M1 and M2 or in a via to them, are routed
# again, since they can stand where the cell's pins now need access.
set cell_margin [ord::microns_to_dbu 0.2]
set cell_boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend cell_boxes [list [expr {[$box xMin] - $cell_margin}] [expr {[$box yMin] - $cell_margin}] \
        [expr {[$box xMax] + $cell_margin}] [expr {[$box yMax] + $cell_margin}]]
}
set cell_nets [nets_with_shapes_in $cell_boxes {M1 M2}]
puts "eco: [llength $changed] new or resized cells, [llength $cell_nets] nets with wires over them"

# The clock nets with a non-default rule (the tree's roots, at double spacing) are routed again
# whenever anything is. Read back from the routed database, their wires were judged at the rule's
# spacing against the cell rails, at 1,218 places on M1 and M2 that the routing never cleared
# (run P9, second attempt).
set rule_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend rule_nets $net
    }
}

# Wires of every net whose pins changed or moved are removed and routed again.
set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
foreach net [concat $strap_nets $cell_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
if {$touched > 0} {
    foreach net $rule_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "eco: [llength $rule_nets] clock nets with a non-default rule routed again"
}
puts "eco: $touched nets to route again"
if {$touched == 0} {
    write_db $result_dir/$eco_output.odb
    exit
}

# The partition's touched nets take an incremental global route. The top's routing is done again
# in full, global and detailed, as in its routing stages: run T10's ECO touched 5,375 nets, most in
# the 11 um north strip, and the incremental global route (congestion allowed, since the top's
# north to south scan nets overflow) had only the capacity that the unchanged nets' detailed
# wires left there. It sent five nets through u_part0 on M6, up to 14 um inside its obstruction,
# and the detailed router stopped at 29 violations (28 shorts with the partition and its straps)
# from its 20th to its 43rd iteration. The routing stages, with every net in one global route,
# had reached 0 violations on the same layout.
# The top's incremental route keeps the congestion that its global routing allowed
# (flow/global_route.tcl): without that allowance the incremental router went on repairing run
# T8's 102 overflows in its maze stage for over 25 minutes.
set incremental_args {}
if {$::env(LEVEL) eq "top"} {
    set incremental_args {-allow_congestion -congestion_iterations 10}
}
if {$eco_route eq "full"} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: every net routed again at the top ($destroyed wires removed)"
    foreach {layer adjustment} $grt_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_iterations 10 -allow_congestion \
        -congestion_report_file $report_dir/${eco_output}_congestion.rpt -verbose
} else {
    # Run T13's second ECO, routing only its 2,102 touched nets, stopped in the detailed router's
    # first iteration with DRT-1231 (bus_request_address[15]/SE without an access point; neither
    # the register nor its neighbours had changed). Routing every wire again from the guides
    # avoids it.
    if {$eco_route eq "rewire"} {
        set destroyed 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "eco: every wire routed again from the guides ($destroyed wires removed)"
    }
    global_route -end_incremental {*}$incremental_args -congestion_report_file $report_dir/${eco_output}_congestion.rpt
}
global_connect

# Run P6's routing here stopped with DRT-1231 (a pin without an access point, on a net the
# edits had not touched) after 70 minutes; the stage then fails rather than writing a database.
# At the top the router stops at its 45th iteration, and what it leaves is mended by moving the
# cells at each violation (flow/drc_mend.tcl): run T18's first ECO held one violation from its
# 43rd iteration on, at about 18 minutes an iteration. The partition's router keeps its default.
# One mending round only: in run T19's first ECO the router, called again in the same session,
# went on reporting the violation at the moved cell's old pin (net24968 at 89.19, 174.40 um),
# where the written database has no shape of that net (its wire lies between 85.0 and 87.3 um),
# so further rounds only moved cells again. The next stage, or sign-off's deck, judges the
# mended wires from the written database.
set end_iter [expr {$::env(LEVEL) eq "top" ? 45 : 0}]
set left [route_and_mend $report_dir/${eco_output}_drc.rpt $end_iter 1 $incremental_args \
    $result_dir/${eco_output}_unmended.odb]
puts "eco: $left routing violations left"
check_antennas -report_file $report_dir/${eco_output}_antennas.rpt

write_db $result_dir/$eco_output.odb
