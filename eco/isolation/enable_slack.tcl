# ============================================================================
# enable_slack.tcl  Setup slack of each port enable's branches
# ============================================================================

source [file dirname [info script]]/../../flow/common.tcl

read_db $::env(ECO_START)
read_corner_setup
set ::clock_tree_built 1
read_modes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_ENABLE_SLACK).spef
read_routed_parasitics $::env(ECO_ENABLE_SLACK).spef

# Each net of an enable's tree of buffers and inverters, with the worst
# setup slack at SS through its driver. The ECO takes the enable from the
# branch with the most slack, so that a new load slows no tight path.
set out [open $::env(ECO_ENABLE_SLACK) w]
for {set port 0} {$port < 8} {incr port} {
  set flop [get_cells "u_regs.port_enable\[$port\]\$_SDFF_PP0_"]
  set todo [list [get_nets -of_objects [get_pins -of_objects $flop -filter "direction == output"]]]
  set seen {}
  while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set name [get_full_name $net]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    set paths [find_timing_paths -path_delay max -scenes slow \
      -through [get_pins -of_objects $net -filter "direction == output"]]
    if {![llength $paths]} {
      error "eco: no timed path through the driver of $name"
    }
    puts $out [format "%d %s %.1f" $port $name [get_property [lindex $paths 0] slack]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(INV|BUF)} [get_property $cell ref_name]]} {
        lappend todo [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
}
close $out
puts "eco: enable branch slack written to $::env(ECO_ENABLE_SLACK)"
