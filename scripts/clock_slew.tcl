# Transition at every register, clock gate and macro clock pin of one level at SS, against the
# specification's 60 ps clock limit. openroad -exit scripts/clock_slew.tcl, with the files named
# in the environment. PARASITICS=placement judges a tree before routing, on estimated wires.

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

set limit [setting LIMIT_PS 60.0]
set parasitics [setting PARASITICS extracted]
set odb_file [setting ODB_FILE]
set sdc_file [setting SDC_FILE]
set ::env(THREADS) [setting THREADS 3]
set ::env(KIT_LIB) [setting KIT_LIB]
if {![info exists ::env(MACRO_LIB_CORNERS)]} {
    set ::env(MACRO_LIB_CORNERS) ""
}
set design $odb_file

if {$parasitics eq "extracted"} {
    set spef_file [setting SPEF_FILE]
    set source "parasitics extracted ($spef_file)"
} elseif {$parasitics eq "placement"} {
    set source "parasitics estimated from placement, no extracted wires"
} else {
    puts "FAIL PARASITICS is $parasitics, wanted extracted or placement"
    exit 2
}

# The closing line always names the parasitics, so an estimate is never read as the check on
# the extracted wires.
proc verdict {status summary code} {
    global design source
    puts "clock_slew $design: $status, $summary, $source"
    exit $code
}
proc stop {message} {
    puts "FAIL $message"
    verdict FAIL "the check could not run" 2
}

if {![string is double -strict $limit] || $limit <= 0} {
    stop "LIMIT_PS is $limit, wanted a transition in ps"
}

# inputs
set inputs [list database $odb_file constraints $sdc_file]
if {$parasitics eq "extracted"} {
    lappend inputs SPEF $spef_file
}
foreach {corner file} $::env(MACRO_LIB_CORNERS) {
    if {$corner eq "SS"} {
        lappend inputs "macro Liberty" $file
    }
}
set missing 0
foreach {kind file} $inputs {
    if {![file readable $file]} {
        puts "FAIL missing $kind $file"
        incr missing
    }
}
if {[llength [glob -nocomplain $::env(KIT_LIB)/asap7sc7p5t_*_SS_nldm_*.lib]] == 0} {
    puts "FAIL missing kit Liberty, no SS file in $::env(KIT_LIB)"
    incr missing
}
if {$missing} {
    verdict FAIL "$missing inputs missing" 2
}

source [file join [file dirname [info script]] .. flow kit.tcl]
if {[catch {read_db $odb_file} message]} {
    stop "database $odb_file unreadable: $message"
}
set block [ord::get_db_block]
set design [$block getName]
puts "clock_slew $design at SS, limit $limit ps, from $odb_file"

if {[catch {read_corner_libraries SS} message]} {
    stop "SS Liberty unreadable: $message"
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    stop "the Liberty's time unit is not 1 ps"
}

# Every cell but the physical ones needs an SS view. The timer crashes on the clock pin of a
# macro that has none, and a tree cell without one would read as no transition.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unviewed {}
dict for {name master} $masters {
    if {[$master getType] ni $physical_types && [llength [get_lib_cells -quiet */$name]] == 0} {
        lappend unviewed $name
    }
}
if {[llength $unviewed]} {
    stop "no SS Liberty for [llength $unviewed] cells: [join [lrange [lsort $unviewed] 0 9] {, }]"
}

if {$parasitics eq "extracted"} {
    if {[catch {read_spef $spef_file} message]} {
        stop "SPEF $spef_file unreadable: $message"
    }
} else {
    set_kit_parasitics
    estimate_parasitics -placement
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    stop "constraints $sdc_file unreadable: $message"
}
if {[llength [all_clocks]] == 0} {
    stop "constraints $sdc_file define no clock"
}
set_propagated_clock [all_clocks]

