# Hooks of the placement and routing tool, sourced by flow/load.tcl in every layout session. The layout
# scripts call these procedures where the tool offers more than OpenROAD's commands.

# Effort of the repair on extracted wires, around repair_timing in flow/eco.tcl and flow/late_change.tcl:
# the tool's higher effort adds to setup repair and places again on new logic.
proc repair_effort_begin {} {
  set_effort $::env(ECO_EFFORT)
}

proc repair_effort_end {} {
  set_effort normal
}
