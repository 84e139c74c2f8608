# Metal stepping on the spare cells of a routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STEPPING_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
file mkdir [file dirname $::env(METAL_PATCHED_DEF)]
set summary [open $::env(STEPPING_RECORD) w]

proc report {text} {
  puts "stepping: $text"
  puts $::summary $text
}

# Tell whether a net's wire has a shape on a held layer. Such a net can't be rerouted, since its new wire
# must keep off met4 and above.
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
proc on_held_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set layers [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
    } else {
      set layers [list [[$::shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer ni $::env(METAL_WIRE_LAYERS) && $layer ni {li1 mcon via via2}} {
        return 1
      }
    }
  }
  return 0
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "stepping: no cell $name in $::env(STEPPING_START)"
  }
  return $inst
}

proc setup_slack {inst pin} {
  set found [get_pins -quiet [$inst getName]/$pin]
  if {[llength $found] == 0} {
    return "none"
  }
  set slack [get_property $found slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? "none" : [format %.3f $slack]}]
}

# read the plan
set operations {}
set handle [open $::env(STEPPING_PLAN)]
while {[gets $handle line] >= 0} {
  switch -- [lindex $line 0] {
    register - source - gate - moved {
      report $line
    }
    net - connect - move {
      lappend operations $line
    }
    default {
      if {[string trim $line] ne ""} {
        error "stepping: unknown line in $::env(STEPPING_PLAN): $line"
      }
    }
  }
}
close $handle
if {[llength $operations] == 0} {
  error "stepping: $::env(STEPPING_PLAN) holds no change"
}

# Check every cell that the plan wires: a spare of the base layers, or a register whose D the change takes.
# A load that the plan moves to another net keeps its cell.
set spares {}
foreach operation $operations {
  if {[lindex $operation 0] eq "move"} {
    set inst [find_inst [lindex $operation 1]]
    if {[string match spare_m* [$inst getName]]} {
      error "stepping: the plan moves a pin of the spare [$inst getName]; it connects spares"
    }
    report "load [$inst getName]/[lindex $operation 2] moves to [lindex $operation 3], setup slack before\
      [setup_slack $inst [lindex $operation 2]] ns"
    continue
  }
  if {[lindex $operation 0] ne "connect"} continue
  set inst [find_inst [lindex $operation 1]]
  if {[string match spare_m* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  } elseif {[lindex $operation 2] ne "D"} {
    error "stepping: the plan rewires pin [lindex $operation 2] of [$inst getName], which is not a spare"
  } else {
    report "endpoint [$inst getName]/D setup slack before [setup_slack $inst D] ns"
  }
}
report "[dict size $spares] spare cells used: [lsort [dict keys $spares]]"

# apply the plan
set changed [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] $net
  }
}
dict for {name inst} $spares {
  $inst setDoNotTouch 0
}
foreach operation $operations {
  if {[lindex $operation 0] eq "net"} {
    if {[find_net [lindex $operation 1]] ne "NULL"} {
      error "stepping: new net [lindex $operation 1] exists already"
    }
    odb::dbNet_create $block [lindex $operation 1]
    continue
  }
  lassign $operation - inst_name pin net_name
  set inst [find_inst $inst_name]
  set term [$inst findITerm $pin]
  set net [find_net $net_name]
  if {$term eq "NULL" || $net eq "NULL"} {
    error "stepping: can't connect $inst_name/$pin to $net_name"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
}
dict for {name inst} $spares {
  $inst setDoNotTouch 1
}

# drop the changed nets' wires and write the patched layout
set handle [open $::env(METAL_CHANGED_NETS) w]
set routed {}
dict for {name net} $changed {
  if {[on_held_layers $net]} {
    error "stepping: changed net $name has wiring on met4 or above"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    report "$name keeps its driver alone and loses its wire"
    continue
  }
  puts $handle $name
  lappend routed $name
}
close $handle
report "[llength $routed] nets to route again: $routed"
write_def $::env(METAL_PATCHED_DEF)
close $summary