# clock pins
# The kit marks the clock pins of flip-flops, latches and clock gates in its Liberty, and a
# timing view marks a macro's. A macro input that the clock network reaches counts as well, in
# case a view leaves the mark out.
set sinks [dict create]
foreach pin [get_pins -hierarchical -quiet -filter "is_clock==1" *] {
    dict set sinks [get_full_name $pin] $pin
}
foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr macro_masters [[$inst getMaster] getName]
    }
}
set macros {}
foreach master [dict keys $macro_masters] {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master" *] {
        dict set macros [get_full_name $cell] 0
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
            if {[sta::is_clock $pin]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
}
if {[dict size $sinks] == 0} {
    stop "no register, clock gate or macro clock pin in $design"
}

proc instance_of {pin} {
    return [get_full_name [$pin instance]]
}
proc kind_of {pin} {
    global macros
    if {[dict exists $macros [instance_of $pin]]} {
        return macro
    }
    if {[get_property [$pin instance] is_clock_gate]} {
        return "clock gate"
    }
    return register
}
proc cell_of {pin} {
    return [get_property [$pin instance] ref_name]
}

set counts [dict create register 0 "clock gate" 0 macro 0]
set unreadable {}
set slews {}
dict for {name pin} $sinks {
    set kind [kind_of $pin]
    dict incr counts $kind
    if {$kind eq "macro"} {
        dict incr macros [instance_of $pin]
    }
    if {[$pin liberty_port] eq "NULL"} {
        lappend unreadable "$name has no SS Liberty ([cell_of $pin])"
        continue
    }
    set slew [get_property $pin slew_max]
    # An undriven or untimed pin reads as zero.
    if {![string is double -strict $slew] || $slew <= 0.0} {
        lappend unreadable "$name has no transition ($slew)"
        continue
    }
    lappend slews [list $name $slew]
}
puts [format "note clock pins %d: %d register, %d clock gate, %d macro on %d macros" [dict size $sinks] \
    [dict get $counts register] [dict get $counts "clock gate"] [dict get $counts macro] [dict size $macros]]

set failures 0
foreach line $unreadable {
    puts "FAIL $line"
    incr failures
}
dict for {name count} $macros {
    if {$count == 0} {
        puts "FAIL macro $name has no clock pin"
        incr failures
    }
}

# Every clock net that reaches a judged pin must carry parasitics, or its transition would be
# that of a bare pin load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set sections 0
set bare {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        incr sections
        continue
    }
    if {$line eq "" || $sections == 0} continue
    set driver [sta::find_pin $line]
    if {$driver eq "NULL"} {
        lappend bare $line
        continue
    }
    set others [$driver connected_pin_iterator]
    while {[$others has_next]} {
        if {[dict exists $sinks [get_full_name [$others next]]]} {
            lappend bare $line
            break
        }
    }
    $others finish
}
if {$sections != 2} {
    puts "FAIL report_parasitic_annotation gave nothing readable: [string range [string trim $text] 0 200]"
    incr failures
} elseif {[llength $bare]} {
    puts "FAIL [llength $bare] drivers of clock pins without parasitics, first [lindex $bare 0]"
    incr failures
}

# worst ten
proc driver_of {pin} {
    set others [$pin connected_pin_iterator]
    set found ""
    while {[$others has_next]} {
        set other [$others next]
        if {[$other is_driver]} {
            set found [get_full_name $other]
            if {![$other is_top_level_port]} {
                append found " ([cell_of $other])"
            }
            break
        }
    }
    $others finish
    return $found
}
set slews [lsort -real -decreasing -index 1 $slews]
set rank 0
foreach entry [lrange $slews 0 9] {
    lassign $entry name slew
    set pin [dict get $sinks $name]
    puts [format "worst %2d %6.1f ps  %s (%s, %s) driven by %s" [incr rank] $slew $name [kind_of $pin] \
        [cell_of $pin] [driver_of $pin]]
}

set over 0
foreach entry $slews {
    if {[lindex $entry 1] > $limit} {
        incr over
    }
}
if {[llength $slews] == 0} {
    verdict FAIL "no clock pin has a readable transition" 2
}
lassign [lindex $slews 0] worst_name worst
set summary [format "%d clock pins, worst %.1f ps at %s driven by %s, limit %.1f ps at SS" [llength $slews] $worst \
    $worst_name [driver_of [dict get $sinks $worst_name]] $limit]
if {$over} {
    puts [format "FAIL %d clock pins over %.1f ps, %s" $over $limit $summary]
} elseif {$failures == 0} {
    puts "pass $summary"
}
if {$failures} {
    verdict FAIL "$failures failures, so the transitions are not judged ($summary)" 2
}
if {$over} {
    verdict FAIL [format "%d clock pins over %.1f ps" $over $limit] 1
}
verdict pass $summary 0
