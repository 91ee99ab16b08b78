set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL)_settings.tcl
source $flow_dir/$::env(LEVEL)_routing.tcl
source $flow_dir/repair.tcl
source $flow_dir/wire_search.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
# The top holds the partitions' reset pins to their shift budget (flow/reset_budget.tcl).
set reset_budget [expr {[info exists ::env(RESET_PATHS)] && $::env(RESET_PATHS) ne ""}]
if {$reset_budget} {
    source $flow_dir/reset_budget.tcl
}

# Drivers of pins over the slew limit on the last ECO's extracted wires are upsized, and only
# their nets, and the nets under the new cells on M1 and M2, are routed again. Run T15's
# place15108/A read 115.5 ps at SS in the flow and in sign-off alike, after the threshold swap
# had taken its BUFx2 driver to SLVT; only a stronger driver brings it down. A hold cell (HB*)
# has no stronger drive of its own: it takes its faster thresholds first, then a buffer, where
# hold keeps its target (run P20: hold27236, an HB4xp67 at RVT 31 um from its only load, gave
# 140 ps at SS and the setup miss through it, with 86 ps of hold slack at FF).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_4_eco"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_4_resize"}]
set slew_limit [expr {[info exists ::env(RESIZE_SLEW_LIMIT_PS)] ? $::env(RESIZE_SLEW_LIMIT_PS) : 105.0}]
set slew_target [expr {[info exists ::env(RESIZE_SLEW_TARGET_PS)] ? $::env(RESIZE_SLEW_TARGET_PS) : 80.0}]
set hold_target 5.0
set setup_guard 15.0
puts "resize eco: $eco_input to $eco_output, pins over $slew_limit ps, drivers sized for $slew_target ps"

read_db $result_dir/$eco_input.odb
read_repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
read_spef -corner SS $result_dir/$eco_input.spef
read_spef -corner FF $result_dir/$eco_input.spef
set block [ord::get_db_block]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$reset_budget} {
    report_reset_budgets 0
}

# same function and threshold, other drive strengths, weakest first; for a hold cell, the same
# cell at faster thresholds, then buffers at its threshold
proc stronger_masters {master_name} {
    if {[regexp {^HB[0-9]xp67_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
        set found {}
        foreach next [dict get {R {L SL} L {SL} SL {}} $vt] {
            lappend found [regsub {_(SL|L|R)$} $master_name "_$next"]
        }
        foreach size {2 3 4} {
            lappend found BUFx${size}_ASAP7_75t_$vt
        }
        set masters {}
        foreach name $found {
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                lappend masters $name
            }
        }
        return $masters
    }
    if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?([a-z]*)_ASAP7_75t_(SL|L|R)$} $master_name -> family]} {
        return {}
    }
    regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {$name eq $master_name || ![string match ${family}x*_ASAP7_75t_$vt $name]} continue
            if {![regexp "^${family}x\[0-9\]+(p\[0-9\]+)?\[a-z\]*_ASAP7_75t_$vt\$" $name]} continue
            if {[$master getWidth] < $width || [string match *x1p* $name]} continue
            lappend found [list [$master getWidth] $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# the worst slew over the loads of a driver's net
proc load_slew {out_pin} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $out_pin] -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# drivers of pins over the limit
set drivers [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $slew_limit} continue
    puts [format "  %s: %.1f ps" [get_full_name $pin] $slew]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name $driver] $driver
    }
}
puts "resize eco: [dict size $drivers] drivers of pins over $slew_limit ps of slew at SS"

set net_pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]}]]
}

# Each driver takes the first candidate that meets the target, or else the one with the least
# slew, among those that keep hold through the driver at its target, setup at the guard (or at
# what it was, where that was less) and, at the top, the partitions' reset pins within their
# budget (or at what they had, where they were over it).
proc pin_slack {pin kind} {
    set value [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return 1e6
    }
    return $value
}
set resized {}
dict for {out_name out_pin} $drivers {
    set inst [get_cells -of_objects $out_pin]
    set master [get_property $inst ref_name]
    set before [load_slew $out_pin]
    set setup_floor [expr {min($setup_guard, [pin_slack $out_pin max])}]
    if {$reset_budget} {
        set reset_floor [expr {min(0.0, [reset_budget_slack 0])}]
    }
    set chosen ""
    set chosen_slew $before
    foreach candidate [stronger_masters $master] {
        replace_cell $inst $candidate
        set slew [load_slew $out_pin]
        set hold [pin_slack $out_pin min]
        set setup [pin_slack $out_pin max]
        puts [format "    %s as %s: %.1f ps, hold %.1f ps, setup %.1f ps" [get_full_name $inst] $candidate $slew $hold $setup]
        if {$hold < $hold_target || $setup < $setup_floor} continue
        if {$reset_budget && [reset_budget_slack 0] < $reset_floor} {
            puts [format "    %s as %s: reset budget margin %.1f ps, under %.1f ps" [get_full_name $inst] $candidate \
                [reset_budget_slack 0] $reset_floor]
            continue
        }
        if {$slew < $chosen_slew} {
            set chosen $candidate
            set chosen_slew $slew
        }
        if {$slew <= $slew_target} break
    }
    if {$chosen eq ""} {
        replace_cell $inst $master
        puts "  [get_full_name $inst] ($master): no stronger master that keeps hold and setup"
        continue
    }
    replace_cell $inst $chosen
    puts [format "  %s %s to %s: %.1f to %.1f ps" [get_full_name $inst] $master $chosen $before [load_slew $out_pin]]
    lappend resized [sta::sta_to_db_inst $inst]
}
if {[llength $resized] == 0} {
    puts "resize eco: nothing to resize"
    write_db $result_dir/$eco_output.odb
    exit
}

# only the resized cells move in legalization; in the partition they keep a site clear on each
# side, as in its first ECO (flow/eco.tcl)
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $resized} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {$::env(LEVEL) eq "partition"} {
    set resized_cells [lmap inst $resized {sta::find_instance [$inst getName]}]
    set_placement_padding -instances $resized_cells -left 1 -right 1
}
detailed_placement
if {$::env(LEVEL) eq "partition"} {
    set_placement_padding -instances $resized_cells -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins moved, and wires over the new cells on M1 and M2, routed again
set margin [ord::microns_to_dbu 0.2]
set boxes {}
foreach inst $resized {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    puts "  [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]}]]
    if {[dict get $net_pins_before [$net getName]] ne $pins} {
        lappend touched $net
    }
}
foreach net [nets_with_shapes_in $boxes {M1 M2}] {
    if {$net ni $touched} {
        lappend touched $net
    }
}

# The router finds no access point on these pins of the routed top unless their nets are routed
# again with the others (DRT-1231 at the start of the first iteration, in run T13's second ECO and
# in this stage's first attempt), although neither the cells nor their neighbours changed.
set access_pins {}
if {$::env(LEVEL) eq "top"} {
    set access_pins {{bus_request_address\[15\]} SE}
}
foreach {name pin} $access_pins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "resize eco: no instance $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ni $touched} {
        lappend touched $net
    }
}

# The clock nets with a non-default rule are routed again with them, as in the first ECO
# (flow/eco.tcl): read back from the routed partition, their wires were judged at the rule's
# spacing against the cell rails, and this stage's first attempt on run P20 held 1,257 spacing
# violations on M1 and M2 through the router's first two iterations.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && $net ni $touched} {
        lappend touched $net
    }
}

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "resize eco: [llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"

global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $report_dir/${eco_output}_congestion.rpt
global_connect
detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1
check_antennas -report_file $report_dir/${eco_output}_antennas.rpt

write_db $result_dir/$eco_output.odb
