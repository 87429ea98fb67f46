# ============================================================================
# floorplan.tcl  Outline, rows, macros and pins of the hub
# ============================================================================

source [file dirname [info script]]/common.tcl

# ---------------------------------------------------------------- netlist

read_layouts
read_libraries
read_verilog $::env(NETLIST)
link_design $flow(top)

read_constraints $::env(SDC_FUNC)
check_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------- outline

# The scan swap follows this stage, so each flop counts at its scan twin's
# size, and the starting utilization is that of the scan netlist.
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
    return SDFLx${size}_ASAP7_75t_$vt
  }
  return ""
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die keeps release 3.0's height, which the east edge's pins need, and
# the core's width is sized for 46% starting utilization in steps of eight
# sites. The width frozen at RTL freeze is used; the derivation from the
# current netlist is printed beside it. The stage stops on an outline that
# breaks the height or the area goal.
set site_step [expr {8 * 0.054}]
lassign $flow(core_outline) core_width core_height
set sized_width [expr {$site_step * round(($cell_area + $macro_area) / $flow(utilization) / $core_height / $site_step)}]
set die_width  [expr {$core_width + 2 * $flow(core_margin)}]
set die_height [expr {$core_height + 2 * $flow(core_margin)}]
if {abs($die_height - $flow(die_height)) > 1e-6} {
  error [format "die height %.3f um, not %.3f um" $die_height $flow(die_height)]
}
if {$die_width * $die_height > $flow(die_area_max)} {
  error [format "die area %.1f um2 over the goal of %.0f um2" [expr {$die_width * $die_height}] $flow(die_area_max)]
}
if {abs($core_width / $site_step - round($core_width / $site_step)) > 1e-6} {
  error [format "core width %.3f um is not a whole number of eight-site steps" $core_width]
}
puts [format "floorplan: 46%% of the current netlist needs a core %.3f um wide, the frozen core is %.3f um" \
  $sized_width $core_width]

set margin $flow(core_margin)
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set die_ux  [expr {$core_ux + $margin}]
set die_uy  [expr {$core_uy + $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      $flow(site)
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, start utilization %.1f%%" \
  $cell_area $macro_area $die_ux $die_uy [expr {$die_ux * $die_uy}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------- macros

proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "macro query $master $pattern found [llength $found], expected $count"
  }
  return $found
}

proc macro_named {insts pattern} {
  set hits {}
  foreach inst $insts {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend hits $inst
    }
  }
  if {[llength $hits] != 1} {
    error "macro pattern $pattern matches [llength $hits] instances"
  }
  return [lindex $hits 0]
}

# Snap down or up to a grid, in um
proc snap {value step} {
  expr {$step * floor($value / $step + 1e-9)}
}

proc snap_up {value step} {
  expr {$step * ceil($value / $step - 1e-9)}
}

# One pair faces across a channel: the west macro is mirrored so that its
# pins face east, and the east macro keeps its pins on the west edge.
proc place_pair {west east x y} {
  global flow
  set width [expr {[[$west getMaster] getWidth] / 1000.0}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  set x_east [expr {$x + $width + $flow(macro_channel)}]
  place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation R0 -exact
  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
  }
  return [expr {$x_east + $width}]
}

set ingress    [find_macros $flow(large_macro) {^g_ingress\[[0-3]\]\..*u_buffer_(low|high)\.u_macro$} 8]
set queue      [find_macros $flow(large_macro) {^u_order_queue\..*u_buffer_(low|high)\.u_macro$} 2]
set scoreboard [find_macros $flow(small_macro) {^g_port\[[0-7]\]\..*u_counts\.u_macro$} 8]

set small_height [expr {[[[lindex $scoreboard 0] getMaster] getHeight] / 1000.0}]
set large_height [expr {[[[lindex $ingress 0] getMaster] getHeight] / 1000.0}]
set x_grid 0.432
set y_grid 0.048
set south_y $core_ly

