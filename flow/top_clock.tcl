# The partitions' registers sit a whole clock tree below their clock pins, about 340 ps at SS,
# and the top's own registers exchange data with them every cycle (ingress slots, configuration
# and status). The tree builder, given the partitions as macros with that insertion delay, put
# 3,710 delay buffers into the strips, and its H-tree left the partition pins behind long leaf
# wires (run T4). The top therefore builds its clock trunks itself:
#   core_clk     a balanced binary trunk along the north strip from the port to one tap buffer
#                above each partition's clock pin
#   serdes_clk   the same along the south strip to the partitions' south clock pins
# Each core_clk tap also feeds a delay chain to a column net, which carries the top's registers
# placed above that partition; column 0 also takes the west region's. The tree builder makes
# only the column trees and the gated nets below them, and does not rebuffer the trunks. Each
# chain is then sized so that the column's registers arrive 30 ps after the partition's
# registers at SS, taken at the partition pin plus the insertion delay of the partition's SS view.
# Both sides of every path between a column and its partition then share the trunk, and only the
# chain and trees below the tap see the 5% derate. The 30 ps keeps the ingress slots' hold slack
# into the partitions at 10 ps or more at FF; their setup can spare it.

set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set chain_cell BUFx4_ASAP7_75t_L
set repeater_spacing 90.0
set north_trunk_height 2.9
set south_trunk_height 1.1
set cts_extra_args {-no_insertion_delay}
set cts_repair_args {}
set ::register_delay_after_partitions 30.0
set ::chain_cell_estimate 25.0
set ::column_tree_estimate 80.0
set ::gated_tree_estimate 170.0

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::trunk_nets $net
    return $net
}

proc new_clock_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# where the cell that drives a net stands
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lassign [[$iterm getInst] getLocation] x y
            return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc connect_cell {inst input_net output_net} {
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
}

# A wire from a driver net to a point, with repeaters every spacing along it. Returns the net
# that reaches the point.
proc repeated_wire {prefix net x_from x_to y} {
    global trunk_buffer repeater_spacing
    set length [expr {abs($x_to - $x_from)}]
    set count [expr {int(floor($length / $repeater_spacing))}]
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x_from + ($x_to - $x_from) * $i / ($count + 1.0)}]
        set next [new_clock_net ${prefix}_wire_$i]
        connect_cell [new_clock_cell $trunk_buffer ${prefix}_repeater_$i $x $y] $net $next
        set net $next
    }
    return $net
}

# One node of the binary trunk over taps {x iterm}, sorted by x. A single tap gets a tap buffer
# at its x. Returns the node's input: the cell that its parent's wire drives.
proc trunk_node {clock_name prefix input_net taps y} {
    global trunk_buffer tap_buffer
    set low [lindex $taps 0 0]
    set high [lindex $taps end 0]
    set centre [expr {($low + $high) / 2.0}]
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] x iterm
        set tap_net [new_clock_net ${prefix}_tap]
        connect_cell [new_clock_cell $tap_buffer ${prefix}_tap_buffer $x $y] $input_net $tap_net
        $iterm disconnect
        $iterm connect $tap_net
        dict set ::clock_taps $clock_name [[$iterm getInst] getName] $tap_net
        return
    }
    set node_net [new_clock_net ${prefix}_node]
    connect_cell [new_clock_cell $trunk_buffer ${prefix}_node_buffer $centre $y] $input_net $node_net
    set half [expr {[llength $taps] / 2}]
    foreach side {0 1} part [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
        set child_centre [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
        set wire_net [repeated_wire ${prefix}_$side $node_net $centre $child_centre $y]
        trunk_node $clock_name ${prefix}_$side $wire_net $part $y
    }
}

proc partition_pin_taps {net} {
    set taps {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            lappend taps [list [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}] $iterm]
        }
    }
    return [lsort -real -index 0 $taps]
}

# The column of a top register is the partition below it; the west region joins column 0.
# Columns meet halfway across the channels.
proc column_bounds {} {
    set lefts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend lefts [[$inst getBBox] xMin]
        }
    }
    set lefts [lsort -integer $lefts]
    set bounds {}
    for {set i 1} {$i < [llength $lefts]} {incr i} {
        lappend bounds [lindex $lefts $i]
    }
    return $bounds
}

