# Metal-only trial change on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $::env(METAL_PATCHED_DEF)]
set summary [open $::env(METAL_RECORD) w]

proc report {text} {
  puts "metal_change: $text"
  puts $::summary $text
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {first second} {
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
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

proc slack_of {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] == 0} {
    return 1e9
  }
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

# Follow a clock pin back through clock buffers and inverters to the port or the clock gate that feeds them.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        if {![regexp {__clk(buf|inv)_} [[[$term getInst] getMaster] getName]]} {
          return [[$term getInst] getName]
        }
        set next [[[$term getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# functional loads of a flop's output, leaving out the scan chain
proc functional_loads {net} {
  return [lmap term [$net getITerms] {
    if {[$term isOutputSignal] || [[$term getMTerm] getName] eq "SCD"} continue
    set term
  }]
}

# the spare modules, with their clocks
set modules [dict create]
set handle [open $::env(SPARE_RECORD)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "module"} {
    dict set modules [lindex $line 1] [lindex $line 2]
  }
}
close $handle
report "[dict size $modules] spare modules in $::env(SPARE_RECORD)"

# Pick the register to clone: a plain scan flop of clk_core whose output drives the most functional loads,
# with a spare flop of the same kind and the same clock source near it, and none of the nets that the clone
# touches on a held layer.
set best {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_m* $name] || ![regexp {__sdf([rx])tp_[0-9]+$} [[$inst getMaster] getName] -> kind]} continue
  set q [[$inst findITerm Q] getNet]
  set d [[$inst findITerm D] getNet]
  if {$q eq "NULL" || $d eq "NULL"} continue
  set loads [llength [functional_loads $q]]
  if {$loads < $::env(METAL_CLONE_FANOUT) || ($best ne "" && $loads <= [lindex $best 1])} continue
  set source [clock_source $inst]
  if {$source eq "" || $source eq "clk_fabric" || [on_held_layers $q] || [on_held_layers $d]} continue
  if {$kind eq "r" && [on_held_layers [[$inst findITerm RESET_B] getNet]]} continue
  set spare ""
  foreach candidate [$block getInsts] {
    set module [join [lrange [split [$candidate getName] _] 0 1] _]
    if {![string match spare_m*_sdf${kind}tp_* [$candidate getName]] || [dict get $modules $module] ne "clk_core"} continue
    if {[distance $candidate $inst] > $::env(METAL_REACH) || [clock_source $candidate] ne $source} continue
    set ties [list [[$candidate findITerm Q] getNet] [[$candidate findITerm D] getNet]]
    if {$kind eq "r"} {
      lappend ties [[$candidate findITerm RESET_B] getNet]
    }
    if {[lsearch [lmap net $ties { on_held_layers $net }] 1] >= 0} continue
    if {$spare eq "" || [distance $candidate $inst] < [distance $spare $inst]} {
      set spare $candidate
    }
  }
  if {$spare ne ""} {
    set best [list $inst $loads $spare]
  }
}
if {$best eq ""} {
  error "metal_change: no register of $::env(METAL_CLONE_FANOUT) or more loads has a spare flop within reach"
}
lassign $best original fanout clone
report [format "clone: %s (%s, %d functional loads) by %s, %.1f um away" [$original getName] \
  [[$original getMaster] getName] $fanout [$clone getName] [distance $clone $original]]

# Hand the clone half of the loads, those that gain most in distance, each with room in its slack.
set moved {}
foreach term [functional_loads [[$original findITerm Q] getNet]] {
  if {[slack_of $term] < $::env(METAL_SLACK)} continue
  set gain [expr {[distance [$term getInst] $original] - [distance [$term getInst] $clone]}]
  lappend moved [list $gain $term]
}
set moved [lrange [lsort -real -decreasing -index 0 $moved] 0 [expr {$fanout / 2 - 1}]]
if {[llength $moved] == 0} {
  error "metal_change: no load of [$original getName] has $::env(METAL_SLACK) ns of slack to spare"
}

