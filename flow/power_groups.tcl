# ============================================================================
# power_groups.tcl  Block power by group at the workload's activity
# ============================================================================

source [file dirname [info script]]/common.tcl

set top    $flow(top)
set report $::env(POWER_REPORT)
set dump   $::env(POWER_VCD)
set spef   $::env(POWER_SPEF)

foreach input [list $dump $spef] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "power: missing or empty input $input"
  }
}

# ---------------------------------------------------------------- design

# The typical corner alone, with the functional constraints and the
# parasitics extracted for the hand-off at that corner
open_stage final
read_libraries TT
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $spef

# ---------------------------------------------------------------- activity

read_vcd -scope $::env(POWER_SCOPE) $dump
with_output_to_variable annotation {report_activity_annotation}
puts $annotation

set counts [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s*([A-Za-z_ ]+?)\s+(\d+)\s*$} $line -> origin count]} {
    dict set counts [string tolower $origin] $count
  }
}
if {![dict exists $counts vcd]} {
  error "power: the annotation report gives no count of pins read from the dump"
}
set pins 0
dict for {origin count} $counts {
  if {$origin ne "total"} {
    incr pins $count
  }
}
set share [expr {$pins ? double([dict get $counts vcd]) / $pins : 0.0}]
set annotated_line [format "activity from the dump on %d of %d pins (%.1f%%)" [dict get $counts vcd] $pins [expr {100.0 * $share}]]
puts "power: $annotated_line"
if {$share < $::env(POWER_MIN_SHARE)} {
  error [format "power: %.1f%% of the pins took activity from the dump, under %.0f%%" \
    [expr {100.0 * $share}] [expr {100.0 * $::env(POWER_MIN_SHARE)}]]
}

# ---------------------------------------------------------------- window

# First and last time stamp of the dump, which the make rule cut at its end
set handle [open $dump]
set first ""
set step_ns ""
while {[gets $handle line] >= 0} {
  if {[regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)} $line -> count unit]} {
    set step_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
  }
  if {[regexp {^#(\d+)$} $line -> first]} {
    break
  }
}
seek $handle [expr {max(0, [file size $dump] - 4096)}]
set last ""
foreach line [split [read $handle] \n] {
  regexp {^#(\d+)$} $line -> last
}
close $handle
if {$step_ns eq "" || $first eq "" || $last eq "" || $last <= $first} {
  error "power: the dump holds no time scale or no time window"
}

set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
set window_line [format "%.3f to %.3f ns, %.0f fabric cycles" [expr {$first * $step_ns}] [expr {$last * $step_ns}] \
  [expr {($last - $first) * $step_ns * 1e-9 / $period}]]

# ---------------------------------------------------------------- groups

with_output_to_variable power_text {report_power -digits 4}
puts $power_text

set groups {Sequential Combinational Clock Macro Pad}
set rows [dict create]
foreach line [split $power_text \n] {
  if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> name internal switching leakage total]} {
    if {$name in [concat $groups Total] && [string is double -strict $total]} {
      dict set rows $name [list $internal $switching $leakage $total]
    }
  }
}
foreach name [concat $groups Total] {
  if {![dict exists $rows $name]} {
    error "power: the power report has no $name group"
  }
}

# Milliwatts from watts
proc milliwatts {values} {
  lmap value $values {format %10.3f [expr {$value * 1e3}]}
}

# ---------------------------------------------------------------- sign-off's macro adder

