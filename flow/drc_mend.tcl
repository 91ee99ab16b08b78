# Mending what the detailed router leaves: the violations in its report are read back, the
# movable cells on their nets that stand at a violation are moved two micrometres away from it,
# and the wires of those nets, of the nets over the moved cells and of the nets with a wire at
# the violation are routed again, incrementally, with every other wire kept.
#
# The top's first ECO of run T18 routed every net again and held one M3 spacing violation from
# its 43rd iteration on (net24968 against the VDD via stack's pad at 89.19, 174.40 um, in column
# 0's north strip beside the trunk tap, with 11 hold cells within 1.5 um), through passes of
# about 18 minutes each. A pin whose only access lies beside the pad is not mended by ripping up
# wires; moving its cell is.

# The router's report: one record per violation, a "violation type:" line, a "srcs:" line and a
# "bbox = (x0, y0) - (x1, y1) on Layer L" line, in micrometres. Any other line stops the stage,
# since a violation that is not read cannot be mended.
proc read_drc_report {file} {
    if {![file exists $file]} {
        error "drc mend: the router wrote no report $file"
    }
    set fh [open $file]
    set text [read $fh]
    close $fh
    set violations {}
    set current {}
    set number 0
    foreach line [split $text "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            if {$current ne ""} {
                error "drc mend: $file line $number: violation without a bbox before it"
            }
            set current [dict create type $type nets {} srcs {}]
        } elseif {[regexp {^srcs:\s*(.*)$} $line -> srcs]} {
            if {$current eq ""} {
                error "drc mend: $file line $number: srcs outside a violation"
            }
            foreach src [regexp -all -inline {\S+} $srcs] {
                dict lappend current srcs $src
                if {[regexp {^net:(.+)$} $src -> name]} {
                    dict lappend current nets $name
                }
            }
        } elseif {[regexp {^bbox\s*=\s*\(\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\)\s*-\s*\(\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\)\s*on Layer\s+(\S+)$} \
                $line -> x0 y0 x1 y1 layer]} {
            if {$current eq ""} {
                error "drc mend: $file line $number: bbox outside a violation"
            }
            dict set current box [list $x0 $y0 $x1 $y1]
            dict set current layer $layer
            lappend violations $current
            set current {}
        } elseif {[regexp {^(congestion information|comment):} $line]} {
            continue
        } else {
            error "drc mend: $file line $number not understood: $line"
        }
    }
    if {$current ne ""} {
        error "drc mend: $file ends inside a violation"
    }
    return $violations
}

# One mending round on the routed database in memory. global_route -start_incremental must have
# been called before. Returns the number of nets whose wires were removed.
proc mend_violations {violations reach_um move_um} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set move [ord::microns_to_dbu $move_um]
    set boxes {}
    set nets {}
    set moved {}
    foreach violation $violations {
        lassign [dict get $violation box] x0 y0 x1 y1
        set bx0 [ord::microns_to_dbu $x0]
        set by0 [ord::microns_to_dbu $y0]
        set bx1 [ord::microns_to_dbu $x1]
        set by1 [ord::microns_to_dbu $y1]
        lappend boxes [list [expr {$bx0 - $reach}] [expr {$by0 - $reach}] [expr {$bx1 + $reach}] [expr {$by1 + $reach}]]
        set cx [expr {($bx0 + $bx1) / 2}]
        foreach name [dict get $violation nets] {
            # the report escapes a name's brackets, which the database may hold plain
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL"} {
                puts "drc mend: net $name of the report not found"
                continue
            }
            if {[$net isSpecial]} continue
            lappend nets $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
                if {$inst in $moved} continue
                set ibox [$inst getBBox]
                if {[$ibox xMax] < $bx0 - $reach || [$ibox xMin] > $bx1 + $reach ||
                    [$ibox yMax] < $by0 - $reach || [$ibox yMin] > $by1 + $reach} continue
                lassign [$inst getLocation] ix iy
                set icx [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
                set step [expr {$icx < $cx ? -$move : $move}]
                puts "drc mend: [$inst getName] ([[$inst getMaster] getName]) on [$net getName] moved [ord::dbu_to_microns $step] um from [ord::dbu_to_microns $ix], [ord::dbu_to_microns $iy]"
                $inst setLocation [expr {$ix + $step}] $iy
                lappend moved $inst
            }
        }
    }
    if {[llength $moved] > 0} {
        # only the moved cells are legalized; every other cell keeps its place
        set locked {}
        foreach inst [$block getInsts] {
            if {$inst in $moved} continue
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
        foreach inst $moved {
            set ibox [$inst getBBox]
            lappend boxes [list [expr {[$ibox xMin] - $margin}] [expr {[$ibox yMin] - $margin}] \
                [expr {[$ibox xMax] + $margin}] [expr {[$ibox yMax] + $margin}]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
        }
    }
    # every metal: the wires at the violation, and those over the moved cells
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
    }
    set nets [lsort -unique [concat $nets [nets_with_shapes_in $boxes $layers]]]
    set removed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    # wires with a non-default rule, read back, are judged at the rule's spacing against the cell
    # rails (flow/eco.tcl): they are routed again with the rest
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "drc mend: [llength $violations] violations, [llength $moved] cells moved, $removed nets to route again"
    return $removed
}

# Detailed routing with the router's iterations capped at end_iter, then up to `rounds` mending
# rounds while violations remain. Each round's report is kept beside the first, and the routed
# database before the first round is written to `checkpoint`, so that a failed round can be
# taken up again from it.
proc route_and_mend {report end_iter rounds incremental_args checkpoint} {
    set route_args [list -output_drc $report -drc_report_iter_step 1 -or_seed 1 -verbose 1]
    if {$end_iter > 0} {
        lappend route_args -droute_end_iter $end_iter
    }
    detailed_route {*}$route_args
    set violations [read_drc_report $report]
    puts "drc mend: [llength $violations] violations after detailed routing"
    if {[llength $violations] > 0 && $rounds > 0} {
        write_db $checkpoint
    }
    for {set round 1} {$round <= $rounds && [llength $violations] > 0} {incr round} {
        file copy -force $report [file rootname $report]_before_mend$round.rpt
        global_route -start_incremental
        mend_violations $violations 1.5 2.0
        global_route -end_incremental {*}$incremental_args \
            -congestion_report_file [file rootname $report]_mend${round}_congestion.rpt
        global_connect
        detailed_route {*}$route_args
        set violations [read_drc_report $report]
        puts "drc mend: [llength $violations] violations after mending round $round"
    }
    return [llength $violations]
}
