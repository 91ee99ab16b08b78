# Flat timing of the top with every partition copy in place, one mode and one corner a session.
# sta -exit scripts/flat_timing.tcl, with the files named in the environment. Under openroad it
# writes a placed level's netlist and placement parasitics instead, for an estimate.

fconfigure stdout -buffering line

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL the environment gives no $name"
        exit 2
    }
    return $::env($name)
}

# estimate views of a placed database
# Physical cells have no timing view, so they are left out of the netlist.
if {[info commands read_db] ne ""} {
    source [file join [file dirname [info script]] .. flow kit.tcl]
    read_db [setting ODB_FILE]
    read_corner_libraries [setting CORNER]
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [setting NETLIST_OUT]
    set_kit_parasitics
    estimate_parasitics -placement -spef_file [setting SPEF_OUT]
    puts "wrote [setting NETLIST_OUT] and [setting SPEF_OUT] from [setting ODB_FILE]"
    exit 0
}

set corner [setting CORNER]
set mode [setting MODE]
set parasitics [setting PARASITICS]
set clocks [setting CLOCKS]
set top_design [setting TOP_DESIGN]
set partition_design [setting PARTITION_DESIGN]
set report_dir [setting REPORT_DIR]
file mkdir $report_dir

if {$parasitics ni {extracted placement none}} {
    puts "FAIL PARASITICS is $parasitics, wanted extracted, placement or none"
    exit 2
}
if {$clocks ni {propagated ideal}} {
    puts "FAIL CLOCKS is $clocks, wanted propagated or ideal"
    exit 2
}
set estimate [expr {$parasitics ne "extracted" || $clocks ne "propagated"}]
set label "flat timing $mode $corner"
puts "$label: $top_design with its $partition_design copies, parasitics $parasitics, clocks $clocks"
if {$estimate} {
    puts "ESTIMATE: without extracted parasitics and a built clock tree these figures are no sign-off result"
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

# inputs
set files [dict create top_netlist [setting TOP_NETLIST] partition_netlist [setting PARTITION_NETLIST] \
    top_sdc [setting TOP_SDC] partition_sdc [setting PARTITION_SDC]]
if {$parasitics ne "none"} {
    dict set files top_spef [setting TOP_SPEF]
    dict set files partition_spef [setting PARTITION_SPEF]
}
set libraries [lsort [glob -nocomplain [setting KIT_LIB]/asap7sc7p5t_*_${corner}_nldm_*.lib]]
if {[llength $libraries] == 0} {
    fail "no $corner Liberty in [setting KIT_LIB]"
}
foreach library [setting MACRO_LIBS] {
    lappend libraries $library
}
foreach file [concat [dict values $files] $libraries] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
if {$failures} {
    puts "$label: FAIL, $failures inputs missing"
    exit 2
}

foreach library $libraries {
    read_liberty $library
}
read_verilog [dict get $files partition_netlist]
read_verilog [dict get $files top_netlist]

# Physical cells have no timing view and stay black boxes. Any other cell without one fails,
# since a black box would hide its paths.
sta::redirect_string_begin
link_design $top_design
set text [sta::redirect_string_end]
puts -nonewline $text
set missing {}
foreach {line module} [regexp -all -inline {module (\S+) not found} $text] {
    if {![string match TAPCELL_* $module] && ![string match FILLER* $module] && ![string match DECAP* $module]} {
        lappend missing $module
    }
}
if {[llength $missing]} {
    puts "$label: FAIL, no timing view for [join [lsort -unique $missing] {, }]"
    exit 2
}

set copies {}
foreach cell [get_cells * -filter "ref_name == $partition_design"] {
    lappend copies [get_full_name $cell]
}
set copies [lsort -dictionary $copies]
if {[llength $copies] == 0} {
    puts "$label: FAIL, $top_design holds no $partition_design"
    exit 2
}
pass "[llength $copies] copies of $partition_design: [join $copies {, }]"

# The mean clock arrival that the constraints refer to is measured with the parasitics in
# place. The files are read again after the constraints, since a load that they set on the
# top's ports is otherwise timed wrongly. The top's file is read first every time, because
# reading it alone drops the partitions' part of the nets that cross into them.
proc read_parasitics {} {
    global files copies
    read_spef [dict get $files top_spef]
    foreach copy $copies {
        read_spef -path $copy [dict get $files partition_spef]
    }
}
if {$parasitics ne "none"} {
    read_parasitics
}

# The port budgets count from the mean clock arrival of the top's own registers, as sign-off
# measures it with the partitions as timing views. The sign-off helper that the constraints
# source is therefore given only the top's registers here, each time it is read.
rename source ::flat_timing_source
proc source {args} {
    set result [uplevel 1 [list ::flat_timing_source {*}$args]]
    if {[info commands ::clock_arrival::latencies] ne ""
            && ![string match "*top registers only*" [info body ::clock_arrival::latencies]]} {
        catch {rename ::clock_arrival::every_latency {}}
        rename ::clock_arrival::latencies ::clock_arrival::every_latency
        proc ::clock_arrival::latencies {{skip {}}} {
            # top registers only
            set found {}
            dict for {clock pins} [every_latency $skip] {
                dict for {pin corners} $pins {
                    if {[lindex [split [sta::get_full_name $pin] /] 0] ni $::copies} {
                        dict set found $clock $pin $corners
                    }
                }
            }
            return $found
        }
    }
    return $result
}

# the top's constraints
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc [dict get $files top_sdc]
# exceptions for paths that only flat timing has (a partition's view carries no such arc), kept
# beside the mode's constraints as NAME.flat.sdc
set flat_sdc [file rootname [dict get $files top_sdc]].flat.sdc
if {[file exists $flat_sdc]} {
    read_sdc $flat_sdc
    pass "flat-only constraints read: $flat_sdc"
}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        if {[lindex [split $label /] 0] in $copies} {
            fail "the port reference of $clock, $label, lies inside a partition"
        } else {
            pass "port reference of $clock: $label"
        }
    }
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The top's constraints see each partition as a timing view, so the partition's own exceptions
# (clock crossings, derates of its macros) are taken from its constraints and applied to each
# copy. Commands on the partition's ports are left to the top's constraints, since its ports
# are inner pins here. The file is run with every constraint command recorded, not applied.
proc partition_commands {sdc_file} {
    set reader [interp create]
    $reader eval {
        set recorded {}
        proc object {kind args} {
            return [list @$kind {*}$args]
        }
        foreach {command kind} {get_clocks clocks all_clocks clocks get_ports ports all_inputs ports
                all_outputs ports get_pins pins get_cells cells get_nets nets all_registers cells
                get_lib_cells lib_cells current_design design} {
            interp alias {} $command {} object $kind
        }
        proc at_mean_arrival {clock} {
            return [list -clock $clock]
        }
        proc mean_clock_arrival {args} {
            return 0.0
        }
        proc source {file} {}
        proc unknown {args} {
            lappend ::recorded $args
            return ""
        }
    }
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    $reader eval $text
    set recorded [$reader eval {set recorded}]
    interp delete $reader
    return $recorded
}

