# Parasitics of a routed database with the kit's extraction rules, written as SPEF

source $::env(TECH_DIR)/technology.tcl
set_thread_count 1

read_db $::env(DATABASE)
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $::env(SPEF)
