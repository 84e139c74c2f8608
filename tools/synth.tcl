# Synthesis of Dolomite-ACQ

set top $::env(TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

# read slow-corner cells, then the macros
set_thread_count $::env(THREADS)
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# give wires the kit's layers in place of a wire load model
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# read the design at the chosen butterfly width
read_rtl -top $top -parameter BUTTERFLY_WIDTH=$::env(BUTTERFLY_WIDTH) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# keep the instantiated clock gates, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

# Keep the hazard unit's stall as one net. The late change drives it from new logic, and a netlist that
# folds it into its loads leaves the change to rebuild a hundred register inputs instead.
set_dont_touch [get_nets stall]

synthesize -effort high -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
