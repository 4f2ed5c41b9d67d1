set corner $::env(VIEWS_CORNER)

# only this corner's libraries are read, because with several corners loaded every view
# gets the slow corner's clock-to-output
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(VIEWS_CELL)_$corner -cell_name $::env(VIEWS_CELL) $::env(VIEWS_LIB)
puts "views timing $corner DONE"
