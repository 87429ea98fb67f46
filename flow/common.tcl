# ============================================================================
# common.tcl  Settings, libraries and checkpoints for every stage
# ============================================================================

source [file dirname [info script]]/settings.tcl
if {[info exists ::env(FLOW_SETTINGS_EXTRA)] && $::env(FLOW_SETTINGS_EXTRA) ne ""} {
  source $::env(FLOW_SETTINGS_EXTRA)
}

set platform  $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set lib_dir   $platform/lib/NLDM

set_thread_count $::env(THREADS)
set stage_began [clock seconds]

# ---------------------------------------------------------------- libraries

proc read_libraries {{tag SS}} {
  global platform lib_dir
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

proc read_layouts {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
}

# ---------------------------------------------------------------- constraints

# A constraint that matches nothing only warns while it is read, so every
# warning of the timer during the read stops the stage.
proc read_constraints {file {mode ""}} {
  utl::teeStringBegin
  if {$mode eq ""} {
    set failed [catch {read_sdc $file} message]
  } else {
    set failed [catch {read_sdc -mode $mode $file} message]
  }
  set text [utl::teeStringEnd]
  if {$failed} {
    error "constraints $file: $message"
  }
  # With two corners loaded, a constraint on library cells also names the
  # fast corner's twins, to which no instance links (STA-3526), and the
  # fast XNOR and XOR cells carry an arc group that the slow ones lack
  # (STA-1122). A second mode notes that the first has two scenes
  # (STA-1556). These come from the session, not from the file.
  set warnings [lsearch -all -inline -not -regexp \
    [regexp -all -inline -line {^\[WARNING STA-.*$} $text] {^\[WARNING STA-(3526|1122|1556)\]}]
  if {[llength $warnings]} {
    error "constraints $file: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc read_timing_setup {} {
  global platform flow
  read_libraries
  read_constraints $::env(SDC_FUNC)
  set_dont_use $flow(dont_use)
  source $platform/setRC.tcl
  set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
}

# Behind the clock tree every stage times two corners: slow cells for
# setup and fast cells for hold. The register files have a typical view
# only, which both corners read under the SDC's derate.
proc read_corner_setup {} {
  global platform flow lib_dir
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  }
  read_modes
  set_cell_choice
  source $platform/setRC.tcl
  set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
}

# Functional mode times both corners. Scan shift joins it with the fast
# corner alone, so that hold repair sees the shift paths too; its setup at
# 100 MHz is left to sign-off.
proc read_modes {} {
  read_constraints $::env(SDC_FUNC) func
  read_constraints $::env(SDC_SHIFT) shift
  if {"shift_fast" ni [lmap scene [get_scenes] {get_name $scene}]} {
    set fast [lmap library [get_libs -quiet *_FF_*] {get_name $library}]
    define_scene shift_fast -mode shift -liberty [concat $fast fakeregfile_64x64 fakeregfile_128x64]
  }
  set_mode func
}

# The flow's barred cells, but for the delay cells kept for hold repair
proc set_cell_choice {} {
  global flow
  set barred {}
  foreach cell [get_lib_cells $flow(dont_use)] {
    set name [get_name $cell]
    if {[lsearch -exact $flow(hold_cells) $name] < 0} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
  set_hold_only [get_lib_cells $flow(hold_cells)]
}

# Every endpoint is timed and every input has a delay
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [utl::teeStringEnd]
  if {[regexp {Warning} $text]} {
    error "check_setup found unconstrained or unclocked objects"
  }
}

# ---------------------------------------------------------------- names

# Names are matched without the escapes that the netlist reader keeps
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# ---------------------------------------------------------------- checkpoints

proc open_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

proc save_stage {name {def 0}} {
  global build_dir
  write_db $build_dir/$name.odb
  if {$def} {
    write_def $build_dir/$name.def
  }
}

# ---------------------------------------------------------------- supplies

# Every supply pin of every cell must sit on its net
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first: [lindex $open 0]"
  }
}

# ---------------------------------------------------------------- macros

# Faults of the macro placement: inside the core, on the manufacturing grid,
# pins on a vertical edge, no overlap of halos, room in front of the pins.
proc macro_faults {} {
  global flow
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set core   [$block getCoreArea]
  set halo   [expr {round($flow(macro_halo) * $dbu)}]
  set clear  [expr {round($flow(pin_clearance) * $dbu)}]
  set faults {}
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getOrient] eq "MY"} {
      set front [list $x1 $y0 [expr {$x1 + $clear}] $y1]
    } else {
      set front [list [expr {$x0 - $clear}] $y0 $x0 $y1]
    }
    if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
      lappend faults "$name has under $flow(pin_clearance) um in front of its pins"
    }
    lappend boxes [list $name [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] $front]
  }
  foreach first $boxes {
    lassign $first name ax0 ay0 ax1 ay1 front
    foreach second $boxes {
      lassign $second other bx0 by0 bx1 by1
      if {$name eq $other} {
        continue
      }
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 && $name < $other} {
        lappend faults "halos of $name and $other overlap"
      }
      lassign $front fx0 fy0 fx1 fy1
      if {$fx0 < $bx1 && $bx0 < $fx1 && $fy0 < $by1 && $by0 < $fy1} {
        lappend faults "$other stands in front of the pins of $name"
      }
    }
  }
  return $faults
}

