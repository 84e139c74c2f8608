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
# A macro turned a quarter has the met4 bars of its ring lying east-west, parallel to the met5 straps, so
# every met5 pair is placed with its ground and power straps on the ground and power bars along that
# macro's south edge (1.36 and 4.76 um inside it, 1.74 um wide).
set met5_offset 13.6
set met5_spacing 12.0
foreach entry [concat $::env(NORTH_ROW) $::env(SOUTH_ROW)] {
  lassign [split $entry :] wrapper orientation outer
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set south [expr {[[[$block findInst $wrapper.u_macro] getBBox] yMin] / double($dbu)}]
    set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set met5_offset [expr {fmod($south + 2.23 - $core_south, 27.2)}]
    set met5_spacing 1.8
    puts [format "pdn: met5 pairs placed on the ring of %s, offset %.2f um" $wrapper $met5_offset]
  }
}
add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing $met5_spacing -pitch 27.2 -offset $met5_offset \
  -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 straps cross every SRAM and drop onto its met4 ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -grid_over_boundary -halo 2
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net VPWR
check_power_grid -net VGND

save_stage pdn
