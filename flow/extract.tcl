# Parasitics and clock figures at one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set corner $::env(CORNER)

# extract with the kit's rules for the corner and time on the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir [file dirname $::env(SPEF_FILE)]
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $corner"

# slack of the main mode, in all and by clock
foreach side {max min} check {setup hold} {
  puts $report [format "slack %s wns %.3f tns %.3f" $check [worst_slack -$side] [total_negative_slack -$side]]
  foreach clock {clk_core clk_fabric} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay $side] 0]
    puts $report [format "slack %s %s wns %.3f" $check $clock [get_property $path slack]]
  }
}

# Worst setup paths of each clock, and the stall path from the read positions through the hazard compare
# to the port 1 selects of the four work banks, which the specification names as its known risk.
sta::redirect_file_begin $::env(PATH_REPORT)
foreach clock {clk_core clk_fabric} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1 -format end
}
set selects [get_pins u_work_bank*.u_macro/csb1]
report_checks -path_delay max -to $selects -group_path_count 4 -endpoint_path_count 1 -format end
report_checks -path_delay max -to $selects -fields {fanout cap slew} -digits 3
sta::redirect_file_end

# time each clock by its own latencies, without the derates, which belong to the paths and not the tree
unset_timing_derate

# latency of every register and of every macro clock pin
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    error "extract: no clock arrival at [get_full_name $pin]"
  }
  return $time
}
# The timer counts the SRAMs' clock pins among the registers, so the macros are told apart by their master
# in the database, which is a block, and counted apart.
proc on_macro {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [[$inst getMaster] isBlock]
}
foreach clock {clk_core clk_fabric} {
  set times {}
  set macro_pins 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[on_macro $pin]} {
      # a clock pin that the wrapper ties low takes no clock and is not counted
      if {[llength [get_property $pin clocks]] > 0} {
        incr macro_pins
      }
      continue
    }
    lappend times [arrival $pin]
  }
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  puts $report [format "clock %s registers %d macro_pins %d latency %.3f %.3f skew %.3f" $clock [llength $times] \
    $macro_pins $first $last [expr {$last - $first}]]
}

# Each SRAM clock pin against the registers that drive its inputs and capture its outputs.
foreach macro [get_cells *u_macro] {
  set name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] */clk*]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set registers {}
  foreach cell [concat [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
      [get_fanout -from $outputs -flat -only_cells -endpoints_only]] {
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      dict set registers [get_full_name $cell] [arrival $clock_pin]
    }
  }
  if {[dict size $registers] == 0} {
    error "extract: no register drives or captures $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  foreach port {clk0 clk1} {
    # a port that the wrapper never selects has its clock tied low, and takes no branch of the tree
    set clock_pin [get_pins $name/$port]
    set net [get_nets -quiet -of_objects $clock_pin]
    if {[llength $net] == 0 || [llength [get_property $clock_pin clocks]] == 0} {
      puts $report [format "macro %s %s unclocked" $name $port]
      continue
    }
    set time [arrival $clock_pin]
    puts $report [format "macro %s %s latency %.3f registers %d mean %.3f offset %+.3f" $name $port $time \
      [dict size $registers] $mean [expr {$time - $mean}]]
  }
}
close $report
puts "extract: wrote $::env(SPEF_FILE) and $::env(CLOCK_REPORT)"
