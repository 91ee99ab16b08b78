set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL)_settings.tcl
source $flow_dir/$::env(LEVEL)_routing.tcl
source $flow_dir/wire_search.tcl
source $flow_dir/drc_mend.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# One mending round on a routed stage's database, in a session of its own: the violations that
# the stage's router left (its final report, MEND_REPORT) move the cells at them 2 um away, and
# their nets, the nets with a wire within 1.5 um and the nets over the moved cells are routed
# again, incrementally (flow/drc_mend.tcl). A database without violations passes on unchanged.
# The stage fails if any violation is left, since the next stage would carry it to sign-off.
#
# The hold cell stage's router held one M3 spacing violation, a wire against the VDD via stack's
# pad in column 0's north strip beside the trunk tap (89.19, 171.74 um), from its 18th iteration
# past its 42nd (trial H2, run record T28 and T29), as the top's first ECO of run T18 did at
# (89.19, 174.40 um).
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set report $::env(MEND_REPORT)
puts "route mend: $eco_input to $eco_output, violations from $report"

read_db $result_dir/$eco_input.odb
set violations [read_drc_report $report]
puts "route mend: [llength $violations] violations left by the router"
if {[llength $violations] == 0} {
    write_db $result_dir/$eco_output.odb
    exit
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# A stage that changed cells (MEND_REVERT, its list of name, old master and new master) first
# gives the cells that it changed within revert_um of a violation their old masters back, which
# restores the layout that routed clean before it, and routes their nets and the nets over them
# again. Moving cells away from the violation instead crowded column 0's tap: the hold cell
# stage's two violations became 8 after 17 iterations of the mending round (trial H3).
set revert_um 3.0
set reverted {}
if {[info exists ::env(MEND_REVERT)] && $::env(MEND_REVERT) ne ""} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $revert_um]
    set file [open $::env(MEND_REVERT)]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    foreach line $lines {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> name old new]} {
            error "route mend: unparsed line in $::env(MEND_REVERT): $line"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "route mend: no instance $name"
        }
        if {[[$inst getMaster] getName] ne $new} continue
        set box [$inst getBBox]
        foreach violation $violations {
            lassign [dict get $violation box] x0 y0 x1 y1
            if {[$box xMax] < [ord::microns_to_dbu $x0] - $reach || [$box xMin] > [ord::microns_to_dbu $x1] + $reach
                    || [$box yMax] < [ord::microns_to_dbu $y0] - $reach || [$box yMin] > [ord::microns_to_dbu $y1] + $reach} continue
            $inst swapMaster [[ord::get_db] findMaster $old]
            lappend reverted $inst
            puts "route mend: $name back to $old"
            break
        }
    }
}
if {[llength $reverted] > 0} {
    set margin [ord::microns_to_dbu 0.2]
    set boxes {}
    set touched [dict create]
    foreach inst $reverted {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach violation $violations {
        lassign [dict get $violation box] x0 y0 x1 y1
        lappend boxes [list [ord::microns_to_dbu [expr {$x0 - 1.5}]] [ord::microns_to_dbu [expr {$y0 - 1.5}]] \
            [ord::microns_to_dbu [expr {$x1 + 1.5}]] [ord::microns_to_dbu [expr {$y1 + 1.5}]]]
    }
    foreach net [nets_with_shapes_in $boxes {M1 M2 M3}] {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route mend: [llength $reverted] cells back to their old masters, [dict size $touched] nets to route again"
} else {
    mend_violations $violations 1.5 2.0
}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $report_dir/${eco_output}_congestion.rpt
global_connect
set mend_report $report_dir/${eco_output}_drc.rpt
detailed_route -output_drc $mend_report -drc_report_iter_step 1 -or_seed 1 -verbose 1 -droute_end_iter 20
set left [read_drc_report $mend_report]
puts "route mend: [llength $left] violations after the mending round"
if {[llength $left] > 0} {
    error "route mend: [llength $left] routing violations left ($mend_report)"
}
check_antennas -report_file $report_dir/${eco_output}_antennas.rpt
write_db $result_dir/$eco_output.odb
