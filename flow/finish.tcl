# Decap, fill and the final views

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill free sites with decap, the narrowest gaps with fill
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] -prefix DECAP_

# Keep the rooms for the later change free of decap, so that it needs to move nothing there, and fill them
# with plain fill, which the change can take out.
set rooms {}
foreach property [odb::dbProperty_getProperties $block] {
  if {[string match eco_room_* [$property getName]]} {
    lappend rooms [lmap value [$property getValue] { expr {round($value * $dbu)} }]
  }
}
set freed 0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]] || ![string match *decap* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach room $rooms {
    lassign $room left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      odb::dbInst_destroy $inst
      incr freed
      break
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
puts "finish: [llength $rooms] rooms kept free of decap, $freed decap cells taken out of them"
check_placement -verbose

# Decap's li1 and contacts came after the wires, so let the router mend any spacing they broke.
detailed_route -output_drc $::env(REPORTS_DIR)/finish_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [check_antennas -report_file $::env(REPORTS_DIR)/antenna_final.rpt]
puts "finish: $violations antenna violations"

# Report what each room keeps for the late change: its free share and the nearest clock leaves with their
# registers.
set handle [open $::env(REPORTS_DIR)/rooms.txt w]
foreach property [odb::dbProperty_getProperties $block] {
  if {![string match eco_room_* [$property getName]]} continue
  lassign [lmap value [$property getValue] { expr {round($value * $dbu)} }] left bottom right top
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]]} continue
    set box [$inst getBBox]
    set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + double($width) * $height}]
    }
  }
  set free [expr {100.0 * (1 - $used / (double($right - $left) * ($top - $bottom)))}]
  set centre_x [expr {($left + $right) / 2}]
  set centre_y [expr {($bottom + $top) / 2}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}]
    set sinks [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
    lappend leaves [list $distance [$inst getName] $sinks]
  }
  set nearest [lrange [lsort -real -index 0 $leaves] 0 2]
  puts $handle [format "room %s free %.0f%% leaves %s" [string range [$property getName] 9 end] $free \
    [join [lmap leaf $nearest { format "%s:%d@%.0fum" [lindex $leaf 1] [lindex $leaf 2] [lindex $leaf 0] }]]]
}
close $handle

# write the final database, DEF and netlist
save_stage final
file mkdir $::env(FINAL_DIR)
write_def $::env(FINAL_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
  $::env(FINAL_DIR)/$::env(DESIGN_NAME).v
report_design_area
