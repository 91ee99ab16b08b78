# dispur_pcs: top level of one SerDes edge, eight pcs_partition placements, B0 targets (revised aging and correlation guidance)
kind = "block"
kit = "asap7"
cells = 28000                    # twice the planned 14,000 of its own

[limits]
ir_drop_pct = 2.0                # of the 3% per rail, the top's share

[timing]
max_slew_ns = 0.085              # signal nets at B0; clock nets 60 ps
max_delay_ns = 0.8889            # no crossing bound beyond one core period

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.88889              # 1.125 GHz

[[timing.clock]]
name = ["serdes_clk"]
modes = ["func"]
period_ns = 1.24122              # 805.664 MHz

[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
period_ns = 2.0                  # 500 MHz

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz

[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.010, 0.027]  # hold at B0, setup as A0

[[timing.clock]]
name = ["serdes_clk"]
uncertainty_ns = [0.010, 0.037]

[[timing.clock]]
name = ["ahb_hclk"]
uncertainty_ns = [0.010, 0.060]

[[timing.port]]
name = ["ing_valid*", "ing_port*", "ing_data*"]
modes = ["func"]
input_ns = [0.0, 0.400]          # encoder cluster, north

[[timing.port]]
name = ["ing_credit*"]
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["ser_data*"]
modes = ["func"]
output_ns = [0.0, 0.435]         # SerDes, south die edge

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]            # AHB-Lite fabric, west end
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]            # tester, 100 MHz
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_blocks_per_cycle"
min = 2.77                       # line rate is 2.778 blocks per core cycle

[[goal]]
figure = "bench_peak_blocks_per_cycle"
min = 4

[[goal]]
figure = "die_area_um2"
max = 221000                     # eight partition outlines in one row, 2 um channels and the strips, fixed at RTL freeze
