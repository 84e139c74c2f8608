# Scan chains stitched by location

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/spares.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers and clock gates to the clock port that drives it.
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
      if {[$candidate getIoType] eq "OUTPUT"} {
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

# sort the scan flops of each clock domain
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    clk_core { lappend core_flops $inst }
    clk_fabric { lappend fabric_flops $inst }
    default { error "scan_stitch: [$inst getName] has no clock from a clock port" }
  }
}
puts "scan_stitch: [llength $core_flops] clk_core flops, [llength $fabric_flops] clk_fabric flops"

# Order flops in columns, up one column and down the next, so that each link is short.
proc snake_order {flops} {
  set column_width [expr {$::env(SCAN_COLUMN_WIDTH) * $::dbu}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 1 [lsort -index 2 $keyed]]
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 3 }]
}

# A chain must not end on the first stage of a synchronizer, whose output may then feed only its second stage,
# nor on a spare flop without reset, whose output is unknown until the first clock edge.
proc poor_end {inst} {
  return [expr {[string match *first_stage* [$inst getName]] ||
    ([string match spare_m* [$inst getName]] && [$inst findITerm RESET_B] eq "NULL")}]
}

proc split_chains {flops count} {
  set chains {}
  set total [llength $flops]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($total * ($index + 1)) / $count - 1}]
    lappend chains [lrange $flops $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

set core_count [expr {$::env(SCAN_CHAINS) - 1}]
set chains [concat [split_chains [snake_order $core_flops] $core_count] [list [snake_order $fabric_flops]]]

# Take the net of a port, or of a pin.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

# Drive a scan output through a buffer of its own, in place of the constant that the RTL ties it to.
proc drive_scan_out {name net} {
  set port_net [port_net $name]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(SCAN_OUT_BUFFER)} {
      set buffer [$iterm getInst]
    } elseif {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  if {$buffer eq ""} {
    set master [$::db findMaster $::env(SCAN_OUT_BUFFER)]
    set buffer [odb::dbInst_create $::block $master ${name}_scan_buffer]
    [$buffer findITerm X] connect $port_net
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  if {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match *conb* [[$tie getMaster] getName]] && [llength [lsearch -all -inline -not [lmap t [$tie getITerms] { $t getNet }] NULL]] <= 1} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old
  }
  return $buffer
}

set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "scan_stitch: chain $index is empty"
  }
  if {[poor_end [lindex $chain end]]} {
    set last [lindex $chain end]
    set chain [linsert [lrange $chain 0 end-1] end-1 $last]
  }
  if {[poor_end [lindex $chain end]]} {
    error "scan_stitch: chain $index still ends on [[lindex $chain end] getName]"
  }

  # link scan_in, each flop's output to the next scan input, and the last output to scan_out
  set previous [port_net scan_in\[$index\]]
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block [$inst getName]_scan_q]
      [$inst findITerm Q] connect $previous
    }
  }
  set buffer [drive_scan_out scan_out\[$index\] $previous]
  if {![$buffer isPlaced]} {
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts [format "scan_stitch: chain %d has %d flops, %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# record the chains for the floorplan check
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  foreach inst $chain {
    puts $record "$index [$inst getName] [clock_port [$inst findITerm CLK]]"
  }
  incr index
}
close $record

global_connect
save_stage stitched
write_def $::env(RESULTS_DIR)/stitched.def
write_verilog $::env(RESULTS_DIR)/stitched.v
