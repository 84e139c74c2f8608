# Floorplan of Dolomite-ACQ

source $::env(SCRIPTS_DIR)/load.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-6) * $pitch * 1000) / 1000.0}]
}

# find each macro by the wrapper that holds it
proc macro {wrapper} {
  set inst [$::block findInst $wrapper.u_macro]
  if {$inst eq "NULL"} {
    error "floorplan: no macro under $wrapper"
  }
  return $inst
}

proc macro_size {wrapper} {
  set master [[macro $wrapper] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Rows of macros, west to east. The work banks form a 2x2 cluster across the logic band, the code spectrum
# and twiddle macros lie outboard of it in the north row, and the sample buffers flank it in the south row.
set north_row {u_code_spectrum0 u_twiddle u_work_bank0 u_work_bank1 u_code_spectrum1}
set south_row {u_sample_buffer0 u_work_bank2 u_work_bank3 u_sample_buffer1}

# Port 0 faces the band except on the work banks, whose read port 1 faces it. Each bank turns its port-1
# side edge to the cluster's centre channel, so that the stall path stays inside the cluster.
array set orientation {
  u_code_spectrum0 R0    u_twiddle R0    u_code_spectrum1 R0
  u_work_bank0 MX        u_work_bank1 R180
  u_work_bank2 R0        u_work_bank3 MY
  u_sample_buffer0 MX    u_sample_buffer1 MX
}

# margins in microns
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set channel $::env(MACRO_CHANNEL)
set outer_channel $::env(MACRO_OUTER_CHANNEL)
set halo $::env(MACRO_HALO)
set core_margin $::env(CORE_MARGIN)

# size the core from the north row and its six channels, then the 3:1 outline
set core_width [expr {($channel) * ([llength $north_row] + 1)}]
foreach wrapper $north_row {
  set core_width [expr {$core_width + [lindex [macro_size $wrapper] 0]}]
}
set core_width [snap $core_width $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_height [snap [expr {$die_width / 3.0 - 2 * $core_margin}] $row_height]
set core_x [snap $core_margin $site_width]
set core_y [snap $core_margin $row_height]
set die_width [expr {$core_x * 2 + $core_width}]
set die_height [expr {$core_y * 2 + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site [$site getName]
source $::env(PLATFORM_DIR)/make_tracks.tcl
puts "floorplan: die $die_width x $die_height um, core $core_width x $core_height um"

# The work banks of both rows share columns, and the cluster sits as near the centre as the three outboard
# macros allow.
set core_top [expr {$core_y + $core_height}]
set x [expr {$core_x + $channel}]
foreach wrapper $north_row {
  lassign [macro_size $wrapper] width height
  set y [expr {$core_top - $outer_channel - $height}]
  if {$outer_channel < 14} {
    set y [expr {$core_top - $height}]
  }
  set column($wrapper) $x
  set place($wrapper) [list $x [expr {$core_y + floor(($y - $core_y) / $row_height) * $row_height}]]
  set x [snap [expr {$x + $width + $channel}] $site_width]
}

set column(u_work_bank2) $column(u_work_bank0)
set column(u_work_bank3) $column(u_work_bank1)
lassign [macro_size u_sample_buffer0] width height
set column(u_sample_buffer0) [snap [expr {$column(u_work_bank2) - $channel - $width}] $site_width]
set column(u_sample_buffer1) $column(u_code_spectrum1)
set south_y [snap [expr {$core_y + $outer_channel}] $row_height]
if {$outer_channel < 14} {
  set south_y $core_y
}
foreach wrapper $south_row {
  set place($wrapper) [list $column($wrapper) $south_y]
}

foreach wrapper [concat $north_row $south_row] {
  set inst [macro $wrapper]
  place_macro -macro_name [$inst getName] -location $place($wrapper) -orientation $orientation($wrapper) -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-18s %-5s at (%.2f, %.2f) to (%.2f, %.2f)" $wrapper [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The macro rows with their channels, halos and the outer channel form two strips that are kept free of
# cells. A row-end gap narrower than a macro counts as a channel.
proc row_strip {row side} {
  set xs {}
  set ys {}
  foreach wrapper $row {
    set box [[macro $wrapper] getBBox]
    lappend xs [um [$box xMin]] [um [$box xMax]]
    lappend ys [um [$box yMin]] [um [$box yMax]]
  }
  set left [expr {[tcl::mathfunc::min {*}$xs] - $::halo}]
  set right [expr {[tcl::mathfunc::max {*}$xs] + $::halo}]
  if {$left - $::core_x < 2 * $::channel} {
    set left $::core_x
  }
  if {$::core_x + $::core_width - $right < 2 * $::channel} {
    set right [expr {$::core_x + $::core_width}]
  }
  if {$side eq "north"} {
    set bottom [expr {[tcl::mathfunc::min {*}$ys] - $::halo}]
    set bottom [expr {$::core_y + floor(($bottom - $::core_y) / $::row_height) * $::row_height}]
    return [list $left $bottom $right $::core_top]
  }
  set top [expr {[tcl::mathfunc::max {*}$ys] + $::halo}]
  set top [expr {$::core_y + ceil(($top - $::core_y) / $::row_height) * $::row_height}]
  return [list $left $::core_y $right $top]
}

# Cut the rows that a box covers, keeping the pieces on either side.
proc cut_rows_in {box} {
  lassign [lmap value $box { expr {round($value * $::dbu)} }] left bottom right top
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top} continue
    if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_x [$row_box xMin]
    set origin_y [$row_box yMin]
    set end_x [$row_box xMax]
    odb::dbRow_destroy $row
    set sites_left [expr {($left - $origin_x) / $pitch}]
    if {$sites_left > 0} {
      odb::dbRow_create $::block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $sites_left $pitch
    }
    set start_right [expr {$origin_x + int(ceil(double($right - $origin_x) / $pitch)) * $pitch}]
    set sites_right [expr {($end_x - $start_right) / $pitch}]
    if {$sites_right > 0} {
      odb::dbRow_create $::block ${name}_e $site $start_right $origin_y $orient HORIZONTAL $sites_right $pitch
    }
  }
}

# Block both strips for placement and take their rows away. The sample buffers turn their port-1 read data
# to the outer channel, where no cell could buffer it, so the channel below them keeps its rows. Placement
# leaves these rows nearly empty for the buffers that repair puts at the pins, since logic placed there
# would sit a side channel away from the band.
set strips [list [row_strip $north_row north] [row_strip $south_row south]]
lassign [lindex $strips 1] left bottom right top
set macro_bottom [tcl::mathfunc::min {*}[lmap wrapper $south_row { um [[[macro $wrapper] getBBox] yMin] }]]
set macro_bottom [expr {$core_y + floor(($macro_bottom - $halo - $core_y) / $row_height) * $row_height}]
set blocked [list [lindex $strips 0] [list $left $macro_bottom $right $top]]
set x $left
foreach wrapper {u_sample_buffer0 u_sample_buffer1} {
  set box [[macro $wrapper] getBBox]
  if {[um [$box xMin]] > $x} {
    lappend blocked [list $x $bottom [um [$box xMin]] $macro_bottom]
  }
  set x [um [$box xMax]]
  set rows [list [um [$box xMin]] $bottom $x $macro_bottom]
  create_blockage -region $rows -max_density $::env(OUTER_ROW_DENSITY)
  puts [format "floorplan: rows for buffers (%.2f, %.2f) to (%.2f, %.2f)" {*}$rows]
}
if {$x < $right} {
  lappend blocked [list $x $bottom $right $macro_bottom]
}
foreach box $blocked {
  create_blockage -region $box
  cut_rows_in $box
  puts [format "floorplan: (%.2f, %.2f) to (%.2f, %.2f) kept free of cells" {*}$box]
}

# Leave room in the band for the later change: the bridge's response logic at the west end, the
# code-spectrum port mux beside the twiddle macro, and the sequencer's stall at the cluster's centre.
set band_bottom [lindex [lindex $strips 1] 3]
set band_top [lindex [lindex $strips 0] 1]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set centre [expr {$column(u_work_bank1) - $channel / 2.0}]
set eco_width $::env(ECO_ROOM_WIDTH)
set eco_height $::env(ECO_ROOM_HEIGHT)
foreach {name x y} [list \
    bridge [expr {$core_x + 2 * $channel}] $band_middle \
    code_spectrum_mux [expr {$column(u_twiddle) - $channel / 2.0}] [expr {$band_top - $eco_height}] \
    sequencer_stall [expr {$centre - $eco_width / 2.0}] [expr {$band_middle - $eco_height / 2.0}]] {
  set room [list $x $y [expr {$x + $eco_width}] [expr {$y + $eco_height}]]
  create_blockage -region $room -max_density $::env(ECO_ROOM_DENSITY)
  odb::dbStringProperty_create $::block eco_room_$name $room
  puts [format "floorplan: room for the later change (%s) at (%.2f, %.2f)" $name $x $y]
}

# The read ports of all four work banks meet at the mouths of the cluster's centre channel, where global
# routing overflowed. Keep the cells thinner there during placement.
foreach y [list $band_top [expr {$band_bottom + $::env(MOUTH_HEIGHT)}]] {
  set mouth [list [expr {$centre - $::env(MOUTH_WIDTH) / 2.0}] [expr {$y - $::env(MOUTH_HEIGHT)}] \
    [expr {$centre + $::env(MOUTH_WIDTH) / 2.0}] $y]
  create_blockage -region $mouth -max_density $::env(MOUTH_DENSITY)
  puts [format "floorplan: mouth of the centre channel (%.2f, %.2f) to (%.2f, %.2f) kept thin" {*}$mouth]
}

# taps, at most 14 um apart along every row
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

# Pins by edge: samples in the south-west beside the first sample buffer and the ingress logic, results over
# the cluster's centre channel, and AHB, interrupt, clocks, resets and scan on the west edge.
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_name $port }]
}
set sample_end [expr {$column(u_sample_buffer0) - $halo}]
set_io_pin_constraint -pin_names [port_names {smp_*}] \
  -region bottom:[expr {$core_x + $channel}]-$sample_end
set_io_pin_constraint -pin_names [port_names {res_*}] \
  -region top:[expr {$centre - $::env(RESULT_PIN_SPAN) / 2.0}]-[expr {$centre + $::env(RESULT_PIN_SPAN) / 2.0}]
set_io_pin_constraint -pin_names [port_names {ahb_* irq clk_* *_rst_n scan_* test_mode}] \
  -region left:[expr {$core_y + $halo}]-[expr {$band_top - $halo}]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 20 \
  -min_distance 2 -min_distance_in_tracks

save_stage floorplan
