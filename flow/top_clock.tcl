# The partitions' registers sit a whole clock tree below their clock pins, about 360 ps at SS.
# The top's own registers exchange data with them every cycle (ingress slots, configuration and
# status), so each clock that reaches the partitions is split at its port: one buffer and an
# H-tree of their own feed the eight partition pins, and the top's registers get the tree
# builder's tree. Delay cells at the port then bring the top's registers to the partitions'
# pin arrival plus the partitions' own insertion delay from their SS view, so the tree
# builder balances no macro against the registers.

set partition_clock_buffer BUFx16f_ASAP7_75t_L
set chain_cell BUFx4_ASAP7_75t_L
set cts_extra_args {-no_insertion_delay}

# The top's registers are set to arrive 30 ps after the partitions' at SS. Each side's own
# tree is derated by 5% and shares only the port, so this is what keeps the ingress slots'
# hold slack into the partitions at 10 ps or more at FF. Their setup can spare it, since the
# top's retiming register sits right above the partition's ingress pins.
set ::register_delay_after_partitions 30.0
set ::partition_clocks {}

proc clock_port_net {clock_name} {
    set block [ord::get_db_block]
    return [[$block findBTerm $clock_name] getNet]
}

proc partition_iterms {net} {
    set iterms {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# the partitions' insertion delay at SS, as their view states it for the clock pin
proc partition_insertion_delay {pin_name} {
    global macro_libs
    set lib_file [lindex [dict get $macro_libs SS] 0]
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "no pin $pin_name in $lib_file"
    }
    set text [string range $text $start end]
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
        error "no max_clock_tree_path for $pin_name in $lib_file"
    }
    return $delay
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# one buffer from the port to the partitions' clock pins
proc before_clock_tree {} {
    global partition_clock_buffer
    set block [ord::get_db_block]
    foreach clock_name {core_clk serdes_clk} {
        set net [clock_port_net $clock_name]
        set iterms [partition_iterms $net]
        if {[llength $iterms] == 0} continue
        set port_box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBBox]
        set x [$port_box xMin]
        set y [$port_box yMin]
        set master [[ord::get_db] findMaster $partition_clock_buffer]
        set buffer [odb::dbInst_create $block $master ${clock_name}_partition_buffer]
        set partition_net [odb::dbNet_create $block ${clock_name}_partitions]
        $partition_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $partition_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $partition_net
        }
        place_near $buffer $x $y
        lappend ::partition_clocks $clock_name
        puts "clock $clock_name: [llength $iterms] partition pins behind ${clock_name}_partition_buffer"
    }
}

# mean SS arrival at the top's registers and at the partitions' clock pins
# (a register behind a clock gate held off by case analysis has no arrival and is left out)
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no clock arrival on [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}

# the clock pins of the top's own registers, without the partitions
proc register_pins {clock_name} {
    set pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "pcs_partition"} {
            lappend pins $pin
        }
    }
    return $pins
}

# A delay cell at the head of one side: the register tree's root (side "registers") or the
# partition buffer (side "partitions") moves behind it, the other stays on the port's net.
proc insert_delay_cell {clock_name side index} {
    global chain_cell
    set block [ord::get_db_block]
    set net [clock_port_net $clock_name]
    set master [[ord::get_db] findMaster $chain_cell]
    set cell [odb::dbInst_create $block $master ${clock_name}_${side}_delay_$index]
    set delayed_net [odb::dbNet_create $block ${clock_name}_${side}_delayed_$index]
    $delayed_net setSigType CLOCK
    foreach iterm [$net getITerms] {
        set on_partition_side [expr {[[$iterm getInst] getName] eq "${clock_name}_partition_buffer" ||
            [string match "${clock_name}_partitions_delay_*" [[$iterm getInst] getName]]}]
        if {$on_partition_side == ($side eq "partitions")} {
            $iterm disconnect
            $iterm connect $delayed_net
        }
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed_net
    set port_box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBBox]
    place_near $cell [$port_box xMin] [expr {[$port_box yMin] - [ord::microns_to_dbu 2.0]}]
}

# The tree builder hangs the partition buffer on a leaf of the register tree, so it is taken
# back to the port's net. Delay cells then go ahead of whichever side arrives first, until
# the two arrivals are within half a cell.
proc after_clock_tree {} {
    foreach clock_name $::partition_clocks {
        set insertion [partition_insertion_delay $clock_name]
        set buffer_input [[ord::get_db_block] findInst ${clock_name}_partition_buffer]
        set buffer_input [$buffer_input findITerm A]
        $buffer_input disconnect
        $buffer_input connect [clock_port_net $clock_name]
        set partition_pins [get_pins -of_objects [get_nets ${clock_name}_partitions] -filter "direction == input"]
        if {[llength [register_pins $clock_name]] == 0} {
            puts "clock $clock_name: no top register to balance"
            continue
        }
        set count 0
        set side ""
        set step 20.0
        while {1} {
            estimate_parasitics -placement
            set partition_arrival [expr {[mean_arrival $partition_pins] + $insertion}]
            set register_arrival [mean_arrival [register_pins $clock_name]]
            set gap [expr {$partition_arrival + $::register_delay_after_partitions - $register_arrival}]
            puts [format "clock %s: partitions' registers at %.1f ps, top registers at %.1f ps, %d delay cells ahead of the %s" \
                $clock_name $partition_arrival $register_arrival $count [expr {$side eq "" ? "none" : $side}]]
            if {$count > 0} {
                set step [expr {abs($last_gap - $gap)}]
                if {$step < 1.0} {
                    error "a delay cell on $clock_name moved the gap by [format %.1f $step] ps"
                }
            }
            if {abs($gap) < $step / 2} break
            set wanted [expr {$gap > 0 ? "registers" : "partitions"}]
            if {$side ne "" && $wanted ne $side} break
            if {$count >= 40} {
                error "40 delay cells on $clock_name leave a gap of [format %.1f $gap] ps"
            }
            set side $wanted
            insert_delay_cell $clock_name $side $count
            incr count
            set last_gap $gap
        }
    }
}