proc register_column {inst} {
    lassign [$inst getLocation] x y
    set column 0
    foreach bound $::column_bounds {
        if {$x < $bound} break
        incr column
    }
    return $column
}

# A chain is named by its prefix, core_clk_column_N or core_clk_gates_N. Its cells count up from
# the net that it drives, so the highest index takes the tap.
proc chain_cells {prefix} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}_delay_(\[0-9\]+)\$" [$inst getName] -> index]} {
            lappend cells [list $index $inst]
        }
    }
    return [lsort -integer -index 0 $cells]
}

# a chain cell between the tap and the chain's head
proc add_chain_cell {prefix} {
    global chain_cell
    set tap_net [dict get $::chain_taps $prefix]
    lassign [lindex [chain_cells $prefix] end] index head
    incr index
    set head_net [new_clock_net ${prefix}_chain_$index]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $head_net
    lassign [driver_location $tap_net] x y
    connect_cell [new_clock_cell $chain_cell ${prefix}_delay_$index $x $y] $tap_net $head_net
}

# the head cell is taken out and the tap drives the next one
proc remove_chain_cell {prefix} {
    set tap_net [dict get $::chain_taps $prefix]
    lassign [lindex [chain_cells $prefix] end] index head
    set head_net [[$head findITerm Y] getNet]
    foreach iterm [$head_net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        $iterm disconnect
        $iterm connect $tap_net
    }
    odb::dbInst_destroy $head
    set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $head_net]
    odb::dbNet_destroy $head_net
}

proc before_clock_tree {} {
    global chain_cell north_trunk_height south_trunk_height
    set block [ord::get_db_block]
    set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set ::clock_taps {}
    set ::column_taps {}
    set ::trunk_nets {}

    # trunks from the ports to the partitions' clock pins
    foreach {clock_name y} [list core_clk [expr {$die_height - $north_trunk_height}] serdes_clk $south_trunk_height] {
        set port_net [[$block findBTerm $clock_name] getNet]
        set taps [partition_pin_taps $port_net]
        trunk_node $clock_name ${clock_name}_trunk $port_net $taps $y
        puts "clock $clock_name: trunk to [llength $taps] partition pins at y = $y um"
    }

    # Each column has two chains from its tap: one to the registers on the column net and one
    # to the clock gates on the gate net. The gated registers sit a gate and a tree further
    # down, about 90 ps at SS, and with one chain for both the retiming registers came out 43 ps
    # ahead of the top's mean arrival, where the port skew limit is 44.4 ps (run T7's sign-off).
    set port_net [[$block findBTerm core_clk] getNet]
    set ::chain_taps {}
    set ::chain_registers {}
    set column_nets {}
    foreach {name tap_net} [dict get $::clock_taps core_clk] {
        regexp {u_part([0-9]+)$} $name -> column
        dict set ::column_taps $column $tap_net
        foreach kind {column gates} {
            set prefix core_clk_${kind}_$column
            set net [odb::dbNet_create $block $prefix]
            $net setSigType CLOCK
            dict set column_nets $prefix $net
            dict set ::chain_taps $prefix $tap_net
            dict set ::chain_registers $prefix {}
            lassign [driver_location $tap_net] x y
            connect_cell [new_clock_cell $chain_cell ${prefix}_delay_0 $x $y] $tap_net $net
        }
    }
    set moved 0
    set ::column_bounds [column_bounds]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[string match core_clk_trunk* [$inst getName]]} continue
        set column [register_column $inst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set prefix core_clk_gates_$column
            foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[[$sink getMTerm] getIoType] eq "INPUT"} {
                    dict lappend ::chain_registers $prefix [[$sink getInst] getName]
                }
            }
        } else {
            set prefix core_clk_column_$column
            dict lappend ::chain_registers $prefix [$inst getName]
        }
        $iterm disconnect
        $iterm connect [dict get $column_nets $prefix]
        incr moved
    }
    puts "clock core_clk: $moved register and clock gate pins on [dict size $column_nets] column and gate nets"

    # initial chains from the estimate of a chain cell, a column tree and a gate
    set insertion [partition_insertion_delay core_clk]
    set target [expr {$insertion + $::register_delay_after_partitions}]
    dict for {prefix tap_net} $::chain_taps {
        set tree [expr {[string match *gates* $prefix] ? $::gated_tree_estimate : $::column_tree_estimate}]
        set cells [expr {max(1, round(($target - $tree) / $::chain_cell_estimate))}]
        for {set i 1} {$i < $cells} {incr i} {
            add_chain_cell $prefix
        }
        puts "clock core_clk: $prefix starts with $cells chain cells"
    }

    # The AHB clock port is driven like every input, by a BUFx4 in the constraints, and the
    # tree's BUFx16f root loaded it to 160 ps at SS, which the AHB registers still saw at 85 ps.
    # A small buffer at the port takes that load, and the tree starts below it.
    set ahb_port [$block findBTerm ahb_hclk]
    set ahb_port_net [$ahb_port getNet]
    set ahb_net [odb::dbNet_create $block ahb_hclk_port]
    $ahb_net setSigType CLOCK
    foreach iterm [$ahb_port_net getITerms] {
        $iterm disconnect
        $iterm connect $ahb_net
    }
    set ahb_box [$ahb_port getBBox]
    connect_cell [new_clock_cell BUFx4_ASAP7_75t_L ahb_hclk_port_buffer \
        [ord::dbu_to_microns [$ahb_box xMin]] [ord::dbu_to_microns [$ahb_box yMin]]] $ahb_port_net $ahb_net

    # the tree builder makes the column and gate trees, the AHB clock and every gated net
    set nets [dict keys $column_nets]
    lappend nets ahb_hclk_port
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    global cts_extra_args
    lappend cts_extra_args -clk_nets [join $nets " "]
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

