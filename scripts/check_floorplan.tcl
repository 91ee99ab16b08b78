# Holds a placed partition or top database and the flow's settings to the floorplan and scan
# targets. openroad -exit scripts/check_floorplan.tcl, with ODB_FILE naming the database.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/partition_settings.tcl
source $flow_dir/scan.tcl

# The top's settings are read apart, since both files name their design, layers and chains.
set reader [interp create]
$reader eval [list source $flow_dir/top_settings.tcl]
set top_settings {}
foreach name [$reader eval {info globals}] {
    if {[$reader eval [list array exists $name]]} continue
    dict set top_settings $name [$reader eval [list set $name]]
}
interp delete $reader

# targets of the specification
# The lower bound of the utilization is the target less the 15% that repair and the clock
# tree add after placement, less two points.
set target {
    utilization 0.56
    min_utilization 0.467
    aspect {6.5 7.5}
    channel 10.0
    pin_edge_halo 3.0
    halo 1.0
    chain_limit 3000
    min_layer M2
    max_layer M6
    top_max_layer M7
    supply_layer M6
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# die aspect and the channels between partitions
proc check_die {width height channels} {
    global target
    lassign [dict get $target aspect] low high
    set aspect [expr {$width / $height}]
    if {$aspect < $low || $aspect > $high} {
        fail [format "die %.3f x %.3f um is %.2f:1, outside %.1f to %.1f" $width $height $aspect $low $high]
    } else {
        pass [format "die %.3f x %.3f um, %.2f:1" $width $height $aspect]
    }
    set widest [tcl::mathfunc::max {*}$channels]
    if {[tcl::mathfunc::min {*}$channels] <= 0} {
        fail "partitions overlap or abut"
    } elseif {$widest > [dict get $target channel]} {
        fail [format "a channel of %.3f um is wider than %.1f um" $widest [dict get $target channel]]
    } else {
        pass [format "channels between partitions at most %.3f um" $widest]
    }
}

# a scan chain followed from scan_in to scan_out through buffers, its flops added to chained
proc next_scan_flop {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[string match BUF* $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}
proc check_chain {chain clock} {
    global block chained target
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set foreign 0
    set broken ""
    while {1} {
        set next [next_scan_flop $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            set broken "[llength $next] scan inputs after flop $length"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $chained $inst]} {
            set broken "flop [$inst getName] is stitched twice"
            break
        }
        dict set chained $inst $chain
        if {[clock_source [$inst findITerm CLK]] ne $clock} {
            incr foreign
        }
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$broken eq "" && ![reaches_port $net "scan_out\[$chain\]"]} {
        set broken "its last flop does not reach scan_out\[$chain\]"
    }
    if {$broken ne ""} {
        fail "chain $chain: $broken"
    } elseif {$foreign} {
        fail "chain $chain holds $foreign flops not clocked by $clock"
    } elseif {$length > [dict get $target chain_limit] || $length == 0} {
        fail "chain $chain holds $length flops"
    } else {
        pass "chain $chain on $clock holds $length flops"
    }
}

# supply pins of every instance on a net of their kind
proc unconnected_supply_pins {} {
    global block
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$unconnected < 5} {
                    fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr unconnected
            }
        }
    }
    return $unconnected
}

proc finish {} {
    global failures
    if {$failures} {
        puts "check_floorplan: $failures failures"
        exit 1
    }
    puts "check_floorplan: all targets met"
    exit 0
}

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set chained {}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $top_settings partition_master]} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]

