# Transitions on a metal stepping's changed nets at one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# every pin of every changed net, with its worst transition
set names {}
set handle [open $::env(METAL_CHANGED_NETS)]
while {[gets $handle line] >= 0} {
  set name [string trim $line]
  if {$name ne "" && [string index $name 0] ne "#"} {
    lappend names $name
  }
}
close $handle
if {[llength $names] == 0} {
  error "stepping_slew: $::env(METAL_CHANGED_NETS) names no net"
}
file mkdir [file dirname $::env(SLEW_FILE)]
set output [open $::env(SLEW_FILE).tmp w]
puts $output "# net pin transition_ns, corner $::env(CORNER)"
set count 0
foreach name $names {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {[llength $net] != 1} {
    error "stepping_slew: no net $name in the final layout"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "stepping_slew: no transition at [get_full_name $pin]"
    }
    puts $output [format "%s %s %.3f" [get_full_name $net] [get_full_name $pin] $slew]
    incr count
  }
}
close $output
file rename -force $::env(SLEW_FILE).tmp $::env(SLEW_FILE)
puts "stepping_slew: wrote $count pins of [llength $names] changed nets to $::env(SLEW_FILE)"
