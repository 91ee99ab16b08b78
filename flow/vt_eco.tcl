set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL)_settings.tcl
source $flow_dir/repair.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
# The top holds the partitions' reset pins to their shift budget (flow/reset_budget.tcl).
set reset_budget [expr {[info exists ::env(RESET_PATHS)] && $::env(RESET_PATHS) ne ""}]
if {$reset_budget} {
    source $flow_dir/reset_budget.tcl
}

# Threshold swaps on the routed top, after the last routing. A swap keeps the cell's footprint
# and pins, so no wire moves and the extracted wires stay valid. Each routing of the top's wires
# moved the wires that the repairs before it were computed on (run T13b left hold at -0.4 ps in
# func and -4.2 ps in shift, and two pins over the slew limit).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_4_eco"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_5_vt"}]
set hold_target [expr {[info exists ::env(VT_HOLD_TARGET_PS)] ? $::env(VT_HOLD_TARGET_PS) : 5.0}]
set setup_guard [expr {[info exists ::env(VT_SETUP_GUARD_PS)] ? $::env(VT_SETUP_GUARD_PS) : 15.0}]
set slew_limit [expr {[info exists ::env(VT_SLEW_LIMIT_PS)] ? $::env(VT_SLEW_LIMIT_PS) : 105.0}]
set setup_target [expr {[info exists ::env(VT_SETUP_TARGET_PS)] ? $::env(VT_SETUP_TARGET_PS) : 3.0}]
puts "vt eco: $eco_input to $eco_output, setup target $setup_target ps, hold target $hold_target ps, setup guard $setup_guard ps, slew limit $slew_limit ps"

read_db $result_dir/$eco_input.odb
read_repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# A stage that only swaps cells (flow/clock_slew_eco.tcl) keeps its input's extracted wires.
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : $eco_input}]
read_spef -corner SS $result_dir/$eco_spef.spef
read_spef -corner FF $result_dir/$eco_spef.spef

# the same cell at another threshold: ASAP7 names end in _ASAP7_75t_SL, _L or _R
set slower {SL L L R R R}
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

# worst slack of the design, in ps (the command answers in seconds)
proc worst_slack {kind} {
    set value [sta::worst_slack_cmd $kind]
    return [expr {$value * 1e12}]
}
# worst slack through a pin, in ps
proc pin_slack {pin kind} {
    set value [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return 1e6
    }
    return $value
}
# hold slack of an endpoint over both corners
proc endpoint_hold {pin} {
    set ends [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1]
    if {[llength $ends] == 0} {
        return 1e6
    }
    return [get_property [lindex $ends 0] slack]
}

# The hold deficit sums what each endpoint under the target lacks of it. A flop at another
# threshold also has other hold times at its own inputs, so a swap stands only where the deficit
# falls, not merely where its own path gains.
proc hold_deficit {} {
    global hold_target
    set deficit 0.0
    foreach end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 2000 -endpoint_path_count 1] {
        set deficit [expr {$deficit + $hold_target - [get_property $end slack]}]
    }
    return $deficit
}

# Swaps hold the timer's instance objects: odb names escape the brackets of bus registers.
set swaps {}
set swap_count 0
proc master_of {inst} {
    return [get_property $inst ref_name]
}
proc swap_cell {inst master_name why} {
    global swaps swap_count
    set from [master_of $inst]
    if {![replace_cell $inst $master_name]} {
        error "vt eco: [get_full_name $inst] could not take $master_name"
    }
    lappend swaps [list $inst $from $master_name $why]
    incr swap_count
}
proc unswap_last {} {
    global swaps swap_count
    lassign [lindex $swaps end] inst from to why
    replace_cell $inst $from
    set swaps [lrange $swaps 0 end-1]
    incr swap_count -1
}