# The top: partitions in one row, the die, the retiming fences, pins, supplies and its own chains
if {[llength $partitions]} {
    set expected [dict get $top_settings partition_count]
    if {[llength $partitions] != $expected} {
        fail "[llength $partitions] partitions, expected $expected"
    }
    set row_y [[[lindex $partitions 0] getBBox] yMin]
    set channels {}
    set previous ""
    foreach inst $partitions {
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "partition [$inst getName] is [$inst getOrient] and [$inst getPlacementStatus], wanted R0 and fixed"
        }
        if {[$box yMin] != $row_y} {
            fail "partition [$inst getName] stands at y [microns [$box yMin]], out of the row at [microns $row_y]"
        }
        if {abs([microns [$box getDX]] - $outline_width) > 0.001 || abs([microns [$box getDY]] - $outline_height) > 0.001} {
            fail [format "partition %s is %.3f x %.3f um, the settings give %.3f x %.3f um" [$inst getName] \
                [microns [$box getDX]] [microns [$box getDY]] $outline_width $outline_height]
        }
        if {$previous ne ""} {
            lappend channels [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        }
        set previous $inst
    }
    check_die $die_width $die_height $channels

    # Each slot's retiming register stands in the north strip above its own slice.
    set astray 0
    set retimed 0
    foreach inst [$block getInsts] {
        if {![regexp {^g_column\\?\[([0-9]+)\\?\]\.u_retime\.slot_(valid|port|data)\\?\[([0-9]+)\\?\]$} \
                [$inst getName] -> index bus bit]} continue
        incr retimed
        set slot [expr {$bus eq "data" ? $bit / 66 : $bit}]
        set column [[lindex $partitions $index] getBBox]
        set slice_width [expr {[$column getDX] / 4}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < [$column xMin] + $slot * $slice_width || $x > [$column xMin] + ($slot + 1) * $slice_width \
                || [$box yMin] < [$column yMax]} {
            if {$astray < 5} {
                fail "retiming register [$inst getName] is not above slice $slot of [[lindex $partitions $index] getName]"
            }
            incr astray
        }
    }
    if {$retimed == 0} {
        fail "no retiming registers found"
    } elseif {$astray == 0} {
        pass "$retimed retiming registers in the north strip above their slices"
    }

    # pins: ingress and credits above, serdes words below their partition, AHB and test west
    set misplaced 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            fail "pin $name has [llength $pins] shapes"
            incr misplaced
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
        } else {
            set edge other
        }
        set partition ""
        if {[regexp {^ing_(?:valid|port)\[([0-9]+)\]$} $name -> bit]} {
            set wanted north
            set partition [expr {$bit / 4}]
        } elseif {[regexp {^ing_data\[([0-9]+)\]$} $name -> bit]} {
            set wanted north
            set partition [expr {$bit / 264}]
        } elseif {[regexp {^ing_credit\[([0-9]+)\]$} $name -> bit]} {
            set wanted north
            set partition [expr {$bit / 8}]
        } elseif {[regexp {^ser_data\[([0-9]+)\]$} $name -> bit]} {
            set wanted south
            set partition [expr {$bit / 256}]
        } elseif {$name in {core_clk core_rst_n}} {
            set wanted north
        } elseif {$name in {serdes_clk serdes_rst_n}} {
            set wanted south
        } else {
            set wanted west
        }
        if {$edge ne $wanted} {
            fail "pin $name on the $edge edge, wanted $wanted"
            incr misplaced
        } elseif {$partition ne ""} {
            set column [[lindex $partitions $partition] getBBox]
            if {$x < [$column xMin] || $x > [$column xMax]} {
                fail "pin $name at x [microns $x] is not over partition $partition"
                incr misplaced
            }
        }
    }
    if {$misplaced == 0} {
        pass "pins on their edges, ingress, credit and serdes pins over their partition"
    }

    # routing layers and supplies
    foreach {getter wanted} {getMinRoutingLayer min_layer getMaxRoutingLayer top_max_layer} {
        set wanted_level [[$tech findLayer [dict get $target $wanted]] getRoutingLevel]
        if {[$block $getter] != $wanted_level} {
            fail "$getter is level [$block $getter], the target is [dict get $target $wanted]"
        }
    }
    # The top's grid is fed by its bumps, not by pins, so it is checked without terminals.
    set unconnected [unconnected_supply_pins]
    foreach net_name {VDD VSS} {
        if {[catch {check_power_grid -net $net_name -dont_require_terminals}]} {
            fail "check_power_grid finds $net_name in more than one piece"
        }
    }
    if {$unconnected == 0} {
        pass "supply pins connected, grid in one piece"
    }

    # the top's own chains
    foreach chain [dict get $top_settings core_scan_chains] {
        check_chain $chain core_clk
    }
    foreach chain [dict get $top_settings ahb_scan_chains] {
        check_chain $chain ahb_hclk
    }
    set unchained 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
            incr unchained
        }
    }
    if {$unchained} {
        fail "$unchained scan flops in no chain"
    }
    finish
}

