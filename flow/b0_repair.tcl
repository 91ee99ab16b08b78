# Procedures of the B0 ECO at both levels (eco/pcs_partition_b0.tcl, eco/dispur_pcs_b0.tcl).

# The A0 database and its extraction at SS and FF, then the B0 constraints. The SPEF is read
# ahead of the SDC, since the port budgets count from the registers' mean clock arrival as the
# SDC finds it when read. Read after it, the wires moved the top's ingress reference, and the
# flow read hold on ing_data[781] 4.7 ps better than sign-off did (+5.2 against +0.5 ps at FF on
# run T16's layout).
proc b0_read_start {odb spef sdc} {
    read_db $odb
    read_repair_corners
    set ::clock_tree_built 1
    read_spef -corner SS $spef
    read_spef -corner FF $spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_kit_parasitics
    set_flow_dont_use
}

# Worst slack of the design in ps, from the worst path of each group. Right after some cell
# swaps sta::worst_slack_cmd answered -442.5 and -1083.4 ps on the partition, whose worst path
# stayed at +3.5 ps.
proc b0_worst {kind} {
    set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        return 1e6
    }
    return [get_property $path slack]
}

proc b0_pin_slack {pin kind} {
    set value [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return 1e6
    }
    return $value
}

proc b0_endpoint {name} {
    if {[catch {get_pins $name} pin]} {
        return [get_ports $name]
    }
    return $pin
}
proc b0_endpoint_hold {name} {
    set ends [find_timing_paths -to [b0_endpoint $name] -path_delay min -group_path_count 1]
    if {[llength $ends] == 0} {
        return 1e6
    }
    return [get_property [lindex $ends 0] slack]
}

proc b0_hold_endpoints {target} {
    return [find_timing_paths -path_delay min -slack_max $target -group_path_count 5000 \
        -endpoint_path_count 1 -sort_by_slack]
}

# what the endpoints under the target lack of it, summed
proc b0_hold_deficit {target} {
    set deficit 0.0
    foreach end [b0_hold_endpoints $target] {
        set deficit [expr {$deficit + $target - [get_property $end slack]}]
    }
    return $deficit
}

# the worst transition over a driver's net, at its own pin and its loads
proc b0_net_slew {out_pin} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $out_pin]] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

proc b0_report {label} {
    set ends [b0_hold_endpoints 0.0]
    set over 0
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > 85.0 && ![sta::is_clock [sta::find_pin [get_full_name $pin]]]} {
            incr over
        }
    }
    puts [format "b0 eco %s: setup %.1f ps, hold %.1f ps, %d hold endpoints under 0, %d signal pins over 85 ps" \
        $label [b0_worst max] [b0_worst min] [llength $ends] $over]
}

# threshold variants: ASAP7 names end in _ASAP7_75t_SL, _L or _R
set ::b0_slower {SL L L R R R}
# A hold swap to a slower threshold also weakens the cell's drive: it stands only where the
# worst transition on the cell's output net stays at or under this, or under what it was (run
# P22's first attempt: g_slice[0].u_slice.lane_owner[32] at RVT gave 90.9 ps at SS on its five
# loads in sign-off, against B0's 85 ps).
set ::b0_hold_slew_limit 83.0
set ::b0_faster {R L L SL SL SL}
proc b0_vt {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}
proc b0_with_vt {master_name vt} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$vt" name
    return $name
}
proc b0_master_exists {name} {
    return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

# Clock-tree cells, clock gates, ties, macros and the partitions keep their masters.
proc b0_changeable {inst} {
    set master [get_property $inst ref_name]
    if {[b0_vt $master] eq "" || [string match ICG* $master] || [string match TIE* $master]} {
        return 0
    }
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        if {[sta::is_clock [sta::find_pin [get_full_name $pin]]]} {
            return 0
        }
    }
    return 1
}

# every change, as {instance from to reason}, for the ECO's report
set ::b0_changes {}
proc b0_swap {inst master_name why} {
    set from [get_property $inst ref_name]
    if {![replace_cell $inst $master_name]} {
        error "b0 eco: [get_full_name $inst] could not take $master_name"
    }
    lappend ::b0_changes [list $inst $from $master_name $why]
}
proc b0_unswap {} {
    lassign [lindex $::b0_changes end] inst from to why
    replace_cell $inst $from
    set ::b0_changes [lrange $::b0_changes 0 end-1]
}

