read_db $::env(VIEWS_DB)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# the kit's extraction rules hold a single model, so one SPEF serves every timing corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)

puts "views abstract DONE"