# Hold: the cells of each endpoint's worst path go to a slower threshold, launch side first,
# while setup through the cell keeps the guard. Shift runs at 10 ns, so its swaps are held to the
# functional setup guard once the functional constraints are back.
proc mend_hold {mode} {
    global hold_target setup_guard slower
    set guarded [expr {$mode eq "func"}]
    set ends [find_timing_paths -path_delay min -slack_max $hold_target \
        -group_path_count 2000 -endpoint_path_count 1]
    set endpoints {}
    foreach end $ends {
        lappend endpoints [get_full_name [get_property $end endpoint]]
    }
    set deficit [hold_deficit]
    puts [format "vt eco %s: %d hold endpoints under %.1f ps, deficit %.1f ps" $mode [llength $endpoints] $hold_target $deficit]
    set mended 0
    foreach endpoint $endpoints {
        set slack [endpoint_hold $endpoint]
        if {$slack >= $hold_target} {
            incr mended
            continue
        }
        set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -group_path_count 1] 0]
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            if {[llength $inst] == 0} continue
            lappend cells [list $inst $pin]
        }
        puts [format "  %s: %.1f ps, %d cells on its path" $endpoint $slack [llength $cells]]
        foreach entry $cells {
            lassign $entry inst out_pin
            set inst_name [get_full_name $inst]
            set master [master_of $inst]
            set vt [vt_of $master]
            # clock-tree cells and clock gates stay as they are
            if {$vt eq "" || [string match ICG* $master] || [string match "clkbuf*" $inst_name] || [string match "clkload*" $inst_name]} continue
            while {[set next [dict get $slower $vt]] ne $vt} {
                set target [with_vt $master $next]
                if {[[ord::get_db] findMaster $target] eq "NULL"} break
                if {$guarded && [pin_slack $out_pin max] < $setup_guard + 5.0} break
                set worst_before [worst_slack min]
                swap_cell $inst $target "hold $mode $endpoint"
                set new_slack [endpoint_hold $endpoint]
                set new_deficit [hold_deficit]
                if {$new_slack <= $slack || $new_deficit > $deficit - 0.05 || [worst_slack min] < min($worst_before, 0.0) \
                        || ($guarded && ([worst_slack max] < [setup_floor] || [pin_slack $out_pin max] < $setup_guard))} {
                    unswap_last
                    break
                }
                set deficit $new_deficit
                puts [format "    %s %s to %s: %.1f to %.1f ps" $inst_name $master $target $slack $new_slack]
                set slack $new_slack
                set master $target
                set vt $next
                if {$slack >= $hold_target} break
            }
            if {$slack >= $hold_target} break
        }
        if {$slack >= $hold_target} {
            incr mended
        } else {
            puts [format "  %s left at %.1f ps" $endpoint $slack]
        }
    }
    puts [format "vt eco %s: %d of %d hold endpoints at or over %.1f ps, deficit %.1f ps" $mode $mended [llength $endpoints] $hold_target $deficit]
}

# Setup: the cells of each endpoint's worst path under the target go to a faster threshold,
# launch register included, where the endpoint gains, hold through the cell and at its own inputs
# keeps its target (or what it had), and the design's worst hold does not fall under zero. The
# routed top's second ECO ended its setup repair at -4.4 ps at SS, on u_part1/ing_port[2] from a
# retiming register at LVT, and no later stage repaired setup.
proc cell_hold_floor {inst} {
    set worst 1e6
    foreach pin [get_pins -of_objects $inst] {
        set worst [expr {min($worst, [pin_slack $pin min])}]
    }
    return $worst
}
proc endpoint_setup {pin} {
    set ends [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        return 1e6
    }
    return [get_property [lindex $ends 0] slack]
}
proc mend_setup {} {
    global setup_target hold_target faster
    set ends [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 500 -endpoint_path_count 1]
    set endpoints {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        # output ports keep their budgets; a partition's input pin is an endpoint like a register's
        if {[llength [get_cells -quiet -of_objects $pin]] == 0} continue
        lappend endpoints [get_full_name $pin]
    }
    puts [format "vt eco setup: %d endpoints under %.1f ps, worst %.1f ps" [llength $endpoints] $setup_target [worst_slack max]]
    set mended 0
    foreach endpoint $endpoints {
        set slack [endpoint_setup $endpoint]
        if {$slack >= $setup_target} {
            incr mended
            continue
        }
        set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1] 0]
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -quiet -of_objects $pin]
            if {[llength $inst] == 0} continue
            lappend cells $inst
        }
        puts [format "  %s: %.1f ps, %d cells on its path" $endpoint $slack [llength $cells]]
        foreach inst $cells {
            set inst_name [get_full_name $inst]
            set master [master_of $inst]
            set vt [vt_of $master]
            if {$vt eq "" || [string match ICG* $master] || [string match "clkbuf*" $inst_name] || [string match "clkload*" $inst_name]} continue
            while {[set next [dict get $faster $vt]] ne $vt} {
                set target [with_vt $master $next]
                if {[[ord::get_db] findMaster $target] eq "NULL"} break
                set hold_before [cell_hold_floor $inst]
                set worst_hold [worst_slack min]
                swap_cell $inst $target "setup $endpoint"
                set new_slack [endpoint_setup $endpoint]
                if {$new_slack <= $slack + 0.1 || [cell_hold_floor $inst] < min($hold_before, $hold_target)
                        || [worst_slack min] < min($worst_hold, 0.0)} {
                    unswap_last
                    break
                }
                puts [format "    %s %s to %s: %.1f to %.1f ps" $inst_name $master $target $slack $new_slack]
                set slack $new_slack
                set master $target
                set vt $next
                if {$slack >= $setup_target} break
            }
            if {$slack >= $setup_target} break
        }
        if {$slack >= $setup_target} {
            incr mended
        } else {
            puts [format "  %s left at %.1f ps" $endpoint $slack]
        }
    }
    puts [format "vt eco setup: %d of %d endpoints at or over %.1f ps, worst %.1f ps" $mended [llength $endpoints] $setup_target [worst_slack max]]
}

