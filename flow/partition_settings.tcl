# floorplan
set design pcs_partition
set target_utilization 0.56
set core_margin 1.08

# Outline. Synthesis gives 64,700 cells, 10,020 um2 once every flop is a scan flop, and the
# eight macros take 1,873 um2. Placement adds about 7% to the cells and 100 um2 of taps, so
# a core of 24,150 um2 is 52.6% used after placement and 55.9% once the clock tree and
# repair have added their 15%. The height is the one that keeps the die at 7:1 with eight
# partitions in a row (1,223.9 x 174.7 um). The width is a multiple of 0.432 um, the
# common pitch of the site and the M3 and M5 tracks, and the height a multiple of the row.
set outline_width 149.040
set outline_height 166.590
set slice_count 4
set macro_master fakeregfile_64x64
set macro_slice_pattern {g_slice\\?\[([0-9]+)\\?\]}
set macro_bank_pattern {\[([01])\\?\]\.u_ram\.u_macro$}
set macro_pin_edge_halo 3.0
set macro_halo 1.0
set macro_gap 2.0
set tap_distance 25

# Area that the cells grow by in placement, and by the end of the flow, from repair and the
# clock tree. Scan swaps are counted exactly from the netlist.
set growth_in_placement 1.07
set growth_after_placement 1.15

# pins
set north_pins {ing_* cfg_* sts_* core_clk core_rst_n scan_* test_mode}
set south_pins {ser_data* serdes_clk serdes_rst_n}
set data_pin_layer M5
set middle_pin_layer M3

# scan
set scan_chain_limit 3000
set core_scan_chains {0 1 2 3 4}
set serdes_scan_chains {5}

# routing
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6