# mean SS arrival over pins; a register behind a clock gate held off by case analysis has no
# arrival and is left out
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

proc chain_register_pins {} {
    set prefix_of {}
    dict for {prefix names} $::chain_registers {
        foreach name $names {
            dict set prefix_of $name $prefix
        }
    }
    set pins {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        if {[dict exists $prefix_of [$inst getName]]} {
            dict lappend pins [dict get $prefix_of [$inst getName]] $pin
        }
    }
    return $pins
}

# the chain's cells stand at their tap
proc place_chain {prefix} {
    lassign [driver_location [dict get $::chain_taps $prefix]] x y
    foreach cell [chain_cells $prefix] {
        [lindex $cell 1] setLocation [dbu $x] [dbu $y]
    }
}

proc chain_gaps {insertion} {
    estimate_parasitics -placement
    set register_pins [chain_register_pins]
    set gaps {}
    dict for {prefix tap_net} $::chain_taps {
        regexp {_([0-9]+)$} $prefix -> column
        set pin [get_pins u_part$column/core_clk]
        set target [expr {[get_property $pin arrival_max_rise] + $insertion + $::register_delay_after_partitions}]
        set arrival [mean_arrival [dict get $register_pins $prefix]]
        dict set gaps $prefix [list [expr {$target - $arrival}] $arrival $target]
    }
    return $gaps
}

# The 60 ps clock transition must hold at SS. The stations' gated nets and the column trees' leaves
# run along the strips, up to 150 um for eight sinks, which put a clock pin at 85 ps at SS
# whatever the driver's size. Sinks of a net that spans more than leaf_span are split in x into
# groups of that span, at most leaf_sinks each, and each group gets a buffer of its own at its
# centre, driven from the net.
set leaf_span 30.0
set leaf_sinks 16

# The tree builder also left the AHB slave's registers 45 um from their leaf driver, at 85 ps at
# SS. A net whose driver is farther than leaf_reach from a sink gets a buffer beside its sinks
# in the same way, even as one group.
set leaf_reach 40.0

