# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# extract each corner with the kit's rules for it: the largest RC at the slow corner, the smallest at the fast
proc extract_corners {} {
  foreach corner {slow fast} rules [list $::env(RCX_SLOW) $::env(RCX_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
}
extract_corners

# Delay each clock gate's branch that arrives well ahead of the ungated registers, on the extracted wires.
# The tree builder balances gated branches only coarsely, and its estimate put the despreader's branch
# 0.006 ns ahead where extraction gave 0.09 ns: on the first base built with the measured SRAM views the
# skew of clk_core at ss was 0.376 ns, over the 0.3 ns that the clock check allows. A clkbuf_8 there adds
# 0.22 ns at ss, which overshoots a lead under about 0.1 ns, so each of BRANCH_BUFFERS is tried in the new
# buffer's place and the one that leaves the smallest skew over all registers is kept, or none.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
# clock pins behind a net, through the tree's buffers
proc clock_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend pins "[string map {\\[ [ \\] ]} [$inst getName]]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {__(clk)?buf_|__clkinv_|__inv_} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pins {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return $pins
}
set registers [dict create]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![string match *u_macro/* $name]} {
    dict set registers $name free
  }
}
set branches {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set sinks {}
  foreach name [clock_sinks [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $output]]]] {
    if {[dict exists $registers $name]} {
      dict set registers $name gated
      lappend sinks $name
    }
  }
  if {[llength $sinks] > 0} {
    lappend branches [list $output $sinks]
  }
}
set free [dict keys [dict filter $registers value free]]
proc register_skew {pins} {
  set times [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
set all_registers [dict keys $registers]
set reference [mean_arrival $free]
global_route -start_incremental
set delayed 0
foreach branch $branches {
  lassign $branch output sinks
  set lead [expr {$reference - [mean_arrival $sinks]}]
  puts [format "eco: branch of %s, %d registers, %.3f ns ahead of the %d ungated registers" \
    [get_full_name $output] [llength $sinks] $lead [llength $free]]
  # the second revision keeps the first revision's clock tree
  if {$lead > $::env(BRANCH_LEAD) && $::env(ROUTED_REPAIR) ne "hold"} {
    set skew_before [register_skew $all_registers]
    set buffer [insert_buffer -net [get_full_name [get_nets -of_objects $output]] \
      -buffer_cell [lindex $::env(BRANCH_BUFFERS) 0] -buffer_name branch_delay]
    set best {}
    set best_skew $skew_before
    foreach cell $::env(BRANCH_BUFFERS) {
      replace_cell $buffer $cell
      set skew [register_skew $all_registers]
      puts [format "eco: with a %s after it, clk_core's skew is %.3f ns (%.3f ns without)" $cell $skew $skew_before]
      if {$skew < $best_skew - 0.001} {
        set best $cell
        set best_skew $skew
      }
    }
    if {$best eq ""} {
      remove_buffers [get_cells [get_full_name $buffer]]
      puts "eco: no buffer after [get_full_name $output]"
    } else {
      replace_cell $buffer $best
      puts [format "eco: a %s after %s, skew %.3f ns" $best [get_full_name $output] $best_skew]
      incr delayed
    }
  }
}

# Delay the earliest subtrees of clk_core. With the measured SRAM views placement takes the despreader's
# capture flops to the sample buffers' dout1 pins at the core's south edge, and the tree reaches its own
# branch there 0.265 ns apart inside itself and 0.08 ns ahead of the ungated registers, which are as wide:
# on that base the skew at ss was 0.344 ns with no branch buffer and 0.386 ns with a clkbuf_8, against the
# 0.3 ns of the clock check. So the earliest register's clock path is followed up from its leaf, and the
# highest net all of whose registers stay under the latest arrival gets the one of BRANCH_BUFFERS that
# leaves the least skew, as long as the skew shrinks.
proc clock_driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![regexp {__clkbuf_|__buf_} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc latest_of {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]]
}
set subtree_rounds 0
while {$::env(ROUTED_REPAIR) ne "hold" && $subtree_rounds < $::env(SUBTREE_ROUNDS)} {
  incr subtree_rounds
  set earliest {}
  set first 1e9
  set last -1e9
  foreach pin $all_registers {
    set time [get_property [get_pins $pin] arrival_max_rise]
    if {$time < $first} {
      set first $time
      set earliest $pin
    }
    set last [expr {max($last, $time)}]
  }
  set skew_before [expr {$last - $first}]

  # climb while the subtree's latest register keeps room for a buffer under the latest arrival
  set block [ord::get_db_block]
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $earliest]]]]
  set chosen NULL
  while {$net ne "NULL"} {
    set sinks [lsearch -all -inline -not -glob [clock_sinks $net] *u_macro/*]
    if {[llength $sinks] == 0 || [latest_of $sinks] > $last - $::env(SUBTREE_ROOM)} {
      break
    }
    set chosen $net
    set net [clock_driver_input $net]
  }
  if {$chosen eq "NULL"} {
    puts [format "eco: no subtree above %s has room, skew %.3f ns" $earliest $skew_before]
    break
  }
  set chosen_name [$chosen getName]
  set chosen_registers [llength [clock_sinks $chosen]]
  set buffer [insert_buffer -net $chosen_name -buffer_cell [lindex $::env(BRANCH_BUFFERS) 0] \
    -buffer_name subtree_delay]
  set best {}
  set best_skew $skew_before
  foreach cell $::env(BRANCH_BUFFERS) {
    replace_cell $buffer $cell
    set skew [register_skew $all_registers]
    if {$skew < $best_skew - 0.001} {
      set best $cell
      set best_skew $skew
    }
  }
  if {$best eq ""} {
    remove_buffers [get_cells [get_full_name $buffer]]
    puts [format "eco: a buffer on %s leaves no less skew than %.3f ns" $chosen_name $skew_before]
    break
  }
  replace_cell $buffer $best
  puts [format "eco: a %s on %s (%d registers) takes clk_core's skew from %.3f to %.3f ns" $best \
    $chosen_name $chosen_registers $skew_before $best_skew]
  incr delayed
}

detailed_placement
global_route -end_incremental
if {$delayed > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  extract_corners
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "eco: routed slack %.3f ns setup, %.3f ns hold, %d pins over a limit" $setup $hold $limits]
report_checks -path_delay min_max -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair on the extracted wires, and route again only the nets that the repair touched. Sign-off's
# extraction reads up to 40% more slew than this one at the far end of a long wire, and once read 0.80 ns at
# an SRAM data pin that this stage passed, so the first revision is always repaired to a wider slew margin.
# The late change repairs its own nets and must stay within its cell budget, so on its layout this stage
# repairs only what misses.
proc limit_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}
# A round that leaves a miss is followed by another, up to ECO_ROUNDS: the reroute of a round's repairs can
# leave a few long wires over the slew limit (4 pins on one trial at 90 MHz). A round that gains nothing ends
# the repair, since with the measured SRAM views the macros' reads miss setup whatever it does.
set round 0
set gained 1
# ROUTED_REPAIR is always, misses (setup, hold or a limit), or hold (hold alone: the late change repairs its own
# nets and judges their setup against the first revision's, and the first revision's nets stand as signed off).
while {$round < $::env(ECO_ROUNDS) && $gained && (($round == 0 && $::env(ROUTED_REPAIR) eq "always") \
    || ($setup < 0 && $::env(ROUTED_REPAIR) ne "hold") || $hold < 0 \
    || ($limits > 0 && $::env(ROUTED_REPAIR) ne "hold"))} {
  incr round
  set before [list $setup $hold $limits]
  # save the layout, to go back to if the round makes it worse
  write_db $::env(RESULTS_DIR)/eco_before_round.odb
  foreach corner {slow fast} {
    file copy -force $::env(RESULTS_DIR)/eco_$corner.spef $::env(RESULTS_DIR)/eco_before_round_$corner.spef
  }
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH)
  # Sign-off's extraction read up to 0.09 ns more setup than this stage's on the despreader's long paths, so
  # setup is repaired to a margin, with the repair's higher effort.
  repair_effort_begin
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  repair_effort_end
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco.rpt
  extract_corners
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set limits [limit_count]
  puts [format "eco: round %d repaired slack %.3f ns setup, %.3f ns hold, %d pins over a limit" $round $setup \
    $hold $limits]
  lassign $before setup_before hold_before limits_before
  set gained [expr {$setup > $setup_before + 0.001 || ($hold > $hold_before + 0.001 && $hold_before < 0) \
    || $limits < $limits_before}]
  set mended [expr {$hold_before < 0 && $hold > $hold_before + 0.001}]
  set worse [expr {!$mended && ($setup < $setup_before - 0.001 || ($hold < $hold_before - 0.001 && $hold < 0) \
    || $limits > $limits_before)}]
}
if {$round == 0} {
  puts "eco: nothing misses, the layout stays as routed"
}

# Go back to the layout before the last round when that round made setup, hold or a limit worse without
# mending hold. On the first base built with the measured macros' input checks, the one round could not mend
# the read data's setup or the macros' own dout slew, and its reroute took a new clkbuf_1 452 um round a
# 59 um gap (112.7 fF against a limit of 81.5 fF, 847 pins over a limit against 834). This stage's DRC and
# antenna reports are then the discarded round's, and the finishing stage checks the kept layout again.
if {$round > 0 && $worse} {
  lassign $before setup hold limits
  puts [format "eco: round %d made the layout worse, so the one before it is kept: %.3f ns setup, %.3f ns hold, %d pins over a limit" \
    $round $setup $hold $limits]
  file copy -force $::env(RESULTS_DIR)/eco_before_round.odb $::env(RESULTS_DIR)/eco.odb
  foreach corner {slow fast} {
    file copy -force $::env(RESULTS_DIR)/eco_before_round_$corner.spef $::env(RESULTS_DIR)/eco_$corner.spef
  }
} else {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  save_stage eco
}