# same function, stronger drives at the same and then at a faster threshold, weakest first
proc b0_stronger_masters {master_name} {
    if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?([a-z]*)_ASAP7_75t_(SL|L|R)$} $master_name -> family]} {
        return {}
    }
    set vt [b0_vt $master_name]
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    set found {}
    foreach candidate_vt [list $vt [dict get $::b0_faster $vt]] {
        set sized {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                if {$name eq $master_name} continue
                if {![regexp "^${family}x\[0-9\]+(p\[0-9\]+)?\[a-z\]*_ASAP7_75t_$candidate_vt\$" $name]} continue
                if {[$master getWidth] <= $width || [string match *x1p* $name] || [string match *xp* $name]} continue
                lappend sized [list [$master getWidth] $name]
            }
        }
        foreach entry [lsort -integer -index 0 $sized] {
            if {[lindex $entry 1] ni $found} {
                lappend found [lindex $entry 1]
            }
        }
        if {$candidate_vt eq [dict get $::b0_faster $vt]} break
    }
    return $found
}

# Drivers of pins over the limit take, in this order, a faster threshold on the same footprint
# or the weakest stronger master that brings their net to the target, or failing that under the
# limit, while the hold through them stays at the hold target. A swap on the same footprint needs
# no routing, and with resize at 0 only such swaps are made.
proc b0_mend_slew {limit target hold_target resize} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $limit} continue
        if {[sta::is_clock [sta::find_pin [get_full_name $pin]]]} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict set drivers [get_full_name $driver] $driver
        }
    }
    puts "b0 eco: [dict size $drivers] drivers of signal pins over $limit ps at SS"
    dict for {name out_pin} $drivers {
        set inst [get_cells -quiet -of_objects $out_pin]
        if {[llength $inst] == 0 || ![b0_changeable $inst]} {
            puts [format "  %s: %.1f ps, left (port, macro, tie or clock cell)" $name [b0_net_slew $out_pin]]
            continue
        }
        set master [get_property $inst ref_name]
        set before [b0_net_slew $out_pin]
        set candidates {}
        set faster [b0_with_vt $master [dict get $::b0_faster [b0_vt $master]]]
        if {$faster ne $master && [b0_master_exists $faster]} {
            lappend candidates $faster
        }
        if {$resize} {
            lappend candidates {*}[b0_stronger_masters $master]
        }
        set best $master
        set best_slew $before
        set under_limit ""
        foreach candidate $candidates {
            replace_cell $inst $candidate
            set slew [b0_net_slew $out_pin]
            set hold [b0_pin_slack $out_pin min]
            if {$hold < $hold_target} continue
            if {$slew <= $target} {
                set best $candidate
                set best_slew $slew
                set under_limit ""
                break
            }
            if {$slew <= $limit && $under_limit eq ""} {
                set under_limit [list $candidate $slew]
            }
            if {$slew < $best_slew} {
                set best $candidate
                set best_slew $slew
            }
        }
        if {$under_limit ne ""} {
            lassign $under_limit best best_slew
        }
        replace_cell $inst $master
        if {$best ne $master} {
            b0_swap $inst $best "slew $before"
        }
        puts [format "  %s %s to %s: %.1f to %.1f ps" [get_full_name $inst] $master $best $before $best_slew]
    }
}

# Hold by threshold swaps: the cells of each endpoint's worst path move to a slower threshold,
# launch side first and the capturing register last, while setup through each stays at the
# guard. A register at another threshold has other hold times at its own inputs, so a swap
# stands only where the deficit of all endpoints under the target falls. The design's worst hold
# may lose 0.05 ps: a register's clock pin load moves its leaf's other sinks by about 0.01 ps,
# which held back the swap of the partition's g_register[1].g_position[0].word[47] that its
# neighbour needed.
proc b0_mend_hold_by_swaps {label target guard setup_floor} {
    set endpoints [lmap end [b0_hold_endpoints $target] {get_full_name [get_property $end endpoint]}]
    set deficit [b0_hold_deficit $target]
    puts [format "b0 eco %s: %d hold endpoints under %.1f ps, deficit %.1f ps" $label [llength $endpoints] $target $deficit]
    set mended 0
    foreach endpoint $endpoints {
        set slack [b0_endpoint_hold $endpoint]
        if {$slack >= $target} {
            incr mended
            continue
        }
        set path [lindex [find_timing_paths -to [b0_endpoint $endpoint] -path_delay min -group_path_count 1] 0]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} inst]} continue
            if {[llength $inst] == 0} continue
            lappend cells [list $inst $pin]
        }
        if {![catch {get_cells -of_objects [get_pins $endpoint]} capture] && [llength $capture]
                && [[[sta::sta_to_db_inst $capture] getMaster] isSequential]} {
            set out [lindex [get_pins -of_objects $capture -filter "direction==output"] 0]
            if {[llength $out]} {
                lappend cells [list $capture $out]
            }
        }
        foreach entry $cells {
            lassign $entry inst out_pin
            if {![b0_changeable $inst]} continue
            set master [get_property $inst ref_name]
            set vt [b0_vt $master]
            while {[set next [dict get $::b0_slower $vt]] ne $vt} {
                set candidate [b0_with_vt $master $next]
                if {![b0_master_exists $candidate]} break
                if {[b0_pin_slack $out_pin max] < $guard + 5.0} break
                set worst_before [b0_worst min]
                set slew_before [b0_net_slew $out_pin]
                b0_swap $inst $candidate "hold $label $endpoint"
                set new_slack [b0_endpoint_hold $endpoint]
                set new_deficit [b0_hold_deficit $target]
                if {$new_slack <= $slack || $new_deficit > $deficit - 0.05 || [b0_worst min] < min($worst_before, 0.0) - 0.05
                        || [b0_worst max] < $setup_floor || [b0_pin_slack $out_pin max] < $guard
                        || [b0_net_slew $out_pin] > max($::b0_hold_slew_limit, $slew_before)} {
                    b0_unswap
                    break
                }
                puts [format "    %s %s to %s: %.1f to %.1f ps" [get_full_name $inst] $master $candidate $slack $new_slack]
                set deficit $new_deficit
                set slack $new_slack
                set master $candidate
                set vt $next
                if {$slack >= $target} break
            }
            if {$slack >= $target} break
        }
        if {$slack >= $target} {
            incr mended
        } else {
            puts [format "  %s left at %.1f ps" $endpoint $slack]
        }
    }
    puts [format "b0 eco %s: %d of %d hold endpoints at or over %.1f ps by swaps, deficit %.1f ps" \
        $label $mended [llength $endpoints] $target $deficit]
}

