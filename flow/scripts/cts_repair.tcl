# ============================================================================
# cts_repair.tcl
# Timing repair on the built clock tree
# ============================================================================

# The SDC is read again with the tree built, so that port budgets follow the
# propagated clock; the flow no longer holds its path in SDC_FILE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long clock wires
# In run R14, 42 register clock pins hung on wires of up to 770 um from
# their tree buffer, with slews up to 297 ps at the typical corner against
# sign-off's 150 ps. Such wires get a buffer ahead of the balancing.
repair_clock_nets -max_wire_length 250
detailed_placement
estimate_parasitics -placement

# Balance
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
estimate_parasitics -placement

# Packet capture flops at pkt_clk's mean arrival
source $::env(FLOW_SCRIPTS)/pkt_clock_delay.tcl
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# Repair
# Setup is repaired with the flow's margin, hold with none on setup: with a
# setup margin of 0.3 ns hold repair stopped at -2.19 ns and left 2,500
# endpoints (run R15's first tree).
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold -setup_margin 0.0
global_connect

# Legalize
detailed_placement

check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