# Pick the long net for a spare buffer: driven by a cell, on no held layer, with a spare strong buffer inside
# its box that lies nearer to some loads than their driver does, and with room in every load's slack.
set buffer_master sky130_fd_sc_hd__$::env(METAL_BUFFER)
set spare_buffers [lmap inst [$block getInsts] {
  if {![string match spare_m* [$inst getName]] || [[$inst getMaster] getName] ne $buffer_master} continue
  set inst
}]
set best {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {$driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] > 0} continue
  if {[[[$driver getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isSequential]} continue
  set box [$net getTermBBox]
  set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
  if {$length < $::env(METAL_LONG_NET) || ($best ne "" && $length <= [lindex $best 1])} continue
  if {[lsearch -glob [lmap term $loads { [[$term getInst] getMaster] getName }] *clk*] >= 0} continue
  if {[on_held_layers $net]} continue
  set minimum [tcl::mathfunc::min {*}[lmap term $loads { slack_of $term }]]
  if {$minimum < $::env(METAL_SLACK)} continue
  foreach candidate $spare_buffers {
    lassign [center $candidate] x y
    if {$x * $dbu < [$box xMin] || $x * $dbu > [$box xMax] || $y * $dbu < [$box yMin] || $y * $dbu > [$box yMax]} continue
    if {[on_held_layers [[$candidate findITerm A] getNet]]} continue
    set far [lmap term $loads {
      if {[distance [$term getInst] $candidate] >= [distance [$term getInst] [$driver getInst]]} continue
      set term
    }]
    if {[llength $far] > 0} {
      set best [list $net $length $candidate $far $minimum]
      break
    }
  }
}
if {$best eq ""} {
  error "metal_change: no net of $::env(METAL_LONG_NET) um or more has a spare $::env(METAL_BUFFER) inside it"
}
lassign $best long_net length buffer far minimum
report [format "buffer: %s into %s (%.0f um, %d loads, worst load slack %.3f ns), %d loads behind it" \
  [$buffer getName] [$long_net getName] $length [llength [$long_net getITerms]] $minimum [llength $far]]

# cut the ties and wire the clone
set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] $net
}
foreach inst [list $clone $buffer] {
  $inst setDoNotTouch 0
}
set tie [[$clone findITerm D] getNet]
$tie setDoNotTouch 0
touch $tie
set data [[$original findITerm D] getNet]
set output [[$original findITerm Q] getNet]
set chain [[$clone findITerm Q] getNet]
[$clone findITerm D] disconnect
[$clone findITerm D] connect $data
if {[$original findITerm RESET_B] ne "NULL"} {
  set reset [[$original findITerm RESET_B] getNet]
  set high [[$clone findITerm RESET_B] getNet]
  $high setDoNotTouch 0
  [$clone findITerm RESET_B] disconnect
  [$clone findITerm RESET_B] connect $reset
  touch $reset
  touch $high
}
foreach entry $moved {
  set term [lindex $entry 1]
  $term disconnect
  $term connect $chain
}
foreach net [list $data $output $chain] {
  touch $net
}
report "clone: D from [$data getName], [llength $moved] loads moved from [$output getName] to [$chain getName]"

# cut the buffer's tie and put it into the long net
set tie [[$buffer findITerm A] getNet]
$tie setDoNotTouch 0
touch $tie
set behind [odb::dbNet_create $block [$buffer getName]_x]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $long_net
[$buffer findITerm X] connect $behind
foreach term $far {
  $term disconnect
  $term connect $behind
}
touch $long_net
touch $behind
foreach inst [list $clone $buffer] {
  $inst setDoNotTouch 1
}

# drop the changed nets' wires and write the patched layout
# A tie net left with its tie cell alone keeps no wire and is not routed.
set handle [open $::env(METAL_CHANGED_NETS) w]
set routed {}
dict for {name net} $changed {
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
