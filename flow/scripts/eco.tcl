# ============================================================================
# eco.tcl
# The ECO on a routed database of its own (make eco)
# ============================================================================
# The flow runs the same repair in its route stage (route_eco.tcl); this
# script applies it once more to a routed 6_final.odb and writes the result
# as 6_1_fill.odb of the ECO variant.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(FLOW_SCRIPTS)/route_setup.tcl
source $::env(FLOW_SCRIPTS)/eco_repair.tcl

# ----------------------------------------------------------------------------
# Fill cells and result
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

read_extraction output
report_eco output
step_done "output extraction"
