# Metal-only routing of changed nets

set_thread_count $::env(NUM_CORES)

# read technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# read the patched design
file delete $::env(METAL_ROUTED_DEF)
read_def $::env(METAL_PATCHED_DEF)
set block [ord::get_db_block]
set wire_layers $::env(METAL_WIRE_LAYERS)
set bottom [lindex $wire_layers 0]
set top [lindex $wire_layers end]

proc report {text} {
  puts "metal_route: $text"
}

proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# find the changed nets
set changed [dict create]
set handle [open $::env(METAL_CHANGED_NETS)]
while {[gets $handle line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "metal_route: no net $name in $::env(METAL_PATCHED_DEF)"
  }
  if {[$net isSpecial]} {
    error "metal_route: changed net $name is a special net"
  }
  if {[pin_count $net] < 2} {
    error "metal_route: changed net $name has fewer than two pins"
  }
  if {[$net getWire] ne "NULL"} {
    report "$name still has wiring in the patched DEF, which is removed"
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed [$net getName] $net
}
close $handle
if {[dict size $changed] == 0} {
  error "metal_route: $::env(METAL_CHANGED_NETS) names no net"
}
report "[dict size $changed] changed nets to route on $bottom to $top"

# Hold every other net as a special net whose special wires are exactly the shapes and vias of its wire. The
# router then neither moves nor reroutes them, where wire type FIXED and dont_touch did not stop it.
set start [clock milliseconds]
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[pin_count $net] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
        [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  incr held
}
if {[llength $unrouted]} {
  error "metal_route: [llength $unrouted] nets of two or more pins have no wiring and are not changed, first\
    [lindex $unrouted 0]"
}
report "$held nets held with $held_shapes shapes in [expr {[clock milliseconds] - $start}] ms"

# take fingerprints of the held wiring, power nets included, and of the cells
proc held_wiring {} {
  set count 0
  set hash 0
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        incr count
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          set hash [expr {($hash * 1000003 + $value) % 2305843009213693951}]
        }
      }
    }
  }
  return "$count shapes, hash $hash"
}

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set start [clock milliseconds]
set held_before [held_wiring]
set cells_before [cell_places]
report "held wiring of $held_before, [llength $cells_before] cells\
  ([expr {[clock milliseconds] - $start}] ms)"

# route the changed nets
set_routing_layers -signal $bottom-$top
# Over the held wiring of a crowded band global routing can leave a few edges short of tracks (6 on the
# first stepping of the base built with the macros' measured input checks); detailed routing finds its way
# there or leaves violations, which stop the stage below.
global_route -verbose -allow_congestion
set drc [file rootname $::env(METAL_ROUTED_DEF)]_drc.rpt
file delete $drc
detailed_route -output_drc $drc -droute_end_iter $::env(ROUTE_ITERATIONS) -bottom_routing_layer $bottom \
  -top_routing_layer $top -verbose 1

# count what the router left
if {![file exists $drc]} {
  error "metal_route: the router wrote no violation report $drc"
}
set handle [open $drc]
set violations [llength [regexp -all -inline {violation type} [read $handle]]]
close $handle
report "detailed routing leaves $violations violations"

set held_after [held_wiring]
set cells_after [cell_places]
if {$held_after ne $held_before} {
  error "metal_route: the router changed the held wiring ($held_before before, $held_after after)"
}
if {$cells_after ne $cells_before} {
  error "metal_route: the router added, removed or moved cells ([llength $cells_before] before,\
    [llength $cells_after] after)"
}
report "held wiring and cells unchanged"

# Find the pins of a net that its wire leaves apart from the first pin, by touching metal and vias alone.
proc open_pins {net} {
  set boxes {}
  set names {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [llength $names] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [llength $names] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax]]
      }
    }
    lappend names [$bterm getName]
  }
  set node [llength $names]
  $::shape_iterator begin [$net getWire]
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      lassign [$::shape getViaXY] x y
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend boxes [list $node [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend boxes [list $node [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] \
        [$::shape yMax]]
    }
    incr node
  }

  # join every two nodes whose boxes on one layer touch
  set parent {}
  for {set index 0} {$index < $node} {incr index} {
    lappend parent $index
  }
  set count [llength $boxes]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $boxes $first] a layer x1 y1 x2 y2
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $boxes $second] b other u1 v1 u2 v2
      if {$layer ne $other || $u1 > $x2 || $x1 > $u2 || $v1 > $y2 || $y1 > $v2} continue
      while {[lindex $parent $a] != $a} {
        set a [lindex $parent $a]
      }
      while {[lindex $parent $b] != $b} {
        set b [lindex $parent $b]
      }
      lset parent $b $a
    }
  }
  set roots {}
  for {set index 0} {$index < $node} {incr index} {
    set root $index
    while {[lindex $parent $root] != $root} {
      set root [lindex $parent $root]
    }
    lappend roots $root
  }
  set open {}
  for {set index 1} {$index < [llength $names]} {incr index} {
    if {[lindex $roots $index] != [lindex $roots 0]} {
      lappend open [lindex $names $index]
    }
  }
  return $open
}

# check each changed net's wire: present, on the allowed layers, and joining all its pins
set faults 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    report "FAIL $name is not routed"
    incr faults
    continue
  }
  set layers [dict create]
  set vias [dict create]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr vias [$via getName]
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
      dict incr layers $layer
    }
    if {[lsearch -exact $wire_layers $layer] < 0} {
      report "FAIL $name has wire on $layer or a via up to it"
      incr faults
    }
  }
  set open [open_pins $net]
  if {[llength $open]} {
    report "FAIL $name leaves [llength $open] of its [pin_count $net] pins open, first [lindex $open 0]"
    incr faults
  }
  set antennas [check_antennas -net $name]
  if {$antennas > 0} {
    report "FAIL $name breaks the antenna rules ($antennas violations)"
    incr faults
  }
  report "$name: [pin_count $net] pins joined, wire on [lsort [dict keys $layers]], vias\
    [lsort [dict keys $vias]]"
}
if {$faults > 0 || $violations > 0} {
  error "metal_route: $faults faults in the changed nets and $violations violations (see $drc)"
}

# The router sees no non-default rule on a held net, so count the changed wires that come closer to such a
# net's wire than its rule's spacing (clock nets).
set changed_boxes [dict create]
dict for {name net} $changed {
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    if {![$shape isVia]} {
      dict lappend changed_boxes [[$shape getTechLayer] getName] \
        [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set near [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || ![$net isSpecial]} continue
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || ![dict exists $changed_boxes [$layer getName]]} continue
      set spacing [$layer_rule getSpacing]
      foreach other [dict get $changed_boxes [$layer getName]] {
        lassign $other name x1 y1 x2 y2
        set dx [expr {max(0, $x1 - [$box xMax], [$box xMin] - $x2)}]
        set dy [expr {max(0, $y1 - [$box yMax], [$box yMin] - $y2)}]
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
          dict set near "$name [$net getName]" 1
        }
      }
    }
  }
}
report "[llength [lsort -unique [lmap pair [dict keys $near] {lindex $pair 0}]]] changed nets come closer than\
  the rule's spacing to a net with a non-default rule ([dict size $near] pairs: [lrange [dict keys $near] 0 5])"

# The DEF writer refuses special wires of odd width in both directions, which the router's patches have, so
# the held nets go back to plain nets without wiring before the changed nets' wiring is written.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}
write_def $::env(METAL_ROUTED_DEF)
