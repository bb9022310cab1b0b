# The clock fix's extraction of the last route's layout (5_8_extract), in a process of its own
# that writes the SPEF only. In the first run of the clock fix the extraction was made in the
# stage's own session and the database written after it; the detailed route of that database
# then stood at 2.76 million violations 13 minutes into its first pass (the last route's had
# 2,843 at the end of it), at 44.9 GB, and was stopped.
read_db $::env(RESULTS_DIR)/5_7_lastroute.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_8_clockfix_extracted.spef
