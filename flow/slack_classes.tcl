# Setup paths by endpoint at the slow corner, for the run records: every endpoint with less than
# REPORT_SLACK ns, with where its start and end cells sit, the path's logic depth and wire run, and the
# clock arrivals at both ends. On a routed layout it reads the SPEF that it is given; before routing it
# estimates the wires from placement or from the global routes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB)
set ::clock_tree_built [expr {$::env(REPORT_PROPAGATED) eq "1"}]
read_sdc $::env(SDC_FILE)
switch $::env(REPORT_WIRES) {
  spef { read_spef $::env(SPEF_FILE) }
  global { estimate_parasitics -global_routing }
  placement { estimate_parasitics -placement }
  default { error "slack_classes: REPORT_WIRES must be spef, global or placement" }
}

set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
proc location {pin} {
  if {[get_property $pin is_port]} {
    set port [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2 / $::units}]]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2 / $::units}]]
}

set handle [open $::env(REPORT_FILE) w]
puts $handle [join {slack start_clock end_clock start end start_x start_y end_x end_y depth run_um launch_ns capture_ns arrival_ns required_ns} \t]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(REPORT_SLACK)] {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  # cells along the path and the Manhattan run between them
  set depth 0
  set run 0.0
  set last [location $start]
  set previous ""
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell ne $previous && [get_property $pin direction] eq "input"} {
        incr depth
      }
      set previous $cell
    }
    set here [location $pin]
    set run [expr {$run + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    set last $here
  }
  lassign [location $start] sx sy
  lassign [location $end] ex ey
  # clock arrivals: the path's first point at a register's clock pin, and the capture register's clock pin
  set launch [get_property [lindex $points 0] arrival]
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture [expr {$capture_pin eq "" || $capture_pin eq "NULL" ? "nan" : [get_property $capture_pin arrival_max_rise]}]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "none" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "none" : [get_name $end_clock]}]
  puts $handle [join [list [format %.3f [get_property $path slack]] $start_clock $end_clock \
    [get_full_name $start] [get_full_name $end] \
    [format %.1f $sx] [format %.1f $sy] [format %.1f $ex] [format %.1f $ey] $depth [format %.0f $run] \
    $launch $capture [format %.3f [get_property $path arrival]] [format %.3f [get_property $path required]]] \t]
  incr count
}
close $handle

# clk_core's insertion delay and spread over its registers, SRAM clock pins left out, without derates
if {$::clock_tree_built} {
  unset_timing_derate
  set times {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  puts [format "slack_classes: clk_core insertion %.3f to %.3f ns, spread %.3f ns over %d registers" \
    $first $last [expr {$last - $first}] [llength $times]]
}
puts "slack_classes: $count endpoints under $::env(REPORT_SLACK) ns in $::env(REPORT_FILE)"
