# ============================================================================
# handoff_views.tcl  Abstract, netlist and constraints for integration
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage final
read_corner_setup
set ::clock_tree_built 1
read_modes

set handoff $::env(HANDOFF_DIR)
set top     $flow(top)

# ---------------------------------------------------------------- abstract

# The pins keep the places and layers that the floorplan gave them, which
# is the order agreed for the die
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

set pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr pins
  }
}
puts "handoff: abstract with $pins signal pins"

# ---------------------------------------------------------------- netlist

write_verilog -remove_cells [concat [list $flow(tap_cell)] $flow(decap_cells) $flow(fill_cells)] $handoff/$top.v

# ---------------------------------------------------------------- constraints

# Written from the session, so the port delays carry the reference pins of
# the built tree and need no other script to be read. The session holds the
# slow and the fast libraries, and the written lines name them: a driving
# cell by its slow library, a disabled arc once for each library. Those
# names are taken out, so that the constraints read with either corner's
# Liberty alone.
proc write_portable_sdc {mode file} {
  write_sdc -mode $mode $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all { -library \S+} $text {} text
  regsub -all {get_lib_cells \x7b[^/\x7b\x7d]+/} $text "get_lib_cells \x7b*/" text
  set lines {}
  foreach line [split $text \n] {
    if {[string match {set_disable_timing *} $line] && [info exists seen($line)]} {
      continue
    }
    set seen($line) 1
    lappend lines $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

write_portable_sdc func  $handoff/${top}_func.sdc
write_portable_sdc shift $handoff/${top}_shift.sdc
