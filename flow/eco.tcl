set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL)_settings.tcl
source $flow_dir/repair.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# Routed-database ECO for what the first sign-off run found in the flow: synthesis leaves one
# tie cell of each kind driving every constant pin of the block (up to 512 pins across the
# partition, 6 ns of transition), and some input ports reach logic with no buffer.
read_db $result_dir/5_2_route.odb
read_corner_libraries SS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_test_controls
set_propagated_clock [all_clocks]
set_kit_parasitics
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# each net's pins and where their cells stand, to find the nets that the edits touch
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures $block]

global_route -start_incremental

# a tie cell next to each constant pin
foreach tie [get_lib_cells -quiet {TIEHIx1_ASAP7_75t_* TIELOx1_ASAP7_75t_*}] {
    set tie_name [get_name $tie]
    if {![llength [get_cells -quiet -filter "ref_name == $tie_name" *]]} continue
    set port [expr {[string match TIEHI* $tie_name] ? "H" : "L"}]
    repair_tie_fanout -separation 0.5 [get_full_name $tie]/$port
}

# A buffer at each input port. test_mode is freed for it, since buffering skips inputs held by
# case analysis.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R

detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved are removed and routed again.
set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt
global_connect

detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -drc_report_iter_step 5 -or_seed 1 -verbose 1
check_antennas -report_file $report_dir/5_3_antennas.rpt

write_db $result_dir/5_3_eco.odb