# Reset budget: the cells from a reset port to a partition pin that arrives after its budget go
# to a faster threshold, port side first, where the pin's arrival falls and hold through the
# cell keeps its target (or what it had). The reset nets carry no hold check of their own, but
# their cells may share pins with paths that do.
proc mend_reset_budget {input_delay} {
    global faster hold_target
    set rows [reset_budget_pins $input_delay]
    set count 0
    foreach row $rows {
        lassign $row pin port arrival budget margin
        if {$margin >= 0} continue
        incr count
        set arrival [reset_pin_arrival $pin]
        set path_end [lindex [find_timing_paths -from [get_ports $port] -to $pin -path_delay max -group_path_count 1] 0]
        set cells {}
        foreach point [get_property $path_end points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin direction] ne "output"} continue
            set inst [get_cells -quiet -of_objects $point_pin]
            if {[llength $inst] == 0} continue
            lappend cells $inst
        }
        puts [format "  %s: %.1f ps against %.1f ps, %d cells on its path" [get_full_name $pin] $arrival $budget [llength $cells]]
        foreach inst $cells {
            set inst_name [get_full_name $inst]
            set master [master_of $inst]
            set vt [vt_of $master]
            if {$vt eq "" || [string match ICG* $master] || [string match "clkbuf*" $inst_name] || [string match "clkload*" $inst_name]} continue
            while {[set next [dict get $faster $vt]] ne $vt} {
                set target [with_vt $master $next]
                if {[[ord::get_db] findMaster $target] eq "NULL"} break
                set hold_before [cell_hold_floor $inst]
                set worst_hold [worst_slack min]
                swap_cell $inst $target "reset budget [get_full_name $pin]"
                set new_arrival [reset_pin_arrival $pin]
                if {$new_arrival >= $arrival - 0.1 || [cell_hold_floor $inst] < min($hold_before, $hold_target)
                        || [worst_slack min] < min($worst_hold, 0.0)} {
                    unswap_last
                    break
                }
                puts [format "    %s %s to %s: %.1f to %.1f ps" $inst_name $master $target $arrival $new_arrival]
                set arrival $new_arrival
                set master $target
                set vt $next
                if {$arrival <= $budget} break
            }
            if {$arrival <= $budget} break
        }
        if {$arrival > $budget} {
            puts [format "  %s left at %.1f ps against %.1f ps" [get_full_name $pin] $arrival $budget]
        }
    }
    puts "vt eco: $count partition reset pins over their budget"
    return [report_reset_budgets $input_delay]
}

# slew: drivers of pins over the limit to a faster threshold
proc mend_slew {} {
    global slew_limit hold_target faster
    set drivers [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $slew_limit} continue
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name $driver] $driver
        }
    }
    puts "vt eco: [dict size $drivers] drivers of pins over $slew_limit ps of slew at SS"
    dict for {out_name out_pin} $drivers {
        set inst [get_cells -of_objects $out_pin]
        set inst_name [get_full_name $inst]
        set master [master_of $inst]
        set vt [vt_of $master]
        # tie cells drive a constant
        if {$vt eq "" || [string match TIE* $master]} continue
        while {[set next [dict get $faster $vt]] ne $vt} {
            set target [with_vt $master $next]
            if {[[ord::get_db] findMaster $target] eq "NULL"} break
            set deficit [hold_deficit]
            swap_cell $inst $target "slew"
            if {[pin_slack $out_pin min] < $hold_target || [hold_deficit] > $deficit + 0.05} {
                unswap_last
                break
            }
            puts "  $inst_name $master to $target"
            set master $target
            set vt $next
        }
    }
}

