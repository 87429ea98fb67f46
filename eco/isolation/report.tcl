# ============================================================================
# report.tcl  Timing of the paths that the isolation ECO changed
# ============================================================================

source [file dirname [info script]]/../../flow/common.tcl

read_db $build_dir/final.odb
read_corner_setup
set ::clock_tree_built 1
read_modes
read_routed_parasitics $build_dir/final.spef

set reports $build_dir/reports
file mkdir $reports
report_timing_summary "isolation ECO"

# ---------------------------------------------------------------- changed paths

# Every path through a used spare, a moved pin or the driver of a net
# that gained loads, worst setup at the slow corner and worst hold at the
# fast one
set through {}
set handle [open [file dirname [info script]]/edits.tcl]
while {[gets $handle line] >= 0} {
  if {[regexp {^eco_gate\s+(\S+)\s+\{(.*)\}\s+\S+} $line -> spare inputs]} {
    lappend through $spare/Y
    foreach {pin net} [string map {\{ "" \} ""} $inputs] {
      lappend loaded $net
    }
  } elseif {[regexp {^eco_move\s+\{(\S+)\}\s+(\S+)\s+\{\S+\}\s+\{(\S+)\}} $line -> inst pin net]} {
    lappend through $inst/$pin
    lappend loaded $net
  }
}
close $handle
foreach net [lsort -unique $loaded] {
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
    lappend through [get_full_name $pin]
  }
}

set out [open $reports/eco_isolation_paths.txt w]
set worst_setup ""
set worst_hold  ""
foreach pin [lsort -unique $through] {
  set setup [find_timing_paths -path_delay max -scenes slow -through [get_pins $pin]]
  set hold  [find_timing_paths -path_delay min -scenes fast -through [get_pins $pin]]
  if {![llength $setup] || ![llength $hold]} {
    error "eco: no timed path through $pin"
  }
  set setup_slack [get_property [lindex $setup 0] slack]
  set hold_slack  [get_property [lindex $hold 0] slack]
  puts $out [format "%-40s setup %7.1f ps (SS)  hold %7.1f ps (FF)  to %s" $pin $setup_slack $hold_slack \
    [get_full_name [[lindex $setup 0] endpoint]]]
  if {$worst_setup eq "" || $setup_slack < $worst_setup} {
    set worst_setup $setup_slack
    set setup_pin $pin
  }
  if {$worst_hold eq "" || $hold_slack < $worst_hold} {
    set worst_hold $hold_slack
    set hold_pin $pin
  }
}
close $out
puts [format "eco: changed paths, worst setup %.1f ps at SS through %s, worst hold %.1f ps at FF through %s" \
  $worst_setup $setup_pin $worst_hold $hold_pin]

# ---------------------------------------------------------------- worst paths

report_checks -path_delay max -scenes slow -through [get_pins $setup_pin] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_isolation_setup.rpt
report_checks -path_delay min -scenes fast -through [get_pins $hold_pin] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_isolation_hold.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 > $reports/eco_isolation_worst_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 > $reports/eco_isolation_worst_hold.rpt
report_run_time report
