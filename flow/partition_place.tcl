set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/partition_settings.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $result_dir/4_1_global.odb
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_corner_libraries SS
read_sdc $::env(SDC_FILE)
set_kit_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# slew, capacitance and fanout repair
estimate_parasitics -placement
repair_design

# setup repair
# The residue read arbitration is logic depth that sizing alone does not close. Swapping its
# cells to SLVT does, at about 1% of the cells against the 25% the specification allows.
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer" -max_passes 4

# legal placement, with the repair buffers on the supply nets
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $result_dir/4_2_place.odb
write_def $result_dir/4_2_place.def

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
source $flow_dir/timing_report.tcl
write_timing_reports $report_dir/4_2_place
