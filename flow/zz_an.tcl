source [file dirname [info script]]/common.tcl
read_db $::env(AN_DB)
read_corner_setup
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "measure [cts::measure -by_clock]"
set l {}
foreach pin [all_registers -clock_pins] {
  set a [get_property $pin arrival_max_rise]
  if {$a eq ""} continue
  lappend l [list $a [get_full_name $pin]]
}
set l [lsort -real -index 0 $l]
puts "lowest: [lrange $l 0 4]"
puts "highest: [lrange $l end-8 end]"
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set p [get_pins [$inst getName]/rclk]
    puts [format "macro %-50s arrival %.1f slew %.1f" [$inst getName] [get_property $p arrival_max_rise] [get_property $p slew_max_rise]]
  }
}
puts "mean slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]"
