# Database and netlist of a metal stepping

set_thread_count $::env(NUM_CORES)

# read technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# read the spliced layout and write what the views start from
read_def $::env(STEPPING_DEF)
write_db $::env(RESULTS_DIR)/final.odb
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
  $::env(FINAL_NETLIST)
puts "stepping_final: [llength [[ord::get_db_block] getInsts]] cells in $::env(STEPPING_DEF)"
