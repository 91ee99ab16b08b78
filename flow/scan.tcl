# The first stage of a data synchronizer stays a plain flop, and the reset synchronizer
# stages have an asynchronous clear that no scan flop offers.
set scan_excluded_pattern {(^|\.)stage1(\\?\[[0-9]+\\?\])?$}
set scan_column_width 6.0

proc is_scan_excluded {inst} {
    global scan_excluded_pattern
    return [regexp $scan_excluded_pattern [$inst getName]]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [output_iterm $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# DFFHQN and SDFH have the same function at QN with the scan enable low, so the swap keeps the
# instance name, every net and the placement fence. The scan input stays open until the
# chains are stitched.
proc replace_with_scan_flops {block} {
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([LR])$} $master_name -> drive vt]} continue
        if {[is_scan_excluded $inst]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops replaced by scan flops"
}

# Chains follow the placement in columns, down one column and up the next, and split the
# clock's flops evenly. SDFH has only QN, so the shifted data is inverted at every flop.
proc stitch_scan_chains {block clock chains} {
    global scan_column_width
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_source [$inst findITerm CLK]] ne $clock} continue
        lassign [$inst getLocation] x y
        set column [expr {int([ord::dbu_to_microns $x] / $scan_column_width)}]
        set order [expr {$column % 2 ? $y : -$y}]
        lappend flops [list $column $order $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
    set chain_count [llength $chains]
    set total [llength $flops]
    set first 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $chains $index]
        set last [expr {($index + 1) * $total / $chain_count - 1}]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst [lrange $flops $first $last] {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
        if {[llength [$previous getBTerms]]} {
            # a chain that ends on a flop driving a port gets a buffer of its own
            set net [odb::dbNet_create $block "scan_out_chain$chain"]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer$chain"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            set previous $net
        }
        $scan_out connect $previous
        puts "scan: chain $chain on $clock holds [expr {$last - $first + 1}] flops"
        set first [expr {$last + 1}]
    }
}
