# The shift bound of the partitions' reset paths, for the top's stages that change cells on them.
#
# In shift, each reset port reaches the partitions' reset registers through the top's reset net
# and the partition's synchronizer bypass, bounded by one core period from the port. The
# partitions' timing views carry no arc for that path, so the top's stages would see it end at
# the partition's pin with nothing to meet. flow/partition_reset_path.tcl writes the partition's
# own part of the path (RESET_PATHS); the top's part, up to the partition's pin, gets what is
# left, less a margin for the difference between the partition timed alone and in the flat top
# (7.5 ps on run P21's core_rst_n: 149.5 ps alone, 157.0 ps flat in run T26).
#
# The budget is an arrival time at each partition pin, counted from the port's input delay in the
# mode at hand: in shift the ports carry 100 ps of input delay and in the functional mode none,
# so a functional session holds the top's cells and wires to the same delay as a shift session.
# It is not a max delay constraint: the pin is an endpoint of the view's functional check, whose
# setup time (-266 ps at SS) a max delay to the pin would add to the bound.
set ::reset_bound_ps 888.889
set ::reset_margin_ps 20.0
set ::reset_shift_input_ps 100.0
set ::reset_ports {core_rst_n serdes_rst_n}

proc read_reset_paths {} {
    if {![info exists ::env(RESET_PATHS)] || $::env(RESET_PATHS) eq ""} {
        error "reset budget: RESET_PATHS is not set"
    }
    set paths {}
    set file [open $::env(RESET_PATHS)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+) ([0-9.]+)$} $line -> port delay]} {
            error "reset budget: unparsed line in $::env(RESET_PATHS): $line"
        }
        dict set paths $port $delay
    }
    close $file
    foreach port $::reset_ports {
        if {![dict exists $paths $port]} {
            error "reset budget: no path for $port in $::env(RESET_PATHS)"
        }
    }
    return $paths
}

# the budget of each reset port's partition pins, for ports with the given max input delay
proc reset_budgets {input_delay} {
    set budgets {}
    dict for {port delay} [read_reset_paths] {
        dict set budgets $port [expr {$::reset_bound_ps - $delay - $::reset_margin_ps - $::reset_shift_input_ps + $input_delay}]
    }
    return $budgets
}

# latest arrival at a pin, in ps, over rise and fall and every corner loaded
proc reset_pin_arrival {pin} {
    set worst -1e6
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            set worst [expr {max($worst, $value)}]
        }
    }
    if {$worst == -1e6} {
        error "reset budget: no arrival at [get_full_name $pin]"
    }
    return $worst
}

# {pin port arrival budget margin} for every partition reset pin, least margin first
proc reset_budget_pins {input_delay} {
    set rows {}
    dict for {port budget} [reset_budgets $input_delay] {
        set pins [get_pins -quiet u_part*/$port]
        if {[llength $pins] == 0} {
            error "reset budget: no partition pin $port"
        }
        foreach pin $pins {
            set arrival [reset_pin_arrival $pin]
            lappend rows [list $pin $port $arrival $budget [expr {$budget - $arrival}]]
        }
    }
    return [lsort -real -index 4 $rows]
}

# least margin of the budgets, in ps (negative where a pin arrives after its budget)
proc reset_budget_slack {input_delay} {
    set worst 1e6
    foreach row [reset_budget_pins $input_delay] {
        set worst [expr {min($worst, [lindex $row 4])}]
    }
    return $worst
}

proc report_reset_budgets {input_delay} {
    lassign [lindex [reset_budget_pins $input_delay] 0] pin port arrival budget margin
    puts [format "reset budget: worst %s at %.1f ps against %.1f ps (%.1f ps of input delay), margin %.1f ps" \
        [get_full_name $pin] $arrival $budget $input_delay $margin]
    return $margin
}
