set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL)_settings.tcl
source $flow_dir/repair.tcl
source $flow_dir/timing_report.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# the last ECO's database (FINISH_INPUT)
read_db $result_dir/$::env(FINISH_INPUT).odb

# Filler in every free site, decaps first. Each gap takes fillers of its neighbours' Vt, so
# every Vt in use has its own.
set fillers {}
foreach vt {L R SL} {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${base}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Yosys names an output register after its port, and a net that has a register's name makes
# the extracted parasitics ambiguous (node ser_data[162]:8), so such nets are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} continue
    regexp {^([^\[]*)(.*)$} $name -> base index
    $net rename ${base}_net$index
}

write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog $result_dir/6_final.v
write_verilog -include_pwr_gnd $result_dir/6_final_pg.v

# timing at SS on the extracted layout
read_corner_libraries SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/6_final.spef

# Extraction does not annotate the timer: until run T15 this report timed the final databases
# without their wires (the top's core_clk registers at 501 ps instead of 775 ps at SS). The
# constraints come after the wires: they choose the reference register of the port budgets
# (at_mean_arrival) when they are read, and with SS alone and no wires the top's ingress
# registers of g_column[6] read -36.6 ps against +3.7 ps with the wires (run T23's first ECO).
read_spef $result_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_clock_report $report_dir/6_final.tree.txt
write_timing_reports $report_dir/6_final