# the functional mode as sign-off holds it (scan_en and test_mode at 0)
puts "vt eco: functional mode"
# No swap may take the design's worst setup slack under the guard, or under what it was before
# where it was already under it.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
mend_setup
if {$reset_budget} {
    mend_reset_budget 0
}
set setup_start [worst_slack max]
proc setup_floor {} {
    global setup_start setup_guard
    return [expr {min($setup_guard, $setup_start - 0.05)}]
}
mend_slew
mend_hold func

# Shift as in flow/eco.tcl (test_mode and the registers' scan enables at 1, resets at 100 ps of
# input delay, scan ports timed), except at the last station's east clock gate. Its enable is tied
# low, and OpenROAD's timer then stops the gate's clock whatever its test enable, as it does with
# the enable held at 1 as in the shift constraints: the 32 east registers behind it went untimed,
# and the ECO's shift pass never saw run T15's sign-off miss from g_column[7].u_station.east_data[20]
# to bus_response_data[69]/SI (-2.7 ps at FF), nor run T13b's. The enable is taken off its tie for
# the shift pass and put back before the database is written.
if {$::env(LEVEL) eq "top"} {
    set func_deficit [hold_deficit]
    puts "vt eco: shift mode"
    set_case_analysis 1 [get_ports test_mode]
    hold_register_scan_enables
    set east_enable [sta::sta_to_db_pin [get_pins {g_column[7].u_station.u_east_gate.u_cell/ENA}]]
    set east_enable_net [$east_enable getNet]
    $east_enable disconnect
    puts "vt eco: east gate clock at g_column\[7\].u_station.east_data\[20\]/CLK: [get_property [get_pins {g_column[7].u_station.east_data[20]/CLK}] arrival_max_rise] ps"
    set_input_delay -clock core_clk -max 100 [get_ports core_rst_n]
    set_input_delay -clock serdes_clk -max 100 [get_ports serdes_rst_n]
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set before_shift $swap_count
    if {$reset_budget} {
        mend_reset_budget 100
    }
    mend_hold shift
    report_worst_slack -min -digits 1
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
    set_input_delay -clock core_clk 0 [get_ports core_rst_n]
    set_input_delay -clock serdes_clk 0 [get_ports serdes_rst_n]
    $east_enable connect $east_enable_net
    release_register_scan_enables
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    puts "vt eco: functional constraints again"
    # A shift swap is taken back where the functional setup through the cell is under the guard,
    # and the last ones are while the design's worst functional setup is, or while the functional
    # hold deficit is over what the functional pass left.
    set kept [lrange $swaps 0 [expr {$before_shift - 1}]]
    set shift_kept {}
    foreach swap [lreverse [lrange $swaps $before_shift end]] {
        lassign $swap inst from to why
        set inst_name [get_full_name $inst]
        set worst 1e6
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
            set worst [expr {min($worst, [pin_slack $pin max])}]
        }
        if {$worst < $setup_guard} {
            puts [format "  %s: functional setup through it %.1f ps, taken back" $inst_name $worst]
            replace_cell $inst $from
            incr swap_count -1
        } else {
            set shift_kept [linsert $shift_kept 0 $swap]
        }
    }
    set swaps [concat $kept $shift_kept]
    while {$swap_count > $before_shift && ([worst_slack max] < [setup_floor] || [hold_deficit] > $func_deficit + 0.05)} {
        puts [format "  functional setup %.1f ps, hold deficit %.1f ps: %s taken back" [worst_slack max] [hold_deficit] [get_full_name [lindex $swaps end 0]]]
        unswap_last
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

if {$reset_budget} {
    report_reset_budgets 0
}

set out [open $report_dir/${eco_output}.swaps.txt w]
foreach swap $swaps {
    lassign $swap inst from to why
    puts $out "[get_full_name $inst]  $from  $to  $why"
}
close $out
puts "vt eco: $swap_count threshold swaps ($report_dir/${eco_output}.swaps.txt)"
write_db $result_dir/$eco_output.odb
