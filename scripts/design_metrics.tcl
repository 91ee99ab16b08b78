# Holds one level's database to the specification's targets that sign-off does not measure.
# openroad -exit scripts/design_metrics.tcl, with the database, limits and B0 lists named in the
# environment, or with CORNER set to FF or SS to write the B0 list of that corner.

fconfigure stdout -buffering line

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "FAIL the environment gives no $name"
        exit 2
    }
    return $default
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
proc note {message} {
    puts "note $message"
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}
proc width {box} {
    return [microns [expr {[$box xMax] - [$box xMin]}]]
}
proc height {box} {
    return [microns [expr {[$box yMax] - [$box yMin]}]]
}
proc area {box} {
    return [expr {[width $box] * [height $box]}]
}
proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
proc percent {value} {
    return [format "%.2f%%" [expr {100.0 * $value}]]
}

# limits of the specification, tightened for the self-tests
set slvt_limit [setting SLVT_LIMIT 0.25]
set hold_buffer_limit [setting HOLD_BUFFER_LIMIT 0.08]
set utilization_target [setting UTILIZATION_TARGET 0.56]
set utilization_tolerance [setting UTILIZATION_TOLERANCE 0.02]
set aspect_range [setting ASPECT_RANGE {6.5 7.5}]
set channel_limit [setting CHANNEL_LIMIT 10.0]
set b0_hold_ps [setting B0_HOLD_PS 5.0]
set b0_slew_ps [setting B0_SLEW_PS 85.0]
set b0_change_cap [setting B0_CHANGE_CAP 0.04]
set b0_move_cap [setting B0_MOVE_CAP 0.02]
set partition_master [setting PARTITION_DESIGN pcs_partition]

set odb_file [setting ODB_FILE]
if {![file readable $odb_file]} {
    puts "design_metrics: FAIL, missing database $odb_file"
    exit 2
}
read_db $odb_file
set block [ord::get_db_block]
set design [$block getName]

# Cells are the instances with a logic function. Taps, end caps, fillers, decaps and antenna
# diodes are physical cells and count in no share, and macros and partitions count apart.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
proc sort_instances {block} {
    global physical_types partition_master
    set found [dict create cells {} blocks {} partitions {} physical {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $partition_master} {
            dict lappend found partitions $inst
        } elseif {[$master isBlock]} {
            dict lappend found blocks $inst
        } elseif {[$master getType] in $physical_types} {
            dict lappend found physical $inst
        } else {
            dict lappend found cells $inst
        }
    }
    return $found
}
set instances [sort_instances $block]
set cells [dict get $instances cells]
set partitions [dict get $instances partitions]
set level [expr {[llength $partitions] ? "top" : "partition"}]
set timing_corner [setting CORNER none]
puts "design_metrics $design ($level) from $odb_file[expr {$timing_corner ne "none" ? ", corner $timing_corner" : ""}]"
if {[llength $cells] == 0} {
    puts "design_metrics: FAIL, $design holds no cells"
    exit 2
}

# B0 timing lists, one corner a session
# The forecast counts what B0 would have to change with 5 ps more hold uncertainty and an
# 85 ps transition limit on signal nets, so clock nets, held to 60 ps and frozen, are left out.
if {$timing_corner ne "none"} {
    source [file join [file dirname [info script]] .. flow kit.tcl]
    if {$timing_corner ni {FF SS}} {
        puts "design_metrics: FAIL, CORNER is $timing_corner, wanted FF for hold or SS for transitions"
        exit 2
    }
    set mode [setting MODE]
    set list_file [setting B0_LIST]
    file mkdir [file dirname $list_file]
    read_corner_libraries $timing_corner

    set_kit_parasitics
    set spef_file [setting SPEF_FILE none]
    if {$spef_file ne "none" && [file readable $spef_file]} {
        read_spef $spef_file
        set parasitics "extracted ($spef_file)"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    # A clock tree is taken as built once no clock port drives more than a few pins directly.
    set tree_built 1
    foreach port {core_clk serdes_clk ahb_hclk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getITermCount] > 64} {
            set tree_built 0
        }
    }
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_sdc [setting SDC_FILE]
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    note "$mode at $timing_corner, parasitics $parasitics, clocks [expr {$tree_built ? "propagated" : "ideal, no tree built yet"}]"

    set out [open $list_file w]
    if {$timing_corner eq "FF"} {
        set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max $b0_hold_ps]
        set endpoints {}
        foreach path $paths {
            dict set endpoints [get_full_name [$path pin]] 1
        }
        foreach name [dict keys $endpoints] {
            puts $out "hold $name"
        }
        set count [dict size $endpoints]
        puts "B0 list $mode FF: $count endpoints with hold slack under $b0_hold_ps ps"
    } else {
        set_max_transition $b0_slew_ps [current_design]
        sta::redirect_string_begin
        report_check_types -max_slew -violators -digits 1
        set text [sta::redirect_string_end]
        set nets {}
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || [sta::is_clock $pin]} continue
            set net [$pin net]
            dict set nets [expr {$net eq "NULL" ? $name : [get_full_name $net]}] 1
        }
        foreach name [dict keys $nets] {
            puts $out "slew $name"
        }
        set count [dict size $nets]
        puts "B0 list $mode SS: $count signal nets with a transition over $b0_slew_ps ps"
    }
    close $out
    exit 0
}

# SLVT share of the cells
set slvt 0
foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {double($slvt) / [llength $cells]}]
set line "slvt $slvt of [llength $cells] cells, [percent $share], limit [percent $slvt_limit] (physical cells left out)"
if {$share > $slvt_limit} {
    fail $line
} else {
    pass $line
}

