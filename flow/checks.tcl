# Checks of the placed database

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "checks: FAIL $text"
}

# Read the mode's constraints and fail on any warning, such as a name that matches nothing.
set sdc $::env(CHECK_SDC)
with_output_to_variable warnings { read_sdc $sdc }
foreach line [split $warnings \n] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    fail "$sdc: $line"
  }
}
puts "checks: read $sdc"

# Every endpoint constrained and every register clocked. The one exception is the clock pin of an SRAM read
# port that its wrapper never selects, which the wrapper ties low (acq_sram_*, PORT1_USED): such a pin is
# let pass only if it is a macro's clk1 and its net is driven by a tie cell.
proc tied_macro_clock {name} {
  if {![string match *u_macro/clk1 $name]} {
    return 0
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {![string match sky130_fd_sc_hd__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 0
    }
  }
  return 1
}
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set tied 0
set report {}
foreach line [split $unconstrained \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unclocked register/latch pins." $line]} continue
  if {[tied_macro_clock $line]} {
    incr tied
  } else {
    lappend report $line
  }
}
if {[llength $report] > 0 || ([string trim $unconstrained] ne "" && $tied == 0)} {
  fail "$sdc: [string trim $unconstrained]"
}
puts "checks: $tied SRAM read-port clock pins tied low by their wrappers"
puts "checks: check_setup with $sdc"

# macros placed, on the manufacturing grid, inside the core and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid <= 0} {
  set grid 1
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "checks: [llength $macros] macros"
if {[llength $macros] != $::env(MACRO_COUNT)} {
  fail "[llength $macros] macros found, $::env(MACRO_COUNT) expected"
}

# every supply pin on a supply net, and each net joined to the grid
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
puts "checks: $supply_pins supply pins"
# Cells stand off the rails until they are legalized, so a global placement is checked as a floorplan.
set grid_options {}
if {$::env(CHECK_LEGALIZED) == 0} {
  set grid_options -floorplanning
}
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "checks: [llength $failures] failures"
  exit 1
}
puts "checks: all passed"
