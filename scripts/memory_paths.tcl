# Worst paths through the SRAM macros, by class

# load the layout as sign-off times it: one corner, its parasitics, the functional mode
foreach lib [concat $::env(CELL_LIB) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# classes of macro pins
set macros [get_cells -hierarchical *u_macro]
proc macro_pins {pattern} {
  set pins {}
  foreach macro $::macros {
    foreach pin [get_pins -quiet [get_full_name $macro]/$pattern] {
      if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set bank_selects {}
foreach pin [concat [macro_pins csb0] [macro_pins csb1]] {
  if {[string match u_work_bank* [get_full_name $pin]]} {
    lappend bank_selects $pin
  }
}
set classes [list \
  read_data_port0 [list -through [macro_pins dout0*]] \
  read_data_port1 [list -through [macro_pins dout1*]] \
  into_macro_port0 [list -to [concat [macro_pins addr0*] [macro_pins din0*] [macro_pins wmask0*] [macro_pins web0] [macro_pins csb0]]] \
  into_macro_port1 [list -to [concat [macro_pins addr1*] [macro_pins csb1]]] \
  work_bank_selects [list -to $bank_selects]]

# report the worst setup and hold path of each class
set handle [open $::env(REPORT_FILE) w]
puts $handle [join {class check slack startpoint endpoint arrival required launch} \t]
foreach {class selection} $classes {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$selection]
    if {[llength $paths] == 0} {
      error "memory_paths: no $check path in class $class"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [format %.3f [get_property $path slack]]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    # the clock's arrival at a macro startpoint's clock pin, edge included, from the expanded report
    set launch ""
    if {[string match read_data_* $class]} {
      set scratch $::env(REPORT_FILE).path
      sta::redirect_file_begin $scratch
      report_checks -path_delay $delay {*}$selection -format full_clock_expanded -digits 3
      sta::redirect_file_end
      set channel [open $scratch]
      set text [read $channel]
      close $channel
      file delete $scratch
      if {![regexp -line {^\s*\S+\s+(\S+)\s+\S+\s+\S*u_macro/clk[01] \(} $text -> launch]} {
        error "memory_paths: no macro clock pin in the $check path of $class"
      }
    }
    set required [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
    set arrival [format %.3f $arrival]
    set required [format %.3f $required]
    puts $handle [join [list $class $check $slack $start $end $arrival $required $launch] \t]
    puts "memory_paths: $class $check $slack $start -> $end"
  }
}
close $handle
