# Global placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/scan.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give the placer the router's share of each layer. East-west wires have only met1 and met3 in the band, so
# the placer must spread cells where those would crowd.
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The south row's open end is the largest free area beside the west pins, and the first placement fills it
# with whichever cluster of logic its start puts there: the code-chip store in most draws, but in others the
# result queue, the sequencer and the peak detector, whose pins and partners lie in the band (runs, Speed
# grade). OPEN_END_UNITS fences the registers of the units named into the lower OPEN_END_SHARE of the open
# end. It is off: with the code-chip store fenced there, its 1,024 outputs to a read multiplexer that the
# fence kept out overflowed global routing at the fence's edge, as an EXCLUSIVE and as an INCLUSIVE region.
if {[llength $::env(OPEN_END_UNITS)] > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set first_south [$block findInst "[lindex [split [lindex $::env(SOUTH_ROW) 0] :] 0].u_macro"]
  if {$first_south eq "NULL" || $::env(SOUTH_ROOM) ne "west"} {
    error "place: the open end needs the south row's west end free"
  }
  set macro_box [$first_south getBBox]
  set left [$core xMin]
  set bottom [$core yMin]
  set right [expr {[$macro_box xMin] - round($::env(MACRO_HALO) * $dbu)}]
  set top [expr {$bottom + round(([$macro_box yMax] - $bottom) * $::env(OPEN_END_SHARE))}]
  set region [odb::dbRegion_create $block open_end]
  $region setRegionType $::env(OPEN_END_FENCE)
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region open_end]
  set fenced 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach unit $::env(OPEN_END_UNITS) {
      if {[string match "$unit.*" [$inst getName]]} {
        $group addInst $inst
        incr fenced
        break
      }
    }
  }
  puts [format "place: %d registers of %s fenced into the open end, (%.1f, %.1f) to (%.1f, %.1f)" $fenced \
    $::env(OPEN_END_UNITS) [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
}

# spread the cells by timing and wire, with room for routes
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Keep rows nearly free for the later change beside the logic that it touches, where this placement put
# it: the bridge's response logic, the hazard unit, which takes the sequencer's new stall, and the gates
# that drive the first code-spectrum macro's port-0 select. Each room is centred on the median place of the
# unit's registers, or on the gate, and moved north or south by its own height while it overlaps another.
# The cells are then placed again around the rooms.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set width $::env(ECO_ROOM_WIDTH)
set height $::env(ECO_ROOM_HEIGHT)
set rooms {}
foreach {name unit} $::env(ECO_ROOM_UNITS) {
  set xs {}
  set ys {}
  if {[string match */* $unit]} {
    set pin [$block findITerm $unit]
    if {$pin eq "NULL"} {
      error "place: no pin $unit for the room $name"
    }
    foreach term [[$pin getNet] getITerms] {
      if {[$term isOutputSignal]} {
        lassign [[$term getInst] getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
      }
    }
  } else {
    foreach inst [$block getInsts] {
      if {![string match "$unit.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      lassign [$inst getLocation] x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
    }
  }
  if {[llength $xs] == 0} {
    error "place: nothing of $unit to put the room $name beside"
  }
  set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
  set left [expr {min(max($x - $width / 2.0, $core_x), $core_right - $width)}]
  set bottom [expr {$core_y + round(($y - $height / 2.0 - $core_y) / $row_height) * $row_height}]
  set step $height
  set tries 0
  while {[lsearch -exact [lmap room $rooms {
      lassign $room room_left room_bottom
      expr {abs($room_left - $left) < $width && abs($room_bottom - $bottom) < $height}
    }] 1] >= 0} {
    incr tries
    set bottom [expr {$bottom + ($tries % 2 ? 1 : -1) * $tries * $step}]
  }
  lappend rooms [list $left $bottom]
  set room [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
  create_blockage -region $room -max_density $::env(ECO_ROOM_DENSITY)
  odb::dbStringProperty_create $block eco_room_$name $room
  puts [format "place: room for the later change (%s) at (%.2f, %.2f), beside %s at (%.1f, %.1f)" \
    $name $left $bottom $unit $x $y]
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# An SRAM's read data leaves the macro after the falling edge, so its capture flop gets half a period for the
# wire. The placer puts a capture flop anywhere between the macro's pin and the logic that reads the flop,
# as far as wire length goes, and put the AHB side's captures of the code-spectrum data 2.6 mm from their
# macro (runs, Speed grade). Each flop whose data input hangs straight on a macro's read data pin is moved
# beside that pin, just outside the macro's halo on the pin's edge, one row further out for each flop on the
# same pin, and the long wire is left to the flop's output, which has the whole period. It is off: with the
# captures moved, the AHB read multiplexer behind the code-spectrum captures and the butterfly's operand
# select behind the work-bank captures missed instead, by up to 0.26 ns.
if {$::env(CAPTURE_BESIDE_PINS)} {
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set core [$block getCoreArea]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach term [$macro getITerms] {
      if {![$term isOutputSignal] || ![string match dout* [[$term getMTerm] getName]]} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      lassign [$term getAvgXY] found pin_x pin_y
      if {!$found} continue
      # the edge of the macro nearest the pin, and the way out of the macro from it
      set distances [list [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}] \
        [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}]]
      set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      set step 0
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || ![$load isInputSignal] || ![[$inst getMaster] isSequential]} continue
        if {[[$load getMTerm] getName] ne "D"} continue
        set out [expr {($::env(MACRO_HALO) + (0.5 + $step) * $row_height) * $dbu}]
        switch $edge {
          0 { set x $pin_x; set y [expr {[$box yMin] - $out}] }
          1 { set x $pin_x; set y [expr {[$box yMax] + $out}] }
          2 { set x [expr {[$box xMin] - $out}]; set y $pin_y }
          3 { set x [expr {[$box xMax] + $out}]; set y $pin_y }
        }
        set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]))}]
        set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]))}]
        $inst setLocation $x $y
        incr step
        incr moved
      }
    }
  }
  puts "place: $moved SRAM read capture flops moved beside their macros' read data pins"
}

# A sample pin's budget counts from the port registers' clock, and the placer put those registers beside the
# sample buffers, 1.6 mm from their pins below the open end (runs, Speed grade). Each flop whose data input
# hangs on an input port named in PORT_REGISTERS, straight or behind the port's input buffer, is moved
# beside its pin, a row further in for each
# flop on the same pin; the long wire is then the flop's output, which has the whole period.
if {[llength $::env(PORT_REGISTERS)] > 0} {
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set core [$block getCoreArea]
  set moved 0
  foreach port [$block getBTerms] {
    set matched 0
    foreach pattern $::env(PORT_REGISTERS) {
      if {[string match $pattern [$port getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$port getIoType] ne "INPUT"} continue
    set pin_box [$port getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # The flops on the port's net, or behind the buffers and inverters that timing-driven placement put on it:
    # those cells go beside the pin too.
    set loads {}
    set chain {}
    set nets [list [$port getNet]]
    for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
      set next_nets {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if {[[$inst getMaster] isSequential]} {
            lappend loads $load
          } elseif {[regexp {__(clk)?(buf|inv)_\d+$} $master] && [$load isInputSignal]} {
            lappend chain $inst
            foreach term [$inst getITerms] {
              if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend next_nets [$term getNet]
              }
            }
          }
        }
      }
      set nets $next_nets
    }
    set step 0
    foreach inst $chain {
      set inward [expr {round((1 + $step) * $row_height * $dbu)}]
      set x [expr {min(max($pin_x, [$core xMin] + $inward), [$core xMax] - $inward - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($pin_y, [$core yMin] + $inward), [$core yMax] - $inward - [[$inst getMaster] getHeight])}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      incr step
    }
    foreach load $loads {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] ne "D"} continue
      # the nearest point of the core, then inward by rows
      set inward [expr {round((1 + $step) * $row_height * $dbu)}]
      set x [expr {min(max($pin_x, [$core xMin] + $inward), [$core xMax] - $inward - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($pin_y, [$core yMin] + $inward), [$core yMax] - $inward - [[$inst getMaster] getHeight])}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      incr step
      incr moved
    }
  }
  puts "place: $moved port registers moved beside their pins"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global
