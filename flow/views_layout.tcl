read_db $::env(RESULTS_DIR)/$::env(VIEW_DB)
set views $::env(VIEWS_DIR)

# parasitics by the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/dtp.spef

write_verilog $views/dtp.v
write_abstract_lef -bloat_occupied_layers $views/dtp.lef
