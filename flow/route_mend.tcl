set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/$::env(LEVEL)_settings.tcl
source $flow_dir/$::env(LEVEL)_routing.tcl
source $flow_dir/wire_search.tcl
source $flow_dir/drc_mend.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# One mending round on a routed stage's database, in a session of its own: the violations that
# the stage's router left (its final report, MEND_REPORT) move the cells at them 2 um away, and
# their nets, the nets with a wire within 1.5 um and the nets over the moved cells are routed
# again, incrementally (flow/drc_mend.tcl). A database without violations passes on unchanged.
# The stage fails if any violation is left, since the next stage would carry it to sign-off.
#
# The hold cell stage's router held one M3 spacing violation, a wire against the VDD via stack's
# pad in column 0's north strip beside the trunk tap (89.19, 171.74 um), from its 30th iteration
# to its last (run T28), as the top's first ECO of run T18 did at (89.19, 174.40 um).
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set report $::env(MEND_REPORT)
puts "route mend: $eco_input to $eco_output, violations from $report"

read_db $result_dir/$eco_input.odb
set violations [read_drc_report $report]
puts "route mend: [llength $violations] violations left by the router"
if {[llength $violations] == 0} {
    write_db $result_dir/$eco_output.odb
    exit
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
mend_violations $violations 1.5 2.0
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $report_dir/${eco_output}_congestion.rpt
global_connect
set mend_report $report_dir/${eco_output}_drc.rpt
detailed_route -output_drc $mend_report -drc_report_iter_step 1 -or_seed 1 -verbose 1
set left [read_drc_report $mend_report]
puts "route mend: [llength $left] violations after the mending round"
if {[llength $left] > 0} {
    error "route mend: [llength $left] routing violations left ($mend_report)"
}
check_antennas -report_file $report_dir/${eco_output}_antennas.rpt
write_db $result_dir/$eco_output.odb
