# ============================================================================
# eco.tcl
# Routed ECO of the finish stage
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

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
