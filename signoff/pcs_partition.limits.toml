# pcs_partition: one of eight placements of the Dispur-PCS partition, A0 targets
kind = "block"
kit = "asap7"
cells = 56000                    # twice the planned 28,000

[limits]
ir_drop_pct = 1.0                # of the 3% per rail, the partition's own share

[timing]
max_slew_ns = 0.110              # signal nets at A0; clock nets 60 ps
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
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz

[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.005, 0.027]  # hold, setup

[[timing.clock]]
name = ["serdes_clk"]
uncertainty_ns = [0.005, 0.037]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.2

[[goal]]
figure = "bench_blocks_per_cycle"
min = 2.77                       # line rate is 2.778 blocks per core cycle

[[goal]]
figure = "bench_peak_blocks_per_cycle"
min = 4

[[goal]]
figure = "die_area_um2"
max = 25000                      # outline of the synthesized cells and macros at 56%, fixed at RTL freeze
