# Libraries and constraints for every stage

set_thread_count $::env(NUM_CORES)
source $::env(TOOL_HOOKS)

# read technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# read the slow corner, with the run-time macro views
if {![info exists ::env(FAST_LIB_FILES)]} {
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
} else {
  # From the clock tree on, stages repair setup at the slow corner and hold at the fast one, each with the
  # SRAM views of its corner.
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc load_design {db} {
  read_db $db
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}
