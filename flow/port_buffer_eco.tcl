set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL)_settings.tcl
source $flow_dir/$::env(LEVEL)_routing.tcl
source $flow_dir/repair.tcl
source $flow_dir/wire_search.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# A clock port's own buffer moves to the bend of the route from its port to the tree's root, and
# only its two nets, the wires over its new site on M1 and M2 and the nets that the resize stage
# also routes again are routed once more.
#
# The tree stage (flow/top_clock.tcl) creates ahb_hclk_port_buffer at the AHB clock port, on the
# west edge beside u_part0, but run T23's tree stage left it at (83.8, 172.0) um, next to the
# tree's BUFx16f root north of u_part0. The port's wire then ran 170 um on M4 to M6 (21.1 fF),
# and the port's driving cell in the constraints took the buffer's input to 163 ps at SS in
# sign-off, where the limit is 110. On the placement estimate at SS (kit wire values, clock wires
# on M5) the same layout read 179.9 ps; with the buffer at the port the wire moves to its output
# and the root's input read 133 to 178 ps whatever its size (BUFx4 to BUFx16f); at the bend, in
# the channel above u_part0, a BUFx8 at SLVT read 81.0 ps at its input and 52.3 ps at the root.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set buffer_name [expr {[info exists ::env(PORT_BUFFER)] ? $::env(PORT_BUFFER) : "ahb_hclk_port_buffer"}]
set buffer_master [expr {[info exists ::env(PORT_BUFFER_MASTER)] ? $::env(PORT_BUFFER_MASTER) : "BUFx8_ASAP7_75t_SL"}]
# the legalized site may stand this far from the bend, or the stage fails
set reach 10.0
puts "port buffer eco: $eco_input to $eco_output, $buffer_name as $buffer_master"

read_db $result_dir/$eco_input.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set buffer [$block findInst $buffer_name]
if {$buffer eq "NULL"} {
    error "port buffer eco: no instance $buffer_name"
}
set master [[ord::get_db] findMaster $buffer_master]
if {$master eq "NULL"} {
    error "port buffer eco: no master $buffer_master"
}
# the port on the buffer's input net, and the one load on its output net (the tree's root)
set in_net [[$buffer findITerm A] getNet]
set out_net [[$buffer findITerm Y] getNet]
set ports [$in_net getBTerms]
if {[llength $ports] != 1} {
    error "port buffer eco: [$in_net getName] has [llength $ports] ports"
}
set port [lindex $ports 0]
set loads {}
foreach iterm [$out_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend loads $iterm
    }
}
if {[llength $loads] != 1} {
    error "port buffer eco: [$out_net getName] has [llength $loads] loads"
}
set root [[lindex $loads 0] getInst]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre [$port getBBox]] port_x port_y
lassign [centre [$root getBBox]] root_x root_y
set core [$block getCoreArea]
# The bend: a port on the west or east edge runs along the edge first, then across to the root;
# one on the north or south edge the other way round. The point is kept inside the core.
set die [$block getDieArea]
set to_side [expr {min($port_x - [$die xMin], [$die xMax] - $port_x)}]
set to_end [expr {min($port_y - [$die yMin], [$die yMax] - $port_y)}]
if {$to_side <= $to_end} {
    set bend_x $port_x
    set bend_y $root_y
} else {
    set bend_x $root_x
    set bend_y $port_y
}
set bend_x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $bend_x))}]
set bend_y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $bend_y))}]
lassign [$buffer getLocation] old_x old_y
puts [format "port buffer eco: port %s at (%.2f, %.2f), root %s at (%.2f, %.2f), buffer at (%.2f, %.2f), bend (%.2f, %.2f) um" \
    [$port getName] [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y] [$root getName] \
    [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] [ord::dbu_to_microns $old_x] \
    [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $bend_x] [ord::dbu_to_microns $bend_y]]