# Sign-off puts a fixed figure on each register file on top of its Liberty
# power, so that line stands apart and the sum can be set beside sign-off's
set adders $::env(POWER_MACRO_MW)
set macros [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
if {![llength $macros]} {
  error "power: no register file in the design"
}
set adder 0.0
foreach cell $macros {
  set master [get_property $cell ref_name]
  if {![dict exists $adders $master]} {
    error "power: no fixed figure for register file $master"
  }
  set adder [expr {$adder + [dict get $adders $master]}]
}

# ---------------------------------------------------------------- register files

# Rising edges a fabric cycle at one pin of a cell, from its switching density
proc pulses {cell pin} {
  global period
  set activity [get_property [get_pins -of_objects $cell -filter "lib_pin_name == $pin"] activity]
  format %.3f [expr {[lindex $activity 0] * $period / 2.0}]
}

set macro_rows {}
foreach cell $macros {
  with_output_to_variable text {report_power -instances $cell -digits 4}
  if {![regexp -line {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s*$} [lindex [split [string trim $text] \n] end] \
        -> internal switching leakage total] || ![string is double -strict $total]} {
    error "power: no power line for [get_full_name $cell]"
  }
  lappend macro_rows [list [get_full_name $cell] $internal $switching $leakage $total \
    [pulses $cell rclk] [pulses $cell wclk]]
}

# ---------------------------------------------------------------- register file clock gates

# Each register file clock pin has its own gate from release 3.0 on; an
# earlier layout has none
set gates {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  if {[regexp {u_(read|write)_gate} [get_full_name $cell]]} {
    lappend gates [list [get_full_name $cell] [pulses $cell GCLK]]
  }
}
if {[llength $gates] && [llength $gates] != 2 * [llength $macros]} {
  error "power: [llength $gates] register file clock gates for [llength $macros] register files"
}

# ---------------------------------------------------------------- report

set total_mw [expr {[lindex [dict get $rows Total] 3] * 1e3 + $adder}]
set file [open $report w]
puts $file "# Generated by flow/power_groups.tcl"
puts $file "Power of $top by group at the workload's activity"
puts $file ""
puts $file [format "%-12s %s" layout $build_dir/final.odb]
puts $file [format "%-12s %s" corner "typical (TT Liberty), func mode, propagated clocks"]
puts $file [format "%-12s %s" parasitics $spef]
puts $file [format "%-12s %s, scope %s" activity $dump $::env(POWER_SCOPE)]
puts $file [format "%-12s %s" window $window_line]
puts $file [format "%-12s %s" annotation $annotated_line]
puts $file ""
puts $file [format "%-26s %10s %10s %10s %10s" Group Internal Switching Leakage Total]
puts $file [format "%-26s %10s %10s %10s %10s" "" (mW) (mW) (mW) (mW)]
foreach name $groups {
  puts $file [format "%-26s %s %s %s %s" $name {*}[milliwatts [dict get $rows $name]]]
}
puts $file [format "%-26s %s %s %s %s" "Liberty total" {*}[milliwatts [dict get $rows Total]]]
puts $file [format "%-26s %10s %10s %10s %10.3f" "Fixed macro adder ([llength $macros])" "" "" "" $adder]
puts $file [format "%-26s %10s %10s %10s %10.3f" "Total with adder" "" "" "" $total_mw]
puts $file [format "%-26s %10s %10s %10.3f" "Leakage sum" "" "" [expr {[lindex [dict get $rows Total] 2] * 1e3}]]
puts $file ""
puts $file "Register files (rclk and wclk in rising edges a fabric cycle)"
puts $file [format "%-48s %10s %10s %10s %10s %6s %6s" Instance Internal Switching Leakage Total rclk wclk]
foreach row $macro_rows {
  lassign $row name internal switching leakage total read write
  puts $file [format "%-48s %s %s %s %s %6s %6s" $name {*}[milliwatts [list $internal $switching $leakage $total]] $read $write]
}
puts $file ""
if {[llength $gates]} {
  puts $file "Register file clock gates (GCLK in rising edges a fabric cycle)"
  puts $file [format "%-56s %6s" Instance GCLK]
  foreach gate [lsort -index 0 $gates] {
    puts $file [format "%-56s %6s" {*}$gate]
  }
} else {
  puts $file "Register file clock gates: none in this layout"
}
close $file

puts [format "power: %s, Liberty %.3f mW, adder %.3f mW, total %.3f mW" \
  $annotated_line [expr {[lindex [dict get $rows Total] 3] * 1e3}] $adder $total_mw]
report_run_time power