# Ingress: ports 0 and 1 along the north edge, 3 and 2 along the south
# edge, the outer pair of each edge nearest the west pins.
set north_y [snap [expr {$core_uy - $large_height}] $y_grid]
set x_start [snap [expr {$core_lx + $flow(edge_band) + $flow(macro_halo)}] $x_grid]
foreach {outer inner y} [list 0 1 $north_y 3 2 $south_y] {
  set x $x_start
  foreach port [list $outer $inner] {
    set low  [macro_named $ingress "^g_ingress\\\[$port\\\]\\..*u_buffer_low\\."]
    set high [macro_named $ingress "^g_ingress\\\[$port\\\]\\..*u_buffer_high\\."]
    set x_end [place_pair $low $high $x $y]
    set x [snap_up [expr {$x_end + $flow(macro_gap)}] $x_grid]
  }
  set ingress_end $x_end
}

# Ordered queue: one facing pair in the middle band of the centre west
# zone. The band between the taller ingress rows is too low for it.
set pair_width  [expr {2 * [[[lindex $queue 0] getMaster] getWidth] / 1000.0 + $flow(macro_channel)}]
set zone_middle [expr {$core_lx + $core_width * ($flow(zone_west) + $flow(zone_centre_west)) / 2.0}]
set queue_x [snap [expr {$zone_middle - $pair_width / 2.0}] $x_grid]
set queue_y [snap [expr {$core_ly + ($core_height - $large_height) / 2.0}] $y_grid]
place_pair [macro_named $queue {u_buffer_low\.}] [macro_named $queue {u_buffer_high\.}] $queue_x $queue_y

# Scoreboards: ports 0 to 3 along the north edge and 4 to 7 along the
# south edge, in port order, the rows ending the east gap short of the core
# edge, where the east ports' edge registers stand between the rows
set small_width [expr {[[[lindex $scoreboard 0] getMaster] getWidth] / 1000.0}]
set rows_width  [expr {4 * $small_width + 2 * $flow(macro_channel) + $flow(macro_gap)}]
set east_start  [snap [expr {$core_ux - $flow(east_gap) - $rows_width}] $x_grid]
set north_y [snap [expr {$core_uy - $small_height}] $y_grid]
foreach {first y} [list 0 $north_y 4 $south_y] {
  set x $east_start
  foreach pair {0 2} {
    set west [macro_named $scoreboard "^g_port\\\[[expr {$first + $pair}]\\\]\\."]
    set east [macro_named $scoreboard "^g_port\\\[[expr {$first + $pair + 1}]\\\]\\."]
    set x_end [place_pair $west $east $x $y]
    set x [snap_up [expr {$x_end + $flow(macro_gap)}] $x_grid]
  }
  set scoreboard_end $x_end
}

# Each macro group must stay inside its zone, and the scoreboards clear
# the east gap
set west_end   [expr {$core_lx + $core_width * $flow(zone_west)}]
set middle     [expr {$core_lx + $core_width * $flow(zone_centre_west)}]
set east_begin [expr {$core_lx + $core_width * $flow(zone_centre)}]
if {$ingress_end + $flow(macro_halo) > $west_end} {
  error [format "ingress macros reach %.1f um, beyond the west zone's %.1f um" $ingress_end $west_end]
}
if {$queue_x - $flow(macro_halo) < $west_end || $queue_x + $pair_width + $flow(macro_halo) > $middle} {
  error [format "queue macros at %.1f to %.1f um leave the centre west zone of %.1f to %.1f um" \
    $queue_x [expr {$queue_x + $pair_width}] $west_end $middle]
}
if {$east_start - $flow(macro_halo) < $east_begin} {
  error [format "scoreboard macros start at %.1f um, ahead of the east zone's %.1f um" $east_start $east_begin]
}
if {$scoreboard_end > $core_ux - $flow(east_gap) + 1e-6} {
  error [format "scoreboard macros reach %.1f um, into the east gap" $scoreboard_end]
}
puts [format "floorplan: ingress rows to %.1f um, queue at %.1f to %.1f um, scoreboard rows %.1f to %.1f um, east gap %.1f um" \
  $ingress_end $queue_x [expr {$queue_x + $pair_width}] $east_start $scoreboard_end [expr {$core_ux - $scoreboard_end}]]

set faults [macro_faults]
if {[llength $faults]} {
  error "illegal macros: [join $faults {; }]"
}

# ---------------------------------------------------------------- channel blockages

# Soft blockages keep global placement out of the channels between facing
# macros, whose mouths would else crowd the router; repair and legalization
# may still use them.
foreach inst [concat $ingress $queue $scoreboard] {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMax] + round($flow(macro_halo) * $dbu)}] [$box yMin] \
    [expr {[$box xMax] + round(($flow(macro_channel) - $flow(macro_halo)) * $dbu)}] [$box yMax]]
  $blockage setSoft
}

