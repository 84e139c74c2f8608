# Power grid of Dolomite-ACQ

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/floorplan.odb

# join cells, taps and SRAM supplies to the block's two nets
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# met1 rails, met4 straps over the cells, met5 straps across the die as the block pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 straps cross every SRAM and drop onto its met4 ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -grid_over_boundary -halo 2
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net VPWR
check_power_grid -net VGND

save_stage pdn
