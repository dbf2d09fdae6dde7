# ============================================================================
# route_repair_extract.tcl: routed parasitics, extracted in a session apart
# ============================================================================
# Inputs: ROUTE_REPAIR_EXTRACT_ODB (routed .odb), ROUTE_REPAIR_EXTRACT_SPEF (SPEF written), RCX_RULES
read_db $::env(ROUTE_REPAIR_EXTRACT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_REPAIR_EXTRACT_SPEF)