# ---------------------------------------------------------------- routing

# The router's own check on a saved layout: markers written to a file, and
# the nets that they name
proc check_routing {file} {
  detailed_route -check_only -output_drc $file -verbose 0
  set count 0
  set nets {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  }
  close $handle
  list $count [lsort -unique $nets]
}

# ---------------------------------------------------------------- parasitics

# One set of extraction rules serves every scene
proc read_routed_parasitics {file} {
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $file
  }
}

# ---------------------------------------------------------------- timing reports

# Rising clock arrival at a pin, midway between early and late, at one scene
proc clock_arrival {pin scene {clock {\S+}}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc scene_slack {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 0.0
  }
  sta::time_sta_ui [[lindex $paths 0] slack]
}

proc count_cells {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $cells $slvt
}

# One line of figures for the run record
proc report_timing_summary {label} {
  lassign [count_cells] cells slvt
  puts [format "timing: %s, setup WNS %.1f ps TNS %.1f ps (func, slow), hold WNS %.1f ps (func, fast),\
    hold WNS %.1f ps (shift, fast), %d cells, SLVT %d (%.1f%%)" \
    $label [scene_slack slow max] [total_negative_slack -max -scene slow] \
    [scene_slack fast min] [scene_slack shift_fast min] $cells $slvt [expr {100.0 * $slvt / $cells}]]
  expr {double($slvt) / $cells}
}

# Flops and latches; clock gates and macros are no sinks of the tree
proc is_register {cell} {
  set master [get_property $cell ref_name]
  expr {[regexp {^(SDF|DFF|DLL|DHL)} $master]}
}

# Spread of the clock arrival over every register of each clock, at each
# corner of the functional mode
proc report_clock_spread {} {
  foreach scene {slow fast} {
    set times [dict create]
    foreach pin [all_registers -clock_pins] {
      if {![is_register [get_cells -of_objects $pin]]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict lappend times $clock [expr {($early + $late) / 2.0}]
      }
    }
    dict for {clock values} $times {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "clocks: %s at %s, %d registers, latency %.1f to %.1f ps, skew %.1f ps" \
        $clock $scene [llength $values] $low $high [expr {$high - $low}]]
    }
  }
}

# Cells in SLVT stay well under the limit of a quarter; a stage that
# passes the stop ends with an error
proc check_slvt {} {
  global flow
  lassign [count_cells] cells slvt
  if {$slvt > $flow(slvt_stop) * $cells} {
    error [format "SLVT holds %.1f%% of the cells, over the stop at %.0f%%" \
      [expr {100.0 * $slvt / $cells}] [expr {100.0 * $flow(slvt_stop)}]]
  }
}

# Decap cells in place, by count and area
proc report_decap {} {
  global flow
  set count 0
  set area  0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $flow(decap_cells) [$master getName]] >= 0} {
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts [format "route: %d decap cells, %.1f um2" $count $area]
}

proc report_run_time {stage} {
  global stage_began
  puts "$stage: [expr {[clock seconds] - $stage_began}] s wall"
}

# Registers that start or end a path of a port, and the largest distance
# of their clock arrival from the mean of all registers, at each corner
proc report_port_skew {} {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes slow \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [$path endpoint]]
    if {$cell ne "" && [is_register $cell]} {
      dict set pins [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes slow \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [$path startpoint]]
    if {$cell ne "" && [is_register $cell]} {
      dict set pins [get_full_name $cell] 1
    }
  }
  foreach scene {slow fast} {
    foreach clock {clk mgmt_clk} {
      set mean [mean_clock_arrival $clock $scene]
      set worst 0.0
      set count 0
      foreach name [dict keys $pins] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} {
          continue
        }
        set arrival [clock_arrival $pin $scene $clock]
        if {$arrival eq ""} {
          continue
        }
        set worst [expr {max($worst, abs($arrival - $mean))}]
        incr count
      }
      puts [format "clocks: %s at %s, %d port registers within %.1f ps of the mean %.1f ps" $clock $scene $count $worst $mean]
    }
  }
}
