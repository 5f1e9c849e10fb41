# ============================================================================
# extract.tcl    Parasitics of a routed database, to SPEF
# ============================================================================

# extract_parasitics takes the router's patches out of the database, so the
# wires are extracted in a session that writes no database.
source flow/setup.tcl
read_db $::env(DB)
read_slow_corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
