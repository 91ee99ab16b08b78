set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# Clock pin transition at SS, where the specification holds the clock nets to 60 ps. The drivers
# of clock pins over the target go to a faster threshold of the same cell: footprint and pins
# stay, so no wire moves and the extracted wires stay valid. The stage runs ahead of the
# threshold ECO, whose hold repair then sees the earlier clock at the leaf's registers.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_spef $::env(ECO_SPEF)
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : 60.0}]
# The routed top's station clock gates read 58.9 ps at SS on BUFx4 leaf buffers. The target
# leaves 5 ps below the limit, so that those drivers go to a faster threshold ahead of the B0 ECO,
# which freezes the tree, and of any difference between the flow's extraction and sign-off's.
set target [expr {[info exists ::env(CLOCK_SLEW_TARGET_PS)] ? $::env(CLOCK_SLEW_TARGET_PS) : 55.0}]
puts "clock slew eco: $eco_input to $eco_output on $eco_spef.spef, target $target ps, limit $limit ps at SS"

read_db $result_dir/$eco_input.odb
read_corner_libraries SS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $result_dir/$eco_spef.spef

# the same cell at a faster threshold: ASAP7 names end in _ASAP7_75t_SL, _L or _R
set faster {R L L SL SL SL}
proc vt_of {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}
proc with_vt {master_name vt} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$vt" name
    return $name
}

