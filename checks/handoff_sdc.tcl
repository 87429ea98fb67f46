# ============================================================================
# handoff_sdc.tcl  Hand-off constraints of one mode in a fresh session
# ============================================================================

set mode     $::env(CHECK_MODE)
set handoff  $::env(HANDOFF_DIR)
set top      $::env(DESIGN_TOP)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set sdc_file $::env(CHECK_SDC)
set scratch  $::env(CHECK_SCRATCH)

# ---------------------------------------------------------------- design

# One corner's Liberty and parasitics alone, as a die session would read
set corner $::env(CHECK_CORNER)
set tags   {slow SS fast FF}
if {![dict exists $tags $corner]} {
  error "no corner $corner, only [dict keys $tags]"
}
set tag [dict get $tags $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $handoff/$top.v
link_design $top
read_spef $handoff/${top}_$corner.spef

# ---------------------------------------------------------------- constraints

# Every message of the read is kept, since an object that matches nothing
# is only a warning
proc captured {name script} {
  global scratch
  set file $scratch/$name.txt
  sta::redirect_file_begin $file
  set failed [catch {uplevel #0 $script} message]
  sta::redirect_file_end
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {$failed} {
    if {![string match Error* $message]} {
      set message "Error: $message"
    }
    append text "$message\n"
  }
  return $text
}

set text [captured read_sdc [list read_sdc $sdc_file]]
set unmatched [regexp -all -inline -line {^Warning.*$} $text]
set errors    [regexp -all -inline -line {^Error.*$} $text]

# The constraints must stand alone, without a script from elsewhere
set handle [open $sdc_file]
set sources [regexp -all -inline -line {^\s*source\s.*$} [read $handle]]
close $handle
foreach line $sources {
  lappend errors "the constraints read another script: $line"
}

# ---------------------------------------------------------------- checks

set checks {
  -unconstrained_endpoints  "unconstrained endpoints"
  -no_input_delay           "inputs without delay"
  -no_output_delay          "outputs without delay"
  -no_clock                 "unclocked register pins"
  -multiple_clock           "pins with several clocks"
  -loops                    "combinational loops"
  -generated_clocks         "generated clocks without a source"
}
set findings {}
set counts {}
foreach {flag label} $checks {
  set report [captured [string trimleft $flag -] [list check_setup -verbose $flag]]
  set count 0
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+)} $line -> number]} {
      incr count $number
    } elseif {[regexp {^Warning} $line]} {
      incr count
    } elseif {[string trim $line] ne "" && ![string is space [string index $line 0]]} {
      lappend errors "check_setup $flag: $line"
    }
  }
  if {$count} {
    lappend findings "$label $count"
    foreach line [lrange [split [string trim $report] \n] 0 5] {
      puts "handoff-sdc: $mode $corner: $line"
    }
  }
  lappend counts "$label $count"
}

# ---------------------------------------------------------------- summary

foreach line [concat $unmatched $errors] {
  puts "handoff-sdc: $mode $corner: $line"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "handoff-sdc: $mode $corner: [join $counts {, }]"
puts [format "handoff-sdc: %s %s: unmatched objects %d, errors %d, setup WNS %.1f ps, hold WNS %.1f ps" \
  $mode $corner [llength $unmatched] [llength $errors] $setup $hold]
if {[llength $unmatched]} {
  lappend findings "unmatched objects [llength $unmatched]"
}
if {[llength $errors]} {
  lappend findings "errors [llength $errors]"
}
if {[llength $findings]} {
  puts "handoff-sdc: $mode $corner: FAIL [join $findings {, }]"
  exit 1
}
puts "handoff-sdc: $mode $corner: PASS every endpoint constrained, every object matched"