# ---------------------------------------------------------------- pins

# Place a list of ports along one edge, from a start to an end coordinate,
# alternating between two layers. Each pin takes the first free track of
# its layer at or beyond its share of the span, and past the pin before.
proc place_edge_pins {edge ports layers from to} {
  global die_ux die_uy
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set direction [expr {$to < $from ? -1 : 1}]
  set step [expr {($to - $from) / double(max(1, $count - 1))}]
  set index 0
  set previous ""
  foreach port $ports {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [next_free_track $layer [expr {$from + $index * $step}] $direction $previous]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_ux $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set previous $along
    incr index
  }
}

# Track positions in use, by layer
array set taken {}

proc next_free_track {layer position direction previous} {
  global taken
  set tech  [[ord::get_db] getTech]
  set grid  [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set origin [expr {$origin / 1000.0}]
  set pitch  [expr {$pitch / 1000.0}]
  set track  [expr {round(($position - $origin) / $pitch)}]
  while {[info exists taken($layer,$track)] ||
         ($previous ne "" && ($origin + $track * $pitch - $previous) * $direction <= 0)} {
    incr track $direction
  }
  set taken($layer,$track) 1
  return [expr {$origin + $track * $pitch}]
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc ingress_pins {port} {
  concat ing${port}_valid [bus ing${port}_msg 128] ing${port}_ready
}

# West edge, north to south: ing0, ing1, the completion port, ing2, ing3
set west_groups [list \
  [ingress_pins 0] \
  [ingress_pins 1] \
  [concat cpl_valid [bus cpl_source 8] [bus cpl_epoch 8]] \
  [ingress_pins 2] \
  [ingress_pins 3]]

# East edge, north to south: one slice of equal height for each agent port
set east_groups {}
for {set port 0} {$port < 8} {incr port} {
  lappend east_groups [concat mc${port}_valid [bus mc${port}_msg 128] mc${port}_credit \
    ack${port}_valid [bus ack${port}_agent 4] [bus ack${port}_epoch 8] [bus ack${port}_count 4]]
}

set edge_top    [expr {$die_uy - $flow(pin_corner_space)}]
set edge_bottom $flow(pin_corner_space)
set gap         $flow(pin_group_gap)

# West groups share the edge in proportion to their pin counts
set west_total [tcl::mathop::+ {*}[lmap group $west_groups {llength $group}]]
set west_pitch [expr {($edge_top - $edge_bottom - $gap * ([llength $west_groups] - 1)) / double($west_total)}]
set top $edge_top
foreach group $west_groups {
  set bottom [expr {$top - $west_pitch * ([llength $group] - 1)}]
  place_edge_pins west $group $flow(pins_west_east) $top $bottom
  set top [expr {$bottom - $west_pitch - $gap}]
}

set slice [expr {($edge_top - $edge_bottom) / 8.0}]
set top $edge_top
foreach group $east_groups {
  place_edge_pins east $group $flow(pins_west_east) $top [expr {$top - $slice + $gap}]
  set top [expr {$top - $slice}]
}

# South edge, west to east: register port, clocks and resets, test ports
set register_pins [concat reg_req reg_write [bus reg_addr 16] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
set clock_pins    {mgmt_rst_n mgmt_clk clk rst_n}
set test_pins     {scan_en test_mode}
for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set register_from [expr {$core_lx + $core_width * $flow(pins_register_at)}]
set clock_from    [expr {$core_lx + $core_width * $flow(pins_clock_at)}]
set test_from     [expr {$core_lx + $core_width * $flow(pins_test_at)}]
place_edge_pins south $register_pins $flow(pins_south) $register_from [expr {$register_from + 0.2 * [llength $register_pins]}]
place_edge_pins south $clock_pins    $flow(pins_south) $clock_from    [expr {$clock_from + 3.0}]
place_edge_pins south $test_pins     $flow(pins_south) $test_from     [expr {$test_from + 0.4 * [llength $test_pins]}]

# Every port must have a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# ---------------------------------------------------------------- ties

# Each tied pin gets its own tie cell, placed next to it
repair_tie_fanout

# ---------------------------------------------------------------- save

save_stage floorplan
