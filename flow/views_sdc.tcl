foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# port delays resolve against the built tree's mean arrival, at this corner and with these parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc $::env(VIEWS_OUT)

puts "views sdc $::env(VIEWS_MODE) DONE"
