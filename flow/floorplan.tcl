# Floorplan of Dolomite-ACQ

source $::env(SCRIPTS_DIR)/load.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep the hazard unit's stall net whole through repair, as synthesis does, so that the late change can
# drive it from new logic.
set_dont_touch [get_nets stall]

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

# width and height as placed, a quarter turn swapping them
proc placed_size {wrapper orientation} {
  set master [[macro $wrapper] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Rows of macros, west to east, each entry WRAPPER:ORIENTATION. The channel lists give the gap west of each
# macro and then the gap at the row's east end, each sized in the specification from the pins on the edges
# beside it.
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set halo $::env(MACRO_HALO)
set core_margin $::env(CORE_MARGIN)
foreach side {north south} {
  set row($side) {}
  foreach entry $::env([string toupper $side]_ROW) {
    lassign [split $entry :] wrapper orientation outer
    lappend row($side) $wrapper
    set orient($wrapper) $orientation
    set outer_channel($wrapper) [expr {$outer eq "" ? $::env([string toupper $side]_OUTER_CHANNEL) : $outer}]
    set size($wrapper) [placed_size $wrapper $orientation]
  }
  set channels($side) $::env([string toupper $side]_CHANNELS)
  if {[llength $channels($side)] != [llength $row($side)] + 1} {
    error "floorplan: $side row needs one channel west of each macro and one at its east end"
  }
}

# The north row and its channels set the core length, and the 3:1 outline the height.
set core_width 0.0
foreach wrapper $row(north) gap [lrange $channels(north) 0 end-1] {
  set core_width [expr {[snap [expr {$core_width + $gap}] $site_width] + [lindex $size($wrapper) 0]}]
}
set core_width [snap [expr {$core_width + [lindex $channels(north) end]}] $site_width]
set core_x [snap $core_margin $site_width]
set core_y [snap $core_margin $row_height]
set die_width [expr {$core_x * 2 + $core_width}]
set core_height [expr {floor(($die_width / 3.0 - 2 * $core_y) / $row_height) * $row_height}]
set die_height [expr {$core_y * 2 + $core_height}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top] -site [$site getName]
source $::env(PLATFORM_DIR)/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

proc snap_down {y} {
  return [expr {$::core_y + floor(($y - $::core_y) / $::row_height) * $::row_height}]
}

proc snap_up {y} {
  return [expr {$::core_y + ceil(($y - $::core_y) / $::row_height) * $::row_height}]
}

# Hang the north row below its outer channel, from the west. The south row stands on its outer channel and
# is laid from the east, so that its work banks come under those of the north row as near as its channels
# allow, and the room left at its west end takes the ingress and bus logic beside the sample pins.
set x $core_x
foreach wrapper $row(north) gap [lrange $channels(north) 0 end-1] {
  set x [snap [expr {$x + $gap}] $site_width]
  lassign $size($wrapper) width height
  set place($wrapper) [list $x [expr {$core_top - $outer_channel($wrapper) - $height}]]
  set x [expr {$x + $width}]
}
if {$::env(SOUTH_ROOM) eq "west"} {
  set x $core_right
  foreach wrapper [lreverse $row(south)] gap [lreverse [lrange $channels(south) 1 end]] {
    lassign $size($wrapper) width height
    set x [expr {floor(($x - $gap - $width) / $site_width) * $site_width}]
    set place($wrapper) [list $x [snap_up [expr {$core_y + $outer_channel($wrapper)}]]]
  }
} else {
  set x $core_x
  foreach wrapper $row(south) gap [lrange $channels(south) 0 end-1] {
    lassign $size($wrapper) width height
    set x [snap [expr {$x + $gap}] $site_width]
    set place($wrapper) [list $x [snap_up [expr {$core_y + $outer_channel($wrapper)}]]]
    set x [expr {$x + $width}]
  }
}

foreach wrapper [concat $row(north) $row(south)] {
  set inst [macro $wrapper]
  place_macro -macro_name [$inst getName] -location $place($wrapper) -orientation $orient($wrapper) -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set bbox($wrapper) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  puts [format "floorplan: %-18s %-5s at (%.2f, %.2f) to (%.2f, %.2f)" $wrapper [$inst getOrient] {*}$bbox($wrapper)]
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

# Keep each macro with its halo, the channels between macros and at the row ends, and the outer channel
# free of cells. A channel reaches as far into the band as the lower of the two macros beside it.
set kept {}
set buffer_rows {}
foreach side {north south} {
  set previous_edge $core_x
  set previous_reach {}
  set previous_turned 0
  foreach wrapper [concat $row($side) {{}}] {
    if {$wrapper ne {}} {
      lassign $bbox($wrapper) left bottom right top
      set reach [expr {$side eq "north" ? [snap_down [expr {$bottom - $halo}]] : [snap_up [expr {$top + $halo}]]}]
      set channel_right $left
    } else {
      set reach {}
      set channel_right $core_right
    }
    set reaches [concat $previous_reach $reach]
    set deepest [expr {$side eq "north" ? [tcl::mathfunc::min {*}$reaches] : [tcl::mathfunc::max {*}$reaches]}]
    set next_turned [expr {$wrapper ne {} && $side eq "north" && $orient($wrapper) eq "MYR90"}]
    if {$channel_right > $previous_edge && ($previous_turned || $next_turned)} {
      set middle_left [expr {$previous_edge + $halo}]
      set middle_right [expr {$channel_right - $halo}]
      foreach box [list [list $previous_edge $deepest $middle_left $core_top] \
          [list $middle_right $deepest $channel_right $core_top]] {
        lappend kept $box
      }
      lappend buffer_rows [list $middle_left $deepest $middle_right $core_top]
    } elseif {$channel_right > $previous_edge} {
      lappend kept [expr {$side eq "north" ? [list $previous_edge $deepest $channel_right $core_top] :
        [list $previous_edge $core_y $channel_right $deepest]}]
    }
    set previous_turned 0
    if {$wrapper ne {}} {
      set previous_turned [expr {$side eq "north" && $orient($wrapper) eq "R90"}]
      set outer_edge [expr {$side eq "north" ? $core_top : $core_y}]
      if {$outer_channel($wrapper) > $::env([string toupper $side]_OUTER_CHANNEL)} {
        set outer_edge [expr {$side eq "north" ? [snap_up [expr {$top + $halo}]] : [snap_down [expr {$bottom - $halo}]]}]
        set rows [expr {$side eq "north" ? [list $left $outer_edge $right $core_top] : [list $left $core_y $right $outer_edge]}]
        lappend buffer_rows $rows
      }
      lappend kept [expr {$side eq "north" ? [list $left $reach $right $outer_edge] :
        [list $left $outer_edge $right $reach]}]
      set previous_edge $right
      set previous_reach $reach
    }
  }
}

# The south row's open end stays free for logic, so the channel beyond its end macro is kept only beside
# that macro's halo.
if {$::env(SOUTH_ROOM) eq "west"} {
  lassign $bbox([lindex $row(south) 0]) left bottom right top
  set room_left $core_x
  set room_right [expr {$left - $halo}]
} else {
  lassign $bbox([lindex $row(south) end]) left bottom right top
  set room_left [expr {$right + $halo}]
  set room_right $core_right
}
set kept [lmap box $kept {
  lassign $box box_left box_bottom box_right box_top
  if {$box_bottom == $core_y && $box_left == $core_x && $box_right == $left && $::env(SOUTH_ROOM) eq "west"} {
    list $room_right $core_y $left $box_top
  } elseif {$box_bottom == $core_y && $box_left == $right && $box_right == $core_right && $::env(SOUTH_ROOM) eq "east"} {
    list $right $core_y $room_left $box_top
  } else {
    set box
  }
}]
foreach box $kept {
  create_blockage -region $box
  cut_rows_in $box
  puts [format "floorplan: (%.2f, %.2f) to (%.2f, %.2f) kept free of cells" {*}$box]
}

# A macro whose read port faces a wider outer channel keeps rows there for the buffers that repair puts at
# its pins, since an SRAM output can drive only about 28 fF, and so does the channel east of a north macro
# turned R90, whose read data lies along that edge. Placement leaves them nearly empty.
foreach box $buffer_rows {
  create_blockage -region $box -max_density $::env(OUTER_ROW_DENSITY)
  puts [format "floorplan: rows for buffers (%.2f, %.2f) to (%.2f, %.2f)" {*}$box]
}

# band between the rows
set band_top [tcl::mathfunc::min {*}[lmap wrapper $row(north) { snap_down [expr {[lindex $bbox($wrapper) 1] - $halo}] }]]
set band_top_cluster [snap_down [expr {[lindex $bbox(u_work_bank0) 1] - $halo}]]
set band_bottom [snap_up [expr {[lindex $bbox(u_work_bank2) 3] + $halo}]]
set band_middle [expr {($band_bottom + $band_top_cluster) / 2}]
set centre [expr {([lindex $bbox(u_work_bank0) 2] + [lindex $bbox(u_work_bank1) 0]) / 2.0}]
puts [format "floorplan: band %.2f um high at the cluster, its centre channel at x = %.2f" \
  [expr {$band_top_cluster - $band_bottom}] $centre]

# Put taps at most 14 um apart along every row. Rows already end a halo away from the macros, and the tap
# cell's own halo is kept small, because with the full halo the buffer rows beside the turned macro got none.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 1 -halo_width_y 1

# Pins by edge, each edge's pins as one group in the order of the first release, which the chip top is
# drawn to: samples on the south edge below the open end of the south row, results over the cluster's
# centre channel within the middle third of the north edge, and AHB, interrupt, clocks, resets and scan on the west edge below the first north macro.
# The pin placer then slides each group along its span to its logic.
set west_top [expr {[lindex $bbox([lindex $row(north) 0]) 1] - $halo}]
set span(west) left:[expr {$core_y + 20}]-$west_top
set span(south) bottom:[expr {max($room_left + $halo, $core_x + 20)}]-[expr {min($room_right - $halo, $core_right - 20)}]
set result_first [expr {max($centre - $::env(RESULT_PIN_SPAN) / 2.0, $die_width / 3.0 + 5)}]
set span(north) top:$result_first-[expr {min($result_first + $::env(RESULT_PIN_SPAN), $die_width * 2.0 / 3.0 - 5)}]

set handle [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lassign $line edge order name
  lappend order_of($edge) $name
}
close $handle
set ordered 0
foreach edge [array names order_of] {
  if {![info exists span($edge)]} {
    error "floorplan: no span for pins on the $edge edge"
  }
  set_io_pin_constraint -pin_names $order_of($edge) -region $span($edge) -group -order
  incr ordered [llength $order_of($edge)]
}
if {$ordered != [llength [get_ports *]]} {
  error "floorplan: the pin order lists $ordered pins, the design has [llength [get_ports *]] ports"
}
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

save_stage floorplan
