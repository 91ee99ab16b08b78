# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# serdes word clock
create_clock -name serdes_clk -period 10000 [get_ports serdes_clk]
set_clock_uncertainty -setup 37 [get_clocks serdes_clk]
set_clock_uncertainty -hold 10 [get_clocks serdes_clk]

# AHB clock
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 60 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 10 [get_clocks ahb_hclk]

# scan shift runs with the scan enable high
set_case_analysis 1 [get_ports scan_en]
# the tester drives the synchronized resets directly while test_mode is high
set_case_analysis 1 [get_ports test_mode]
# The last station has no east neighbour, so its east clock gate's enable is tied low and the
# timer takes the gate's output as constant, whatever its test enable. With scan_en high the
# gate passes the clock, so the enable is held at 1 here and the 32 east registers are timed.
set_case_analysis 1 [get_pins {g_column[7].u_station.u_east_gate.u_cell/ENA}]

# electrical limits after the revised aging and correlation guidance of B0
set_max_transition 85 [current_design]
set_max_transition -clock_path 60 [all_clocks]
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set serdes_outside [at_mean_arrival serdes_clk]
set ahb_outside [at_mean_arrival ahb_hclk]

# ingress slots
set ingress_inputs [get_ports {ing_valid* ing_port* ing_data*}]
set_input_delay {*}$core_outside -max 3000 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs

# credits
set_output_delay {*}$core_outside -max 3000 [get_ports ing_credit*]
set_output_delay {*}$core_outside -min 0 [get_ports ing_credit*]

# serdes words
set_output_delay {*}$serdes_outside -max 3000 [get_ports ser_data*]
set_output_delay {*}$serdes_outside -min 0 [get_ports ser_data*]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$ahb_outside -max 3000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 3000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# scan chains
# chain 6p+5 of partition p on the serdes clock, chain 51 on the AHB clock
foreach clock {core serdes ahb} {
    set ${clock}_scan_in {}
    set ${clock}_scan_out {}
}
for {set chain 0} {$chain < 52} {incr chain} {
    if {$chain == 51} {
        set clock ahb
    } elseif {$chain < 48 && $chain % 6 == 5} {
        set clock serdes
    } else {
        set clock core
    }
    lappend ${clock}_scan_in "scan_in\[$chain\]"
    lappend ${clock}_scan_out "scan_out\[$chain\]"
}
foreach clock {core serdes ahb} {
    set outside [set ${clock}_outside]
    set_input_delay {*}$outside -max 3000 [get_ports [set ${clock}_scan_in]]
    set_input_delay {*}$outside -min 0 [get_ports [set ${clock}_scan_in]]
    set_output_delay {*}$outside -max 3000 [get_ports [set ${clock}_scan_out]]
    set_output_delay {*}$outside -min 0 [get_ports [set ${clock}_scan_out]]
}

# asynchronous resets, timed from the clock ports as in the functional mode
set_input_delay -clock core_clk -max 100 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock serdes_clk -max 100 [get_ports serdes_rst_n]
set_input_delay -clock serdes_clk -min 0 [get_ports serdes_rst_n]
# The resets stay asynchronous in shift. With test_mode high they reach the reset registers
# through the synchronizer bypass, so the same bound holds there and no hold check applies.
# The bypass also joins them to the credit outputs through the gate that holds the credits in
# reset; that path is timed from the input delay to the tester's output delay.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {core_rst_n serdes_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {core_rst_n serdes_rst_n}] -to [all_registers]
# The hold check from core_rst_n to the credit outputs, through each partition's reset bypass,
# exists only in flat timing, since the partition's timing view carries no arc from its reset
# input to its credit outputs: its exception is in dispur_pcs.b0.shift.flat.sdc, which the
# flat check reads after this file.

# clock domain crossings
# The crossings keep their functional bound of one core period, and their hold check against
# an unrelated clock is void.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