# settings
foreach {name wanted} [list target_utilization [dict get $target utilization] \
        macro_pin_edge_halo [dict get $target pin_edge_halo] macro_halo [dict get $target halo] \
        min_routing_layer [dict get $target min_layer] max_routing_layer [dict get $target max_layer] \
        supply_pin_layer [dict get $target supply_layer] scan_chain_limit [dict get $target chain_limit]] {
    if {[set $name] != $wanted} {
        fail "setting $name is [set $name], the target is $wanted"
    }
}

# outline, and the die that the top builds around eight of them
if {abs($die_width - $outline_width) > 0.001 || abs($die_height - $outline_height) > 0.001} {
    fail [format "outline %.3f x %.3f um, the settings give %.3f x %.3f um" $die_width $die_height \
        $outline_width $outline_height]
} else {
    pass [format "outline %.3f x %.3f um" $die_width $die_height]
}
proc top_setting {name} {
    global top_settings
    return [dict get $top_settings $name]
}
set gap [snap_up [top_setting channel] [top_setting partition_grid]]
set row_end [expr {[snap_up [top_setting west_region] [top_setting partition_grid]] \
    + ([top_setting partition_count] - 1) * ($die_width + $gap) + $die_width}]
set top_width [snap_up [expr {$row_end + [top_setting channel]}] [top_setting partition_grid]]
set top_height [snap_up [expr {[top_setting south_strip] + $die_height + [top_setting north_strip]}] \
    [top_setting row_height]]
check_die $top_width $top_height [lrepeat [expr {[top_setting partition_count] - 1}] $gap]

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
        lappend cells $inst
    }
}
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
if {$utilization > [dict get $target utilization]} {
    fail [format "utilization %.1f%% is above %.0f%%" [expr {100 * $utilization}] [expr {100 * [dict get $target utilization]}]]
} elseif {$utilization < [dict get $target min_utilization]} {
    fail [format "utilization %.1f%% is below %.1f%%, so the outline is larger than the cells need" \
        [expr {100 * $utilization}] [expr {100 * [dict get $target min_utilization]}]]
} else {
    pass [format "utilization %.1f%% of the core" [expr {100 * $utilization}]]
}

