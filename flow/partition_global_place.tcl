set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/partition_settings.tcl
source $flow_dir/scan.tcl
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir/ci

read_db $result_dir/3_pdn.odb
read_corner_libraries SS
read_sdc $::env(SDC_FILE)
set_kit_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set block [ord::get_db_block]

# scan flops in place of plain ones, before placement sizes the core
replace_with_scan_flops $block

# Global placement is timing-driven in the flow. The CI run, which checks constraints, taps,
# macros and supplies, places without the timing loop to save ten minutes.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set timing_driven [expr {[info exists ::env(TIMING_DRIVEN)] ? $::env(TIMING_DRIVEN) : 1}]
if {$timing_driven} {
    global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1
} else {
    global_placement -density 0.70 -pad_left 1 -pad_right 1
}

# chains stitched in placement order
stitch_scan_chains $block core_clk $core_scan_chains
stitch_scan_chains $block serdes_clk $serdes_scan_chains
global_connect

write_db [expr {$timing_driven ? "$result_dir/4_1_global.odb" : "$result_dir/ci/4_1_global.odb"}]