# Tree buffers far from their driver. B0's limit of 85 ps holds for every pin, clock pins too,
# and the B0 ECO keeps the tree as A0 left it. In run T24, clkbuf_1_1_0_ahb_hclk_port (a BUFx24
# at x = 50 um) drove the AHB tree's east split buffer, a BUFx4 at x = 162 um beside its three
# registers (the core reset's AHB synchronizer and core_in_reset), whose input read 102.8 ps at SS
# in B0's sign-off. A tree buffer (not a trunk, chain or do-not-touch cell) whose input is over
# the target at SS on the input's extraction moves 60% of the way from its driver to the centre
# of its loads, and takes at least a BUFx8 at its threshold for the longer wire at its output. On
# the placement estimate at SS, that buffer 70 um from its driver as a BUFx8 at LVT read 33.6 ps
# at its input and 31.5 ps at its registers (against 61.0 and 18.4 where it stood; the routed
# wires read 102.4 ps at its input).
set clock_move_target [expr {[info exists ::env(CLOCK_MOVE_SLEW_PS)] ? $::env(CLOCK_MOVE_SLEW_PS) : 83.0}]
set clock_move_fraction 0.6
read_corner_libraries SS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $result_dir/$eco_input.spef
set moves {}
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK" || [$db_net isDoNotTouch]} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {$inst eq $buffer || [$inst isBlock] || ![string match BUF* $master_name] || [regexp {_trunk|_delay_[0-9]+$} $name]} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "port buffer eco: no transition at [get_full_name $pin]"
        }
        if {$slew <= $clock_move_target} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            lassign [centre [[$iterm getInst] getBBox]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count == 0} continue
        lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
        set x [expr {round($driver_x + $clock_move_fraction * ($sum_x / $count - $driver_x))}]
        set y [expr {round($driver_y + $clock_move_fraction * ($sum_y / $count - $driver_y))}]
        set to $master_name
        if {[regexp {^BUFx([2-6])f?_ASAP7_75t_(SL|L|R)$} $master_name -> size vt]} {
            set to BUFx8_ASAP7_75t_$vt
        }
        puts [format "port buffer eco: tree buffer %s (%s) at %.1f ps at SS, driven by %s, to (%.2f, %.2f) um as %s" \
            $name $master_name $slew [[$driver getInst] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $to]
        lappend moves [list $inst $x $y $to]
    }
}
puts "port buffer eco: [llength $moves] tree buffers over $clock_move_target ps at SS move"
set moved_insts [lmap move $moves {lindex $move 0}]

set net_pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]}]]
}

# only the buffer moves in legalization
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {$inst eq $buffer || $inst in $moved_insts} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
$buffer swapMaster $master
$buffer setLocation $bend_x $bend_y
$buffer setPlacementStatus PLACED
foreach move $moves {
    lassign $move inst x y to
    $inst swapMaster [[ord::get_db] findMaster $to]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [$buffer getLocation] new_x new_y
set distance [ord::dbu_to_microns [expr {abs($new_x - $bend_x) + abs($new_y - $bend_y)}]]
puts [format "port buffer eco: %s %s at (%.2f, %.2f) um, %.2f um from the bend" $buffer_name $buffer_master \
    [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y] $distance]
if {$distance > $reach} {
    error "port buffer eco: $buffer_name was legalized $distance um from the bend, more than $reach"
}

foreach move $moves {
    lassign $move inst x y to
    lassign [centre [$inst getBBox]] new_x new_y
    set distance [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
    puts [format "port buffer eco: %s %s at (%.2f, %.2f) um, %.2f um from its target" [$inst getName] $to \
        [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y] $distance]
    if {$distance > $reach} {
        error "port buffer eco: [$inst getName] was legalized $distance um from its target, more than $reach"
    }
}

# nets whose pins moved, wires over the new sites on M1 and M2, the access pins and the clock
# nets with a non-default rule, as in the resize stage (flow/resize_eco.tcl)
set margin [ord::microns_to_dbu 0.2]
set boxes {}
foreach inst [list $buffer {*}$moved_insts] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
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
foreach net [list $in_net $out_net {*}[nets_with_shapes_in $boxes {M1 M2}]] {
    if {$net ni $touched} {
        lappend touched $net
    }
}
set access_pins {}
if {$::env(LEVEL) eq "top"} {
    set access_pins {{bus_request_address\[15\]} SE}
}
foreach {name pin} $access_pins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "port buffer eco: no instance $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ni $touched} {
        lappend touched $net
    }
}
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
puts "port buffer eco: [llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"

global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $report_dir/${eco_output}_congestion.rpt
global_connect
detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1
check_antennas -report_file $report_dir/${eco_output}_antennas.rpt

write_db $result_dir/$eco_output.odb