# macros: count, orientation, pin edge, grid and keep-outs
set slice_width [expr {$die_width / $slice_count}]
if {[llength $macros] != 2 * $slice_count} {
    fail "[llength $macros] macros, expected [expr {2 * $slice_count}]"
}
set keepouts {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp $macro_slice_pattern $name -> slice]} {
        fail "macro $name belongs to no slice"
        continue
    }
    set box [$inst getBBox]
    set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set pin_x ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "wclk"} {
            set pin_x [microns [[$iterm getBBox] xMin]]
        }
    }
    set pin_side [expr {$pin_x < $centre ? "west" : "east"}]
    set slice_side [expr {($slice + 0.5) * $slice_width < $centre ? "west" : "east"}]
    set wanted_orientation [expr {$slice % 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted_orientation} {
        fail "macro $name is [$inst getOrient], slice $slice wants $wanted_orientation"
    }
    if {$pin_side ne $slice_side} {
        fail "macro $name has its pins on the $pin_side edge, away from slice $slice"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set site_offset [expr {([$box xMin] - [$core xMin]) % 54}]
    set row_offset [expr {([$box yMin] - [$core yMin]) % 270}]
    if {$site_offset || $row_offset || [$box yMin] % 48} {
        fail "macro $name at [microns [$box xMin]] [microns [$box yMin]] is off the site, row or M4 track grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set halo [ord::microns_to_dbu [dict get $target halo]]
    set pin_halo [ord::microns_to_dbu [dict get $target pin_edge_halo]]
    set left [expr {$pin_side eq "west" ? $pin_halo : $halo}]
    set right [expr {$pin_side eq "east" ? $pin_halo : $halo}]
    lappend keepouts [list $name [expr {[$box xMin] - $left}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $halo}]]
}
# Every keep-out is a placement blockage. Cells are judged against the keep-outs once they
# are legalized, since global placement may still overlap them.
set blockages [$block getBlockages]
foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    set covered 0
    foreach blockage $blockages {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "the keep-out of macro $name has no placement blockage"
    }
}
set legal 1
foreach inst $cells {
    if {([lindex [$inst getLocation] 1] - [$core yMin]) % 270} {
        set legal 0
        break
    }
}
if {!$legal} {
    set cells_in_keepouts {}
    puts "note: cells are not legalized yet, so keep-outs are judged by their blockages alone"
} else {
    set cells_in_keepouts $cells
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
set intruders 0
foreach inst $cells_in_keepouts {
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            if {$intruders < 5} {
                fail "cell [$inst getName] lies in the keep-out of $name"
            }
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass "[llength $macros] macros mirrored in pairs, pins facing their slice, keep-outs clear"
} elseif {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}

# pins: edge, slice and layer
set min_level [[$tech findLayer [dict get $target min_layer]] getRoutingLevel]
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
                    fail "supply pin $name on [[$box getTechLayer] getName]"
                    incr misplaced
                    break
                }
            }
        }
        continue
    }
    if {[llength $pins] != 1} {
        fail "pin $name has [llength $pins] shapes"
        incr misplaced
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set level [[$box getTechLayer] getRoutingLevel]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } else {
        set edge other
    }
    set wanted other
    foreach pattern $north_pins {
        if {[string match $pattern $name]} {
            set wanted north
        }
    }
    foreach pattern $south_pins {
        if {[string match $pattern $name]} {
            set wanted south
        }
    }
    set slice ""
    if {[regexp {^ing_(?:valid|port)\[([0-9]+)\]$} $name -> bit]} {
        set slice $bit
    } elseif {[regexp {^ing_data\[([0-9]+)\]$} $name -> bit]} {
        set slice [expr {$bit / 66}]
    } elseif {[regexp {^ing_credit\[([0-9]+)\]$} $name -> bit]} {
        set slice [expr {$bit / 2}]
    } elseif {[regexp {^ser_data\[([0-9]+)\]$} $name -> bit]} {
        set slice [expr {$bit / 64}]
    }
    if {$edge ne $wanted} {
        fail "pin $name on the $edge edge, wanted $wanted"
        incr misplaced
    } elseif {$slice ne "" && ($x < $slice * $slice_width || $x > ($slice + 1) * $slice_width)} {
        fail "pin $name at x $x is not above or below slice $slice"
        incr misplaced
    } elseif {$level < $min_level || $level > $max_level} {
        fail "pin $name on [[$box getTechLayer] getName], outside the routing layers"
        incr misplaced
    }
}
if {$misplaced == 0} {
    pass "pins on their edges, above or below their slice, on routing layers"
}

# routing layers stored in the database
foreach {getter wanted} {getMinRoutingLayer min_layer getMaxRoutingLayer max_layer} {
    set level [$block $getter]
    set wanted_level [[$tech findLayer [dict get $target $wanted]] getRoutingLevel]
    if {$level != $wanted_level} {
        fail "$getter is level $level, the target is [dict get $target $wanted]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# supplies: every supply pin on its net, the grid in one piece, every macro landed on
set unconnected [unconnected_supply_pins]
set grid_args [expr {$legal ? {} : {-floorplanning}}]
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name {*}$grid_args}]} {
        fail "check_power_grid finds $net_name in more than one piece"
    }
    set net [$block findNet $net_name]
    set landings {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            foreach inst $macros {
                set macro_box [$inst getBBox]
                if {[$box xMin] >= [$macro_box xMin] && [$box xMax] <= [$macro_box xMax] \
                        && [$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax]} {
                    dict incr landings [$inst getName]
                }
            }
        }
    }
    foreach inst $macros {
        if {![dict exists $landings [$inst getName]]} {
            fail "macro [$inst getName] has no $net_name via onto its M4 supply"
        }
    }
}
if {$unconnected == 0} {
    pass "supply pins connected, grid in one piece, every macro on the grid"
}

# flop types
set plain 0
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        set allowed [expr {[is_scan_excluded $inst] || [regexp {reset_sync\.stage[12]$} [$inst getName]]}]
        if {!$allowed} {
            if {$plain < 5} {
                fail "flop [$inst getName] is a plain $master"
            }
            incr plain
        }
    }
}

# chains
foreach {clock chains} [list core_clk $core_scan_chains serdes_clk $serdes_scan_chains] {
    foreach chain $chains {
        check_chain $chain $clock
    }
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$plain > 0 || $unchained > 0} {
    fail "$plain plain flops outside the synchronizers, $unchained scan flops in no chain"
} else {
    pass "[llength $scan_flops] scan flops, all in chains; plain flops only in synchronizers"
}

finish
