# ============================================================================
# cts_repair.tcl
# Timing repair on the built clock tree
# ============================================================================

# The SDC is read again with the tree built, so that port budgets follow the
# propagated clock; the flow no longer holds its path in SDC_FILE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Wire capacitance per layer and corner fitted to sign-off's extraction
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
estimate_parasitics -placement

# Long clock wires
# In run R14, 42 register clock pins hung on wires of up to 770 um from
# their tree buffer, with slews up to 297 ps at the typical corner against
# sign-off's 150 ps. Such wires get a buffer ahead of the balancing. In run
# R15 the buffers that repair_clock_nets chose (sg13g2_buf_2 to buf_8)
# still left the seven worst pins at up to 307 ps at the typical corner
# (0.53 ns at the slow one), all behind them, on the clock recovery's
# per-stream gates; each is given a sg13g2_buf_8. The tree's own
# sg13g2_buf_16 (run R21) crowded the macro channels, where these buffers
# stand, so that global routing no longer converged (1,444 congested cells
# after ten rounds); with sg13g2_buf_8 on the same tree, 35 (a trial in
# OpenROAD). The bound stays at 250 um: at 200 um (run R19) the repair put
# 490 buffers on 188 nets.
set block [ord::get_db_block]
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
repair_clock_nets -max_wire_length 250
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst swapMaster $strong
        incr upsized
    }
}
utl::info FLW 975 "$upsized clock wire buffers given sg13g2_buf_8"
detailed_placement
estimate_parasitics -placement

# Balance
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
estimate_parasitics -placement

# The packet capture flops, at pkt_clk's mean arrival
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