# What the swaps leave takes hold cells from repair, with the hold-buffer cells allowed only
# here, as in the A0 flow.
proc b0_hold_buffers {label margin percent} {
    set count [llength [b0_hold_endpoints 0.0]]
    set under [llength [b0_hold_endpoints $margin]]
    puts "b0 eco $label: $under hold endpoints under $margin ps ($count under 0) before hold repair"
    if {$under == 0} {
        return
    }
    allow_hold_cells
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent} message]} {
        if {![string match "*RSZ-0060*" $message]} {
            error $message
        }
        puts "b0 eco $label: hold repair stopped at its buffer limit: $message"
    }
    set_flow_dont_use
    puts "b0 eco $label: [llength [b0_hold_endpoints $margin]] hold endpoints under $margin ps after hold repair"
}

# Instance names and masters, to find what the ECO changed.
proc b0_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
proc b0_net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set signatures [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]}]]
    }
    return $signatures
}

# New cells and cells on another footprint are legalized with every other cell locked, and the
# nets whose pins changed or moved, the nets with an M1 or M2 wire within 0.2 um of those cells
# and the nets named in extra are routed again, from an incremental global route that the
# caller started before the edits. Threshold swaps keep footprint and pins and route nothing.
proc b0_place_and_route {masters_before signatures_before extra report_dir output {end_iter 0}} {
    set block [ord::get_db_block]
    set placed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            lappend placed $inst
            continue
        }
        set before [[ord::get_db] findMaster [dict get $masters_before $name]]
        if {[$before getWidth] != [[$inst getMaster] getWidth]} {
            lappend placed $inst
        }
    }
    puts "b0 eco: [llength $placed] new cells or cells on another footprint to place"
    if {[llength $placed] == 0} {
        return 0
    }

    # filler returns in the finishing stage
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $placed} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set margin [ord::microns_to_dbu 0.2]
    set boxes {}
    foreach inst $placed {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set touched {}
    set signatures [b0_net_signatures $block]
    dict for {name pins} $signatures {
        if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
        lappend touched [$block findNet $name]
    }
    foreach net [concat [nets_with_shapes_in $boxes {M1 M2}] $extra] {
        if {$net ni $touched} {
            lappend touched $net
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "b0 eco: [llength $touched] nets routed again"

    set incremental_args {-allow_congestion -congestion_iterations 10}
    global_route -end_incremental {*}$incremental_args -congestion_report_file $report_dir/${output}_congestion.rpt
    global_connect
    # As in the A0 ECOs (flow/eco.tcl, flow/drc_mend.tcl): the router stops at end_iter (0 for no
    # cap), and one mending round moves the cells at what it leaves. The top's B0 ECO on run T19's
    # database began at 2,340 violations and about 15 minutes an iteration on three threads.
    set left [route_and_mend $report_dir/${output}_drc.rpt $end_iter 1 $incremental_args \
        [file dirname $report_dir]/${output}_unmended.odb]
    puts "b0 eco: $left routing violations left"
    check_antennas -report_file $report_dir/${output}_antennas.rpt
    return [llength $touched]
}

proc b0_write_changes {file_name} {
    set out [open $file_name w]
    foreach change $::b0_changes {
        lassign $change inst from to why
        puts $out "[get_full_name $inst]  $from  $to  $why"
    }
    close $out
}