# hold buffers
# A hold buffer is an HB*xp67 delay cell, or any cell that repair_timing -hold inserted, which
# it names hold<N>. The share is of the cells' area, macros and physical cells left out.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst $cells {
    set master [$inst getMaster]
    set size [master_area $master]
    set cell_area [expr {$cell_area + $size}]
    if {[regexp {^HB[0-9]+xp67_} [$master getName]] || [regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $size}]
        incr hold_count
    }
}
set share [expr {$hold_area / $cell_area}]
set line [format "hold_buffers %d cells (HB*xp67 or named hold<N>), %.1f of %.1f um2 cell area, %s, limit under %s" \
    $hold_count $hold_area $cell_area [percent $share] [percent $hold_buffer_limit]]
if {$share >= $hold_buffer_limit} {
    fail $line
} else {
    pass $line
}

# utilization of a partition, filler and decap left out
proc utilization {block} {
    global physical_types
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + [master_area $master]}]
    }
    return [expr {$used / [area [$block getCoreArea]]}]
}
proc judge_utilization {name value} {
    global utilization_target utilization_tolerance
    set low [expr {$utilization_target - $utilization_tolerance}]
    set high [expr {$utilization_target + $utilization_tolerance}]
    set line "utilization $name [percent $value], target [percent $utilization_target] within [percent $utilization_tolerance]"
    if {$value < $low || $value > $high} {
        fail $line
    } else {
        pass $line
    }
}

# outline aspect, long side along the die edge
proc judge_aspect {name box} {
    global aspect_range
    lassign $aspect_range low high
    set width [width $box]
    set height [height $box]
    set aspect [expr {$width / $height}]
    set line [format "aspect %s %.3f x %.3f um, %.2f:1, range %s to %s" $name $width $height $aspect $low $high]
    if {$aspect < $low || $aspect > $high} {
        fail $line
    } else {
        pass $line
    }
}

if {$level eq "partition"} {
    judge_utilization $design [utilization $block]
    foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
        note [format "aspect %s %.3f x %.3f um, %.2f:1, no limit for a partition" $name \
            [width $box] [height $box] [expr {[width $box] / [height $box]}]]
    }
} else {
    # each copy's utilization is the partition's own, from its database
    set partition_odb [setting PARTITION_ODB]
    if {![file readable $partition_odb]} {
        fail "utilization: missing partition database $partition_odb"
    } else {
        set partition_db [odb::dbDatabase_create]
        odb::read_db $partition_db $partition_odb
        set partition_utilization [utilization [[$partition_db getChip] getBlock]]
        foreach inst [lsort -dictionary [lmap inst $partitions {$inst getName}]] {
            judge_utilization "$inst ($partition_master)" $partition_utilization
        }
    }

    # The top's own cells take the core less the partitions, at no more than the partitions' density.
    set own 0.0
    foreach inst [concat $cells [dict get $instances blocks] [dict get $instances physical]] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set own [expr {$own + [master_area [$inst getMaster]]}]
    }
    set free [area [$block getCoreArea]]
    foreach inst $partitions {
        set free [expr {$free - [area [$inst getBBox]]}]
    }
    set value [expr {$own / $free}]
    set line [format "top_area own cells %.0f um2 in %.0f um2 outside the partitions, %s, limit %s" \
        $own $free [percent $value] [percent $utilization_target]]
    if {$value > $utilization_target} {
        fail $line
    } else {
        pass $line
    }

    judge_aspect die [$block getDieArea]
    judge_aspect core [$block getCoreArea]

    # channels between neighbouring partitions in the row
    set row [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] $inst}]]
    set previous ""
    foreach pair $row {
        set inst [lindex $pair 1]
        if {$previous ne ""} {
            set width [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
            set line [format "channel %s to %s %.3f um, limit %.1f um" [$previous getName] [$inst getName] \
                $width $channel_limit]
            if {$width <= 0 || $width > $channel_limit} {
                fail $line
            } else {
                pass $line
            }
        }
        set previous $inst
    }
}

# B0 forecast from the timing sessions' lists
set b0_lists [setting B0_LISTS none]
set hold_endpoints {}
set slew_nets {}
set readable 1
foreach file [expr {$b0_lists eq "none" ? {} : $b0_lists}] {
    if {[catch {open $file} channel]} {
        fail "b0 list $file is unreadable"
        set readable 0
        continue
    }
    while {[gets $channel line] >= 0} {
        if {[regexp {^hold (\S+)$} $line -> name]} {
            dict set hold_endpoints $name 1
        } elseif {[regexp {^slew (\S+)$} $line -> name]} {
            dict set slew_nets $name 1
        } else {
            fail "b0 list $file has an unreadable line: $line"
            set readable 0
            break
        }
    }
    close $channel
}
if {$b0_lists eq "none"} {
    fail "b0 forecast has no lists from the FF and SS sessions"
} elseif {$readable} {
    set changes [expr {[dict size $hold_endpoints] + [dict size $slew_nets]}]
    set share [expr {double($changes) / [llength $cells]}]
    puts [format "b0 forecast %d hold endpoints under %s ps at FF, %d signal nets over %s ps at SS" \
        [dict size $hold_endpoints] $b0_hold_ps [dict size $slew_nets] $b0_slew_ps]
    puts [format "b0 forecast %d changes of %d cells, %s, cap %s and half of it planned, moves (cap %s) not forecast" \
        $changes [llength $cells] [percent $share] [percent $b0_change_cap] [percent $b0_move_cap]]
}

if {$failures} {
    puts "design_metrics $design: FAIL, $failures failures"
    exit 1
}
puts "design_metrics $design: pass"
exit 0
