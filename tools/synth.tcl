set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir $out_dir/reports

set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT first, macro last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# flops must map to DFFHQN, whose SDFH twins the scan swap uses
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay one to one with the RTL for the sign-off rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

set_reset_inputs {rst_n hresetn}

# the part's build settings as defines and include folders, none for the base layers as released
set options {}
foreach define $::env(SYNTH_DEFINES) {
  lappend options -define $define
}
foreach folder $::env(SYNTH_INCLUDES) {
  lappend options -include $folder
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)
link_design $top

# keep every instantiated clock gate, even one whose enable synthesis finds constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SLVT may take at most 28% of the cells, so its leaky twins are priced above the default
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/checks.txt
report_self_check > $out_dir/reports/self_check.txt
