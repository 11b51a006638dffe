# ============================================================================
# route_eco.tcl
# The ECO as a stage of the flow, after detailed routing
# ============================================================================
# Sourced after detailed routing and its antenna rounds, on the routed
# database in memory: eco_repair.tcl extracts it, repairs slew,
# capacitance, setup and hold on the extracted nets, legalizes the changes
# and routes the design again. The route stage then writes 5_2_route.odb,
# and fill cells, the final report and the GDS follow as before.
source $::env(FLOW_SCRIPTS)/eco_repair.tcl
