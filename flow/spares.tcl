# Spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work $::env(RESULTS_DIR)/spares
file mkdir $work

# Follow a clock pin back through one clock gate to its port.
proc clock_of {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 4 && $pin ne "NULL"} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set pin NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set pin [[$term getInst] findITerm CLK]
      }
    }
  }
  return none
}

# write the placed cells with their kind and clock
set physical [concat $::env(TAP_CELL_NAME) $::env(DECAP_CELLS) $::env(FILL_CELLS)]
set handle [open $work/cells.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$master isSequential]} {
    puts $handle [format "cell %s %.3f %.3f register %s" [$inst getName] $x $y [clock_of $inst]]
  } else {
    puts $handle [format "cell %s %.3f %.3f gate none" [$inst getName] $x $y]
  }
  incr count
}

# Cells that global placement left over a macro are taken out by the legalizer, so the search leaves out the
# macros with their halos.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]

  puts $handle [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {([$box xMin] - $halo) / double($dbu)}] \
    [expr {([$box yMin] - $halo) / double($dbu)}] [expr {([$box xMax] + $halo) / double($dbu)}] \
    [expr {([$box yMax] + $halo) / double($dbu)}]]
}

# the core and the areas kept free of cells by the floorplan
set core [$block getCoreArea]
puts $handle [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  puts $handle [format "blocked %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
puts "spares: $count placed cells written"

# find the module sites
set status [catch {exec python3 scripts/spare_sites.py $work/cells.txt $work/sites.txt \
  --fabric-reach $::env(SPARE_FABRIC_REACH) --near-reach $::env(SPARE_NEAR_REACH) --reach $::env(SPARE_REACH) \
  --near-units {*}$::env(SPARE_NEAR_UNITS) --netlist $::env(NETLIST) --mouth-clearance $::env(SPARE_MOUTH_CLEARANCE) 2>@1} output]
puts $output
if {$status} {
  error "spares: the site search failed"
}

# nets that every module's flops join
set scan_enable [$block findNet [get_name [get_nets -of_objects [get_ports scan_en]]]]

# Each module's flops take the clock net of the nearest register of the module's clock, gated or not. On the
# port's own net, spare flops spread over the whole band gave the ungated tree 98 far sinks, and clk_core's
# insertion delay at ss rose from 4.0-4.2 ns to 4.9-5.2 ns (runs, Spare cells).
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend registers [list $x $y [clock_of $inst] [[$inst findITerm CLK] getNet]]
}
proc nearest_clock {x y clock} {
  set best {}
  foreach register $::registers {
    lassign $register register_x register_y register_clock net
    if {$register_clock ne $clock} continue
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq {}} {
    error "spares: no register of $clock to take a clock from"
  }
  return [lindex $best 1]
}

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set core [$block getCoreArea]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set record [open $::env(RESULTS_DIR)/spares.txt w]
set modules 0
set cells 0

# Build each module in rows of at most SPARE_ROW_WIDTH um around its site. The legalizer in the repair stage
# takes the cells to free sites nearby.
set handle [open $work/sites.txt r]
while {[gets $handle line] >= 0} {
  lassign $line keyword module clock site_x site_y
  if {$keyword ne "module"} {
    error "spares: unreadable site line: $line"
  }
  puts $record $line

  set clock_net [nearest_clock [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}] $clock]

  # tie cell and its nets
  set tie [odb::dbInst_create $block $tie_master ${module}_tie]
  set low [odb::dbNet_create $block ${module}_lo]
  set high [odb::dbNet_create $block ${module}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set members [list $tie]

  # spare cells of the mix
  set functions {}
  foreach {cell number} $::env(SPARE_MIX) {
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} {
      error "spares: no cell sky130_fd_sc_hd__$cell"
    }
    regexp {^(.*)_[0-9]+$} $cell -> function
    for {set index 0} {$index < $number} {incr index} {
      set serial [expr {[dict exists $functions $function] ? [dict get $functions $function] : 0}]
      dict set functions $function [expr {$serial + 1}]
      set inst [odb::dbInst_create $block $master ${module}_${function}_$serial]
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        switch [[$term getMTerm] getName] {
          RESET_B { $term connect $high }
          SCE { $term connect $scan_enable }
          SCD { }
          CLK { $term connect $clock_net }
          default { $term connect $low }
        }
      }
      lappend members $inst
      incr cells
      puts $record "cell [$inst getName] [$master getName] $module"
    }
  }
  puts $record "tie [$tie getName] [$tie_master getName] $module"

  # Place the members in rows about the site, narrower where the site lies in a channel between macros.
  set bottom [expr {[$core yMin] + round((round($site_y * $dbu) - [$core yMin]) / double($row_height)) * $row_height - $row_height}]
  set span_left [$core xMin]
  set span_right [$core xMax]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    if {[$box yMax] + $halo <= $bottom || [$box yMin] - $halo >= $bottom + 6 * $row_height} continue
    if {[$box xMax] + $halo <= $site_x * $dbu} {
      set span_left [expr {max($span_left, [$box xMax] + $halo)}]
    } elseif {[$box xMin] - $halo >= $site_x * $dbu} {
      set span_right [expr {min($span_right, [$box xMin] - $halo)}]
    }
  }
  set row_width [expr {min(round($::env(SPARE_ROW_WIDTH) * $dbu), $span_right - $span_left)}]
  set left [expr {round($site_x * $dbu) - $row_width / 2}]
  set left [expr {min(max($left, $span_left), $span_right - $row_width)}]
  set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - 6 * $row_height)}]
  set x $left
  set y $bottom
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $left + $row_width} {
      set x $left
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }

  # Keep the module's gates and ties from repair. The flops stay free until the chains are stitched.
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr modules
}
close $handle
close $record
puts "spares: $modules modules, $cells spare cells and $modules tie cells"

global_connect
save_stage spares
