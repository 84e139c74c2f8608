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
# skew of clk_core at ss was 0.376 ns, over the 0.3 ns that the clock check allows.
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
    insert_buffer -net [get_full_name [get_nets -of_objects $output]] -buffer_cell $::env(BRANCH_BUFFER) \
      -buffer_name branch_delay
    puts "eco: a $::env(BRANCH_BUFFER) after [get_full_name $output]"
    incr delayed
  }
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
}
if {$round == 0} {
  puts "eco: nothing misses, the layout stays as routed"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage eco