proc clock_pins_over {target} {
    set result {}
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $target} {
                lappend result [list $pin $slew]
            }
        }
    }
    return [lsort -real -decreasing -index 1 $result]
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc split_clock_leaves {} {
    set block [ord::get_db_block]
    set count 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_name [[$driver getInst] getName]
        if {[regexp {_trunk|_delay_[0-9]+$} $driver_name]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            lassign [iterm_location $iterm] x y
            lappend sinks [list $x $y $iterm]
        }
        if {[llength $sinks] == 0} continue
        set sinks [lsort -real -index 0 $sinks]
        set xs [lmap sink $sinks {lindex $sink 0}]
        set ys [lsort -real [lmap sink $sinks {lindex $sink 1}]]
        lassign [iterm_location $driver] driver_x driver_y
        set reach 0.0
        foreach sink $sinks {
            set reach [expr {max($reach, abs([lindex $sink 0] - $driver_x) + abs([lindex $sink 1] - $driver_y))}]
        }
        set far [expr {$reach > $::leaf_reach}]
        if {!$far && [lindex $xs end] - [lindex $xs 0] <= $::leaf_span && [lindex $ys end] - [lindex $ys 0] <= $::leaf_span} continue
        set groups {}
        set group {}
        foreach sink $sinks {
            if {[llength $group] > 0 && ([lindex $sink 0] - [lindex $group 0 0] > $::leaf_span \
                    || [llength $group] == $::leaf_sinks)} {
                lappend groups $group
                set group {}
            }
            lappend group $sink
        }
        lappend groups $group
        if {[llength $groups] < 2 && !$far} continue
        incr nets
        set index 0
        foreach group $groups {
            set name "[$net getName]_split_$index"
            set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
            set group_net [odb::dbNet_create $block $name]
            $group_net setSigType CLOCK
            set master [expr {[llength $group] > 5 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
            set buffer [new_clock_cell $master ${name}_buffer $x $y]
            connect_cell $buffer $net $group_net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $group_net
            }
            incr index
            incr count
        }
    }
    puts "clock slew: $count leaf buffers on $nets clock nets longer than $::leaf_span um"
    estimate_parasitics -placement
    set over [clock_pins_over 50.0]
    puts [format "clock slew: %d clock pins over 50 ps at SS on the placement estimate" [llength $over]]
    foreach entry [lrange $over 0 9] {
        puts [format "  %.1f ps %s" [lindex $entry 1] [get_full_name [lindex $entry 0]]]
    }
}

proc clock_pins_over {target} {
    set result {}
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $target} {
                lappend result [list $pin $slew]
            }
        }
    }
    return [lsort -real -decreasing -index 1 $result]
}

# Each chain grows or shrinks by one cell at a time until its registers arrive within half a
# cell of the target. The head cell's drive strength then trims what is left.
proc after_clock_tree {} {
    global chain_cell
    set insertion [partition_insertion_delay core_clk]
    dict for {prefix tap_net} $::chain_taps {
        place_chain $prefix
    }
    split_clock_leaves
    for {set round 0} {$round < 30} {incr round} {
        set changed 0
        dict for {prefix entry} [chain_gaps $insertion] {
            set gap [lindex $entry 0]
            if {$gap > $::chain_cell_estimate / 2} {
                add_chain_cell $prefix
                incr changed
            } elseif {$gap < -$::chain_cell_estimate / 2 && [llength [chain_cells $prefix]] > 1} {
                remove_chain_cell $prefix
                incr changed
            }
        }
        if {$changed == 0} break
    }
    if {$changed} {
        error "core_clk chains did not settle in 30 rounds"
    }

    set best {}
    foreach size {2 3 4 5} {
        set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
        dict for {prefix tap_net} $::chain_taps {
            [lindex [chain_cells $prefix] end 1] swapMaster $master
        }
        dict for {prefix entry} [chain_gaps $insertion] {
            set gap [expr {abs([lindex $entry 0])}]
            if {![dict exists $best $prefix] || $gap < [lindex [dict get $best $prefix] 0]} {
                dict set best $prefix [list $gap $master]
            }
        }
    }
    dict for {prefix entry} $best {
        [lindex [chain_cells $prefix] end 1] swapMaster [lindex $entry 1]
    }
    dict for {prefix entry} [chain_gaps $insertion] {
        lassign $entry gap arrival target
        regexp {_([0-9]+)$} $prefix -> column
        puts [format "clock core_clk %s: partition registers %.1f ps, top registers %.1f ps, target %.1f ps, %d chain cells, head %s" \
            $prefix [expr {$target - $::register_delay_after_partitions}] $arrival $target \
            [llength [chain_cells $prefix]] [[[lindex [chain_cells $prefix] end 1] getMaster] getName]]
    }

    # Repair keeps off the trunks, taps and chains, which are balanced as they stand.
    foreach net $::trunk_nets {
        $net setDoNotTouch 1
    }
}
