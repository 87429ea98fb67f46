# ============================================================================
# port_report.tcl  Port register distances and port slack by interface
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage final
read_corner_setup
set ::clock_tree_built 1
read_modes
set handoff $::env(HANDOFF_DIR)
read_spef -corner slow $handoff/$flow(top)_slow.spef
read_spef -corner fast $handoff/$flow(top)_fast.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- port registers

# Registers that take a port straight in, or drive one through buffers
# and at most one gate
proc is_register {inst} {
  regexp {^(DFF|SDF|DLL)} [[$inst getMaster] getName]
}

proc drivers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [expr {[string match BUF* [[$inst getMaster] getName]] ? $depth : $depth - 1}]
          set found [concat $found [drivers_behind [$input getNet] $next]]
        }
      }
    }
  }
  return $found
}

proc loads_ahead {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [loads_ahead [$output getNet] [expr {$depth - 1}]]]
        }
      }
    }
  }
  return $found
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------- interfaces

set interfaces {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(ing\d|mc\d|ack\d|cpl|reg|scan)_} $name -> interface]} {
    dict lappend interfaces $interface $bterm
  }
}

set report [open $build_dir/reports/ports.txt w]
puts $report [format "%-6s %5s %12s %12s %12s %12s" interface pins "distance um" "setup SS ps" "hold FF ps" registers]
foreach interface [lsort -dictionary [dict keys $interfaces]] {
  set farthest 0.0
  set registers {}
  set ports {}
  foreach bterm [dict get $interfaces $interface] {
    lappend ports [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      set found [drivers_behind $net 2]
    } else {
      set found [loads_ahead $net 4]
    }
    lassign [pin_location $bterm] pin_x pin_y
    foreach inst $found {
      lassign [$inst getLocation] x y
      set farthest [expr {max($farthest, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
      dict set registers [$inst getName] 1
    }
  }

  set objects [get_ports $ports]
  set setup ""
  set hold  ""
  foreach {side scene} {max slow min fast} {
    set worst ""
    foreach direction {-from -to} {
      foreach path [find_timing_paths $direction $objects -path_delay $side -scenes $scene \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$side eq "max"} {
      set setup $worst
    } else {
      set hold $worst
    }
  }
  set line [format "%-6s %5d %12.1f %12s %12s %12d" $interface [llength $ports] $farthest \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] \
    [expr {$hold eq "" ? "none" : [format %.1f $hold]}] [dict size $registers]]
  puts $report $line
  puts "ports: $line"
}
close $report
