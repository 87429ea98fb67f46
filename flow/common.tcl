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

# ---------------------------------------------------------------- libraries

proc read_libraries {} {
  global platform lib_dir
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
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
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "constraints $file: $message"
  }
  # With two corners loaded, a constraint on library cells also names the
  # fast corner's twins, to which no instance links (STA-3526), and the
  # fast XNOR and XOR cells carry an arc group that the slow ones lack
  # (STA-1122). Both come from pairing the corners, not from the file.
  set warnings [lsearch -all -inline -not -regexp \
    [regexp -all -inline -line {^\[WARNING STA-.*$} $text] {^\[WARNING STA-(3526|1122)\]}]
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
  read_constraints $::env(SDC_FUNC)
  set_dont_use $flow(dont_use)
  source $platform/setRC.tcl
  set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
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