# Every input pin on a net of the clock network (the tree's nets, the clock gates' outputs and
# the nets that the tree builder left as they were), with its transition in ps.
proc clock_pins {} {
    # CLOCK_SLEW_SCOPE=sinks: the registers' and macros' clock pins only
    if {[info exists ::env(CLOCK_SLEW_SCOPE)] && $::env(CLOCK_SLEW_SCOPE) eq "sinks"} {
        return [all_registers -clock_pins]
    }
    set pins {}
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            lappend pins $pin
        }
    }
    return $pins
}
proc pin_slew {pin} {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "clock slew eco: no transition at [get_full_name $pin]"
    }
    return $slew
}
proc over {pins level} {
    set result {}
    foreach pin $pins {
        set slew [pin_slew $pin]
        if {$slew > $level} {
            lappend result [list $pin $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $result]
}

set pins [clock_pins]
if {[llength $pins] == 0} {
    error "clock slew eco: no clock net in $eco_input.odb"
}
set worst [lindex [over $pins -1.0] 0]
puts [format "clock slew eco: %d clock pins, worst %.1f ps at %s" [llength $pins] [lindex $worst 1] [get_full_name [lindex $worst 0]]]

set swaps {}
foreach entry [over $pins $target] {
    lassign $entry pin slew
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        set inst_name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set vt [vt_of $master]
        if {$vt eq ""} {
            puts "  $inst_name ($master) drives [get_full_name $pin] at [format %.1f $slew] ps and has no other threshold"
            continue
        }
        while {[set next [dict get $faster $vt]] ne $vt} {
            set to [with_vt $master $next]
            if {[[ord::get_db] findMaster $to] eq "NULL"} break
            if {![replace_cell $inst $to]} {
                error "clock slew eco: $inst_name could not take $to"
            }
            set now [pin_slew $pin]
            puts [format "  %s %s to %s: %s %.1f to %.1f ps" $inst_name $master $to [get_full_name $pin] $slew $now]
            lappend swaps [list $inst_name $master $to]
            set master $to
            set vt $next
            set slew $now
            if {$slew <= $target} break
        }
    }
}

# Port registers' clock arrival. Sign-off holds the registers on a port's path within 5% of the
# period of their mean arrival, at each corner; SS spreads them most (run P20: the last register
# of a scan chain, g_slice[2].u_slice.u_merge.g_state[2].partial[27], 46.4 ps before the mean at
# SS, 35.4 at TT and 29.0 at FF). A register further than the target from the mean at SS has its
# clock driver moved to a slower threshold where it is early, or a faster one where it is late,
# while every other register on that driver stays within the target and its clock pins within
# the transition target.
set skew_fraction [expr {[info exists ::env(PORT_SKEW_FRACTION)] ? $::env(PORT_SKEW_FRACTION) : 0.045}]
set slower {SL L L R R R}
# a clock pin's arrival, midway between its early and late arrivals at SS
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock slew eco: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
# register instances on a port's timed paths: the endpoints of paths from a data input, and the
# startpoints of paths to an output. Macros are left out: at the top the partitions' clock pins,
# about 400 ps ahead of the top's registers, took the mean to 668.9 ps at SS, and the stage's first
# run on T23 moved the leaves of retiming registers that sign-off's mean does not put out.
proc is_macro {inst} {
    return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}
set port_cells [dict create]
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    if {[get_cells -quiet -of_objects $pin] eq "" || [is_macro [get_cells -of_objects $pin]]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    if {[get_cells -quiet -of_objects $pin] eq "" || [is_macro [get_cells -of_objects $pin]]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
proc arrival_mean {clock_pins} {
    set sum 0.0
    foreach pin $clock_pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    return [expr {$sum / [llength $clock_pins]}]
}
# each sink of a driver with its distance from the mean
proc sink_distances {driver mean} {
    set result {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        lappend result [get_full_name $pin] [expr {abs([clock_arrival $pin] - $mean)}]
    }
    return $result
}
# A swap stands where the register comes nearer the mean and no other sink of the driver leaves
# the window or goes further outside it, with every clock pin of the driver within the
# transition target.
proc swap_stands {driver pin mean window before} {
    set after [sink_distances $driver $mean]
    if {[dict get $after [get_full_name $pin]] >= [dict get $before [get_full_name $pin]]} {
        return 0
    }
    dict for {name distance} $after {
        if {$distance > max($window, [dict get $before $name])} {
            return 0
        }
        if {[pin_slew [get_pins $name]] > $::target} {
            return 0
        }
    }
    return 1
}
# Where a register stays outside the window after its own driver's swaps, the buffers above it on
# the tree take a threshold, nearest first (PORT_SKEW_ANCESTORS=1, set for the top). Run T23's
# column 0 retiming registers stood 50 ps after the mean at SS on a split leaf buffer already at
# SLVT, under a leaf buffer and a split buffer at LVT; on sign-off's wires, those two at SLVT
# brought them to 35 ps. The walk stops at a cell that is not a buffer or an inverter (a clock
# gate, a partition, a port) and at the tree stage's trunks and chains, which set the partitions'
# and the columns' balance (flow/top_clock.tcl). The partition's run P21 was made without it.
set walk_ancestors [expr {[info exists ::env(PORT_SKEW_ANCESTORS)] && $::env(PORT_SKEW_ANCESTORS)}]
proc tree_ancestors {driver} {
    set result {}
    set cell [get_cells -of_objects $driver]
    while {1} {
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $inputs] != 1} break
        set up [get_pins -quiet -of_objects [get_nets -of_objects [lindex $inputs 0]] -filter "direction==output"]
        if {[llength $up] != 1} break
        set cell [get_cells -of_objects $up]
        if {![regexp {^(BUF|INV)} [get_property $cell ref_name]] || [regexp {_trunk|_delay_[0-9]+$} [get_full_name $cell]]} break
        lappend result $up
    }
    return $result
}
# every port register's distance from the mean
proc port_distances {port_pins mean} {
    set result {}
    foreach pin $port_pins {
        lappend result [get_full_name $pin] [expr {abs([clock_arrival $pin] - $mean)}]
    }
    return $result
}
# An ancestor's swap stands where the register comes nearer the mean, no port register of the
# clock leaves the window or goes further outside it, and the clock pins of the ancestor's net
# stay within the transition target.
proc ancestor_stands {driver pin mean window before port_pins} {
    set after [port_distances $port_pins $mean]
    if {[dict get $after [get_full_name $pin]] >= [dict get $before [get_full_name $pin]]} {
        return 0
    }
    dict for {name distance} $after {
        if {$distance > max($window, [dict get $before $name])} {
            return 0
        }
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        if {[pin_slew $load] > $::target} {
            return 0
        }
    }
    return 1
}
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set window [expr {$skew_fraction * [get_property $clock period]}]
    set port_pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend port_pins $pin
        }
    }
    if {[llength $port_pins] == 0} {
        puts "clock slew eco: $clock_name has no port registers"
        continue
    }
    set mean [arrival_mean $port_pins]
    puts [format "clock slew eco: %s, %d port registers, mean arrival %.1f ps at SS, target %.1f ps" \
        $clock_name [llength $port_pins] $mean $window]
    foreach pin $port_pins {
        set arrival [clock_arrival $pin]
        if {abs($arrival - $mean) <= $window} continue
        set order [expr {$arrival < $mean ? $slower : $faster}]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set inst [get_cells -of_objects $driver]
        set inst_name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set vt [vt_of $master]
        puts [format "  %s at %.1f ps, %.1f ps from the mean, on %s (%s)" [get_full_name $pin] $arrival \
            [expr {$arrival - $mean}] $inst_name $master]
        while {$vt ne "" && [set next [dict get $order $vt]] ne $vt} {
            set to [with_vt $master $next]
            if {[[ord::get_db] findMaster $to] eq "NULL"} break
            set before [sink_distances $driver $mean]
            if {![replace_cell $inst $to]} {
                error "clock slew eco: $inst_name could not take $to"
            }
            if {![swap_stands $driver $pin $mean $window $before]} {
                replace_cell $inst $master
                puts "  $inst_name $master to $to does not stand"
                break
            }
            set now [clock_arrival $pin]
            puts [format "  %s %s to %s: %s %.1f to %.1f ps" $inst_name $master $to [get_full_name $pin] $arrival $now]
            lappend swaps [list $inst_name $master $to]
            set master $to
            set vt $next
            set arrival $now
            if {abs($arrival - $mean) <= $window} break
        }
        if {$walk_ancestors && abs($arrival - $mean) > $window} {
            foreach up [tree_ancestors $driver] {
                set up_inst [get_cells -of_objects $up]
                set up_name [get_full_name $up_inst]
                set up_master [get_property $up_inst ref_name]
                set up_vt [vt_of $up_master]
                while {$up_vt ne "" && [set next [dict get $order $up_vt]] ne $up_vt} {
                    set to [with_vt $up_master $next]
                    if {[[ord::get_db] findMaster $to] eq "NULL"} break
                    set before [port_distances $port_pins $mean]
                    if {![replace_cell $up_inst $to]} {
                        error "clock slew eco: $up_name could not take $to"
                    }
                    if {![ancestor_stands $up $pin $mean $window $before $port_pins]} {
                        replace_cell $up_inst $up_master
                        puts "  $up_name $up_master to $to does not stand"
                        break
                    }
                    set now [clock_arrival $pin]
                    puts [format "  %s %s to %s above it: %s %.1f to %.1f ps" $up_name $up_master $to [get_full_name $pin] $arrival $now]
                    lappend swaps [list $up_name $up_master $to]
                    set up_master $to
                    set up_vt $next
                    set arrival $now
                    if {abs($arrival - $mean) <= $window} break
                }
                if {abs($arrival - $mean) <= $window} break
            }
        }
        if {abs($arrival - $mean) > $window} {
            puts [format "  %s left at %.1f ps from the mean" [get_full_name $pin] [expr {$arrival - $mean}]]
        }
    }
    set mean [arrival_mean $port_pins]
    set spread 0.0
    foreach pin $port_pins {
        set spread [expr {max($spread, abs([clock_arrival $pin] - $mean))}]
    }
    puts [format "clock slew eco: %s port registers within %.1f ps of their mean at SS" $clock_name $spread]
}

set left [over $pins $target]
set worst [lindex [over $pins -1.0] 0]
puts [format "clock slew eco: %d swaps, %d clock pins over %.1f ps, %d over the %.1f ps limit, worst %.1f ps at %s" \
    [llength $swaps] [llength $left] $target [llength [over $pins $limit]] $limit [lindex $worst 1] [get_full_name [lindex $worst 0]]]
set out [open $report_dir/$eco_output.swaps.txt w]
foreach swap $swaps {
    puts $out [join $swap "  "]
}
foreach entry $left {
    puts $out [format "left  %s  %.1f" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
}
close $out
write_db $result_dir/$eco_output.odb