proc is_object {word} {
    return [expr {![catch {lindex $word 0} first] && [string match @* $first]}]
}
proc object_kinds {command} {
    set kinds {}
    foreach word $command {
        if {[is_object $word]} {
            lappend kinds [string range [lindex $word 0] 1 end]
        }
    }
    return [lsort -unique $kinds]
}

proc real_object {word copy} {
    set kind [string range [lindex $word 0] 1 end]
    set patterns [lrange $word 1 end]
    switch $kind {
        clocks { return [get_clocks {*}$patterns] }
        lib_cells { return [get_lib_cells {*}$patterns] }
    }
    set scoped {}
    foreach pattern $patterns {
        if {[string match -* $pattern]} {
            lappend scoped $pattern
        } else {
            lappend scoped [lmap name $pattern {string cat $copy / $name}]
        }
    }
    return [get_$kind {*}$scoped]
}

# The command is run from a list, because sta's commands read the text of the calling command
# and can't parse an argument expansion.
proc replay {command copy} {
    set words {}
    foreach word $command {
        if {[is_object $word]} {
            lappend words [real_object $word $copy]
        } else {
            lappend words $word
        }
    }
    uplevel #0 $words
}

set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_timing_derate set_clock_groups}
set applied 0
set left 0
foreach command [partition_commands [dict get $files partition_sdc]] {
    set name [lindex $command 0]
    set kinds [object_kinds $command]
    if {$name ni $exceptions || "ports" in $kinds || "design" in $kinds || [llength $kinds] == 0} {
        incr left
        continue
    }
    if {[llength [lsearch -all -inline -not -regexp $kinds {^(clocks|lib_cells)$}]] == 0} {
        replay $command ""
        incr applied
        puts "applied once: $command"
    } else {
        foreach copy $copies {
            replay $command $copy
        }
        incr applied
        puts "applied to every copy: $command"
    }
}
puts "$applied commands of the partition's constraints applied, $left left to the top's"

