# Shift-mode exception for flat timing only (scripts/flat_timing.tcl reads this file after
# dispur_pcs.b0.shift.sdc). With the partitions as timing views the path below does not exist,
# and sign-off's exception check fails an exception that matches no path, so it is kept out of
# the constraints that the flow and sign-off read.
#
# The tester holds both resets released from before the first shift edge to after the last, since
# a reset would clear the chains, so the credit outputs never see a reset edge near a shift edge.
# Their hold check from the reset ports, which no timing reference of the two ports could meet
# (the input counts from the clock port, the output from the registers' mean arrival 780 ps
# later), is therefore void.
set_false_path -hold -from [get_ports core_rst_n] -to [get_ports ing_credit*]
