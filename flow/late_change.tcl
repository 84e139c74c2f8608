# Late change on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work $::env(ECO_WORK)
file mkdir $work $::env(REPORTS_DIR)

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Names from a netlist keep brackets that the database escapes.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  foreach candidate [list [db_name $name] $name] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "late_change: no instance $name"
}

proc find_net {name} {
  foreach candidate [list [db_name $name] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "late_change: no net $name"
}

proc report {text} {
  puts "late_change: $text"
  puts $::summary $text
}
set summary [open $::env(REPORTS_DIR)/late_change.txt w]

# write the start's netlist, and the places of its cells, ports and rooms
set physical [concat $::env(TAP_CELL_NAME) $::env(DECAP_CELLS) $::env(FILL_CELLS)]
write_verilog -remove_cells $physical $work/start.v
set handle [open $work/places.txt w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $handle [format "inst %s %.3f %.3f" [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $handle [format "port %s %.3f %.3f" [$bterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach property [odb::dbProperty_getProperties $block] {
  if {[string match eco_room_* [$property getName]]} {
    puts $handle "room [string range [$property getName] 9 end] [$property getValue]"
  }
}
close $handle

proc extract_corners {} {
  foreach corner {slow fast} rules [list $::env(RCX_SLOW) $::env(RCX_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::work/$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::work/$corner.spef
  }
}

proc limit_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# Measure the start's worst setup on its own extracted wires. The change may not make it worse: with the
# measured SRAM views the start's macro reads miss by far, and the change's paths are judged against that.
extract_corners
set start_setup [worst_slack -max]
set setup_floor [expr {min(0.0, $start_setup)}]
report [format "timing: start, setup %.3f ns" $start_setup]

# the start's nets, so that limits are judged on the change's own nets and on those its repair adds
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# compute the patch from the two netlists
exec python3 $::env(ECO_CONES) --start $work/start.v --new $::env(ECO_NETLIST) --old $::env(ECO_BASE_NETLIST) \
  --liberty {*}$::env(LIB_FILES) {*}$::env(ADDITIONAL_LIBS) --places $work/places.txt --patch $work/patch.txt \
  --work $work --room-reach $::env(ECO_ROOM_REACH) --leaf-reach $::env(ECO_LEAF_REACH) \
  --leaf-sinks $::env(CTS_CLUSTER_SIZE) \
  >@ stdout 2>@ stderr

set handle [open $work/patch_summary.txt]
puts -nonewline $summary [read $handle]
close $handle

set edits {}
set handle [open $work/patch.txt]
while {[gets $handle line] >= 0} {
  lappend edits $line
}
close $handle

# apply the patch, keeping every net whose pins change
global_route -start_incremental
set touched [dict create]
set added {}
set targets [dict create]
set removed 0
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}
# Free the stall net, which the flow keeps whole for this change to drive, for the patch's edits.
set stall [$block findNet stall]
if {$stall ne "NULL"} {
  $stall setDoNotTouch 0
}

foreach edit $edits {
  set fields [split $edit " "]
  switch -- [lindex $fields 0] {
    net {
      if {[odb::dbNet_create $block [db_name [lindex $fields 1]]] eq "NULL"} {
        error "late_change: cannot create net [lindex $fields 1]"
      }
    }
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "late_change: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master [db_name $name]]
      if {$inst eq "NULL"} {
        error "late_change: cannot create $name"
      }
      lappend added $inst
    }
    disconnect {
      lassign $fields - name pin
      set iterm [[find_inst $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "late_change: $name has no pin $pin"
      }
      set net [find_net $net_name]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      touch $net
    }
    place {
      lassign $fields - name x y
      dict set targets [[find_inst $name] getName] [list $x $y]
    }
    default {
      error "late_change: unparsed edit '$edit'"
    }
  }
}
global_connect
if {$stall ne "NULL"} {
  $stall setDoNotTouch 1
}
report "patch: [llength $added] cells added, $removed removed, [dict size $touched] nets with changed pins"

# drop nets that the sweep left without pins
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
report "patch: $dropped nets left without pins removed"

# Give the patch's gates of the smallest drives a drive of 2. They come from a synthesis that took their
# wires as short, and drive wires to the rooms and across them.
set upsized 0
foreach inst $added {
  set master [$inst getMaster]
  if {[$master isSequential] || ![regexp {^(.*)_[01]$} [$master getName] -> base]} continue
  set stronger [$db findMaster ${base}_2]
  if {$stronger eq "NULL"} continue
  if {[lsort [lmap term [$master getMTerms] { $term getName }]] ne [lsort [lmap term [$stronger getMTerms] { $term getName }]]} continue
  $inst swapMaster $stronger
  incr upsized
}
report "patch: $upsized gates of drive 0 or 1 given drive 2"

# Place the new cells where the patch puts them, then legalize them with every other cell locked, so that
# only the new cells move.
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set before [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# count what moved: the new cells from their targets, and any other cell at all
set moved 0
set farthest 0
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  set box [$inst getBBox]
  set distance [expr {hypot([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x, \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
  set farthest [expr {max($farthest, $distance)}]
}
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "late_change: $moved cells of the start moved in legalization"
}
report [format "placement: %d new cells legalized, at most %.1f um from their targets, no other cell moved" \
  [llength $added] $farthest]

# the new cells' places by room
set rooms {}
foreach property [odb::dbProperty_getProperties $block] {
  if {[string match eco_room_* [$property getName]]} {
    lappend rooms [list [string range [$property getName] 9 end] {*}[$property getValue]]
  }
}
foreach room $rooms {
  lassign $room name left bottom right top
  set inside 0
  foreach inst $added {
    lassign [$inst getLocation] x y
    if {[um $x] >= $left && [um $x] < $right && [um $y] >= $bottom && [um $y] < $top} {
      incr inside
    }
  }
  report "placement: room $name holds $inside new cells"
}

# route again every net whose pins changed or moved
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
report "routing: $rerouted nets to route again"

# The database keeps the congestion markers of the first revision's first global route, which the router
# would report again as this route's own. Drop them, so that the report holds only what this route overflows.
# As in the first revision's global route, an edge counts as overflow beyond the share of met1 or met2 that
# is held back from the router, which is over the physical tracks. Both figures are reported.
proc held_back {direction width} {
  set layer [expr {$direction eq "Horizontal" ? "met1" : "met2"}]
  set adjustment [lindex $::env(ROUTE_ADJUSTMENTS) [expr {$direction eq "Horizontal" ? 0 : 1}]]
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double([$::block getDbUnitsPerMicron])}]
  return [expr {int(floor($adjustment * $width / $pitch))}]
}

proc route_global_end {} {
  set category [$::block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set congestion $::env(REPORTS_DIR)/congestion.rpt
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  set overflow 0
  set over_share 0
  if {[file exists $congestion]} {
    set handle [open $congestion]
    set pattern {type: (Horizontal|Vertical) congestion\s*\n[^\n]*\n[^\n]*congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
    foreach {all direction tracks left bottom right top} [regexp -all -inline $pattern [read $handle]] {
      incr over_share $tracks
      incr overflow [expr {max(0, $tracks - [held_back $direction [expr {$right - $left}]])}]
    }
    close $handle
  }
  set handle [open $::env(REPORTS_DIR)/route_overflow.txt w]
  puts $handle "overflow $overflow"
  puts $handle "over_adjusted $over_share"
  close $handle
  return "$overflow tracks over the physical tracks, $over_share over the adjusted capacity"
}
report "routing: global routing overflow [route_global_end]"

proc route_detail {} {
  set drc $::env(REPORTS_DIR)/late_change_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set handle [open $drc]
  set count [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
  return $count
}
set violations [route_detail]
report "routing: detailed routing leaves $violations DRC violations"

# Rerouted long nets can break antenna rules again, so repair and route until clean.
for {set round 1} {$round <= 4} {incr round} {
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antenna_late_change.rpt]
  report "routing: antenna round $round, $antennas violations"
  if {$antennas == 0} break
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  set violations [route_detail]
  report "routing: detailed routing leaves $violations DRC violations"
}
if {$violations > 0} {
  error "late_change: the router left $violations DRC violations (see $::env(REPORTS_DIR)/late_change_drc.rpt)"
}
if {$antennas > 0} {
  error "late_change: $antennas antenna violations remain"
}

# Where the change misses on the extracted wires, repair it as the flow's own repair would, but move only the
# cells that the repair adds or resizes, and route again only the nets whose pins it changed.

# Pins over a slew, load or fanout limit on the change's nets: those whose pins it changed and those that
# its repair made. The first revision's other nets stand as it signed them off, and the repair may not
# touch them, so a pin there that the flow's stricter SRAM input limit names is not the change's to mend.
proc change_limit_count {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set count 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line all name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      error "late_change: no net for the pin $name over a limit"
    }
    set net_name [get_full_name $net]
    if {[dict exists $::touched $net_name] || ![dict exists $::start_nets $net_name]} {
      incr count
    }
  }
  return $count
}

proc layout_state {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return [list $cells $nets]
}

extract_corners
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [change_limit_count]
report [format "timing: routed change, setup %.3f ns, hold %.3f ns, %d pins over a slew, load or fanout limit" \
  $setup $hold $limits]
report_checks -path_delay max -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$setup < $setup_floor || $hold < 0 || $limits > 0} {
  lassign [layout_state] cells_before nets_before

  # The repair may touch only the nets of the change. Elsewhere it would cut wires and pad hold margins that
  # the first revision signed off as they are.
  # A net of the change that reaches a spare stays as it is too, since the spares stand as the first revision
  # placed and wired them.
  proc reaches_spare {net} {
    foreach iterm [$net getITerms] {
      if {[string match spare_m* [[$iterm getInst] getName]]} {
        return 1
      }
    }
    return 0
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {[dict exists $touched [$net getName]] && ![reaches_spare $net]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  report "repair: [dict size $touched] nets of the change open to repair, [llength $held] held"
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH)
  # at 90 MHz the change's paths into the AHB read data miss by a few tens of ps after buffering, which the
  # repair's higher effort closes by sizing rather than by more cells
  # With a start that meets setup the change is repaired to a margin; with one that the macro reads hold
  # far below zero, only where it still makes the worst setup worse once its slews are repaired, since
  # every path of those misses anyway. On the base built with the macros' measured input checks the copied
  # register read select reached 7.5 ns of slew before the repair, and sizing for the setup that those
  # slews cost moved and resized 417 cells, whose reroute left 13 shorts at the band's west mouth.
  set setup [worst_slack -max]
  report [format "repair: setup %.3f ns after the slew repair" $setup]
  repair_effort_begin
  if {$setup < ($start_setup >= 0 ? $::env(LATE_SETUP_MARGIN) : $setup_floor)} {
    repair_timing -setup -setup_margin $::env(LATE_SETUP_MARGIN)
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  repair_effort_end
  foreach net $held {
    $net setDoNotTouch 0
  }

  # lock every cell that the repair neither added nor resized
  set locked {}
  set repair_added 0
  set repair_resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr repair_added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      incr repair_resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # route again the nets whose pins changed or whose cells moved
  lassign [layout_state] cells_after nets_after
  set moved [dict create]
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  dict for {name pins} $nets_after {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$changed} {
      foreach pin $pins {
        if {[dict exists $moved [lindex [split $pin /] 0]]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  set removed_by_repair 0
  set moved_by_repair 0
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      incr removed_by_repair
    } elseif {[lrange [dict get $cells_after $name] 1 2] ne [lrange $state 1 2]} {
      incr moved_by_repair
    }
  }
  report "repair: $repair_added cells added, $repair_resized resized, $moved_by_repair moved,\
    $removed_by_repair removed, $rerouted nets to route again"
  report "repair: global routing overflow [route_global_end]"
  set violations [route_detail]
  report "repair: detailed routing leaves $violations DRC violations"
  for {set round 1} {$round <= 4} {incr round} {
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antenna_late_change.rpt]
    report "repair: antenna round $round, $antennas violations"
    if {$antennas == 0} break
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    global_connect
    set violations [route_detail]
    report "repair: detailed routing leaves $violations DRC violations"
  }
  if {$violations > 0 || $antennas > 0} {
    error "late_change: the repair left $violations DRC and $antennas antenna violations"
  }
  extract_corners
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [change_limit_count]
report [format "timing: setup %.3f ns, hold %.3f ns, %d pins of the change over a slew, load or fanout limit, %d in all" \
  $setup $hold $limits [limit_count]]
report_checks -path_delay min_max -group_path_count 3 -format end
# Extraction of the rerouted nets moves paths that the change left alone by a few ps, so the floor has 10 ps.
if {$setup < $setup_floor - 0.010 || $hold < 0 || $limits > 0} {
  report_checks -path_delay max -format full -fields {fanout cap slew} -digits 3
  error "late_change: the change misses timing after its repair"
}

save_stage routed

# scan chains from each scan input to its scan output, as they now stand
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

# The next scan input or scan output after a net, through buffers and inverters.
proc scan_next {net index} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [scan_flop $inst]} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {__(buf|bufinv|inv|clkinv|dlygate|clkbuf|clkdlybuf|dlymetal)} \
          [[$inst getMaster] getName]]} {
        foreach name {X Y} {
          set output [$inst findITerm $name]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chains {}
set on_chains 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    error "late_change: no port scan_in\[$index\]"
  }
  set net [$port getNet]
  set chain {}
  while 1 {
    set next [scan_next $net $index]
    if {[llength $next] != 1} {
      error "late_change: chain $index cannot be followed after [llength $chain] flops ([llength $next] ways on)"
    }
    if {[string match *dbBTerm* $next]} break
    lappend chain $next
    if {[llength $chain] > 100000} {
      error "late_change: chain $index loops"
    }
    set net "NULL"
    foreach pin {Q Q_N} {
      set output [$next findITerm $pin]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set net [$output getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      error "late_change: chain $index stops at [$next getName], whose output has no net"
    }
  }
  lappend chains $chain
  incr on_chains [llength $chain]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    incr scan_flops
  }
}
if {$on_chains != $scan_flops} {
  error "late_change: $on_chains scan flops on the chains, [expr {$scan_flops - $on_chains}] left off them"
}
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  foreach inst $chain {
    puts $handle "$index [$inst getName] [clock_port [$inst findITerm CLK]]"
  }
  incr index
}
close $handle
report "scan: [join [lmap chain $chains { llength $chain }] { }] flops on the chains, all $scan_flops scan flops"

close $summary
