# Scan flops in place of plain ones

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet [get_name [get_nets -of_objects [get_ports scan_en]]]]

# Every sky130 flop has a twin with the same name behind an s (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1).
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix cell]} {
    return ""
  }
  set twin [$::db findMaster ${prefix}s$cell]
  if {$twin eq "NULL"} {
    error "scan_swap: $name has no scan twin"
  }
  return $twin
}

# Replace each flop by its twin under the same name. The scan input takes the flop's own output until the
# chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $nets Q]
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops now scan flops"
if {$swapped == 0} {
  error "scan_swap: no flop found"
}

save_stage scan
