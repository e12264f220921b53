read_db $::env(ACQ_HANDOFF_DB)

# ASAP7 has one set of extraction rules, so this extraction serves SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ACQ_HANDOFF_SPEF)
puts "SPEF DONE [[ord::get_db_block] getName]"
