# ============================================================================
# extract.tcl  Extracted parasitics of one stage's database, in a session of
#              its own
# ============================================================================

# Extraction drops the router's patches from the database in memory (22,471
# M2 minimum-area misses in run 04 when such a database was written), so a
# stage that goes on to change and write the database takes its parasitics
# from this separate session instead of extracting them itself.

source flow/backend_setup.tcl
set stage $::env(EXTRACT_STAGE)
read_stage $stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/$stage.spef
puts "extract: $flow_out/$stage.spef written"
