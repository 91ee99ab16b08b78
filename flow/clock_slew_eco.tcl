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