# A driver without loads (an unused input bit) needs no parasitics. Pins that a driver's
# network misses are listed as they are.
proc loaded {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return 1
    }
    set found 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set found 1
            break
        }
    }
    $others finish
    return $found
}

# Read again before any timing update, a copy's parasitics add to those already read, so the
# timing is updated first. The first plainly named nets of the partition's file are then held
# to the totals that the file gives.
proc spef_totals {file count} {
    set totals {}
    set names {}
    set scale 1.0
    set channel [open $file]
    while {[gets $channel line] >= 0 && [dict size $totals] < $count} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> factor unit]} {
            set scale [expr {$factor * ([string toupper $unit] eq "PF" ? 1000.0 : 1.0)}]
        } elseif {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
                dict set totals $name [expr {$total * $scale}]
            }
        }
    }
    close $channel
    return $totals
}
proc wire_capacitance {net} {
    sta::redirect_string_begin
    report_net -digits 4 $net
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.e+]+)(?:-([0-9.e+]+))?} $text -> low high]} {
        return ""
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}
if {$parasitics ne "none"} {
    sta::worst_slack_cmd max
    read_parasitics
    set copy [lindex $copies end]
    set compared 0
    dict for {name total} [spef_totals [dict get $files partition_spef] 20] {
        set value [wire_capacitance $copy/$name]
        if {$value eq ""} continue
        incr compared
        if {$value > 1.01 * $total + 0.01} {
            fail "net $copy/$name has $value fF of wire after the second reading, the file gives $total fF"
            break
        }
    }
    if {$compared == 0} {
        fail "no net of [dict get $files partition_spef] could be compared with the timer's"
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set counts {}
    set section ""
    set listed {}
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
            set section [expr {$partially eq "" ? "unannotated" : "partially annotated"}]
            dict set counts $section 0
        } elseif {[string trim $line] eq "" || $section eq ""} {
            continue
        } elseif {$section eq "partially annotated" || [loaded [string trim $line]]} {
            dict incr counts $section
            lappend listed "$section [string trim $line]"
        }
    }
    set unannotated_file $report_dir/flat_${mode}_${corner}.unannotated.txt
    set out [open $unannotated_file w]
    puts $out [join $listed \n]
    close $out
    if {[dict size $counts] != 2} {
        fail "report_parasitic_annotation gave nothing readable: [string range [string trim $text] 0 200]"
    } elseif {[llength $listed]} {
        fail "[dict get $counts unannotated] loaded drivers without parasitics and\
            [dict get $counts {partially annotated}] partially annotated, see $unannotated_file"
    } else {
        pass "every loaded driver carries parasitics"
    }
}

# setup and hold over every path group, recovery and removal included
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    set line [format "%-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $check $worst $total $failing]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -digits 1 \
        -fields {slew cap fanout} > $report_dir/flat_${mode}_${corner}.$check.txt
    if {$worst < 0} {
        fail "$line, see $report_dir/flat_${mode}_${corner}.$check.txt"
    } else {
        pass $line
    }
}

if {$failures} {
    puts "$label: FAIL, $failures failures[expr {$estimate ? ", estimate" : ""}]"
    exit 1
}
puts "$label: pass[expr {$estimate ? ", estimate" : ""}]"
exit 0
