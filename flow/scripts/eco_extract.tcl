# ============================================================================
# eco_extract.tcl
# Extraction of the ECO's database in a process of its own
# ============================================================================
# Run by read_extraction in eco_repair.tcl on a copy of the ECO's database
# (ECO_EXTRACT_ODB), writing ECO_EXTRACT_SPEF. extract_parasitics removes
# the detailed router's patches from the wires that it reads, so the ECO's
# own database never goes through it.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
