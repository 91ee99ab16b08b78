set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL)_settings.tcl
source $flow_dir/repair.tcl
source $flow_dir/timing_report.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $result_dir/4_2_place.odb

# clock tree buffers and sink clusters
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 16
set cts_cluster_diameter 20
set cts_extra_args {}
set cts_repair_args {-repair_clock_nets}

# A level may split its clocks before the tree is built and balance them after it.
set clock_hooks $flow_dir/$::env(LEVEL)_clock.tcl
if {[file exists $clock_hooks]} {
    source $clock_hooks
}

read_repair_corners
read_sdc $::env(SDC_FILE)
free_test_controls
set_kit_parasitics
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
if {[info procs before_clock_tree] ne ""} {
    before_clock_tree
}

# A tree for each clock, in LVT buffers to keep the insertion delay short. In a partition the
# register files' clock pins get a tree of their own, which the builder aligns to the
# registers' by the insertion delay of their view. The top balances its partitions itself.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -dont_use_dummy_load \
    {*}$cts_repair_args {*}$cts_extra_args
set_propagated_clock [all_clocks]

# Port budgets follow the tree: the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_test_controls
set_propagated_clock [all_clocks]
if {[info procs after_clock_tree] ne ""} {
    after_clock_tree
}
estimate_parasitics -placement
write_clock_report $report_dir/5_cts.tree.txt
report_clock_latency > $report_dir/5_cts.latency.txt

# legal placement of the tree's buffers before repair
detailed_placement
estimate_parasitics -placement

# slew, capacitance and fanout with the B0 margin
repair_design -slew_margin $::slew_margin_pct
estimate_parasitics -placement

# setup at SS, then hold at FF with the B0 margin, keeping setup
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer" -max_passes 4
allow_hold_cells
repair_hold

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $result_dir/5_cts.odb
write_def $result_dir/5_cts.def

estimate_parasitics -placement
write_clock_report $report_dir/5_cts.tree_final.txt
write_timing_reports $report_dir/5_cts
