# ============================================================================
# handoff_flat.tcl  Port arcs of the routed block from flat timing
# ============================================================================

set corner   $::env(FLAT_CORNER)
set tags     {slow SS typical TT fast FF}
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set out_file $::env(FLAT_OUT)
if {![dict exists $tags $corner]} {
  error "no corner $corner, only [dict keys $tags]"
}

# ---------------------------------------------------------------- design

# One corner alone in the session, as each timing view was written
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt [dict get $tags $corner]]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $::env(FLAT_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(FLAT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# ---------------------------------------------------------------- arcs

# A few ports of each interface: interface, clock, inputs, outputs
set interfaces {
  ingress     clk       {ing0_valid ing0_msg[0] ing3_msg[119]}                    {ing0_ready ing3_ready}
  completion  clk       {}                                                       {cpl_valid cpl_source[0] cpl_epoch[7]}
  multicast   clk       {mc0_credit mc7_credit}                                  {mc0_valid mc0_msg[0] mc7_msg[127]}
  ack         clk       {ack0_valid ack0_agent[0] ack7_epoch[7] ack7_count[3]}   {}
  register    mgmt_clk  {reg_req reg_addr[2] reg_wdata[0]}                       {reg_ack reg_rdata[31]}
}

proc ui {time} {
  sta::time_sta_ui $time
}

proc worst_path {name args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no timed path through port $name"
  }
  lindex $paths 0
}

# An input's setup is its data delay less the capture clock latency, plus
# the register's setup time, and its hold is the reverse plus the hold
# time, as the view defines them. The port's own arrival is taken off.
set lines {}
foreach {interface clock inputs outputs} $interfaces {
  set clock_slew [get_property [lindex [get_property [get_clocks $clock] sources] 0] slew_max]
  set edge [ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  foreach name $inputs {
    set port [get_ports $name]
    set slew [get_property $port slew_max]
    foreach transition {rise fall} {
      foreach {kind side} {setup max hold min} {
        set path  [worst_path $name -${transition}_from $port -to [get_clocks $clock] -path_delay $side]
        set data  [expr {[ui [$path data_arrival_time]] - [ui [[[$path path] start_path] arrival]]}]
        set latency [ui [$path target_clk_delay]]
        set margin  [ui [$path margin]]
        if {$kind eq "setup"} {
          set value [expr {$data - $latency + $margin}]
        } else {
          set value [expr {$latency - $data + $margin}]
        }
        lappend lines [list $interface $name $clock $kind $transition $value $clock_slew $slew 0.0 \
          [get_full_name [$path pin]]]
      }
    }
  }
  foreach name $outputs {
    set port [get_ports $name]
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    foreach transition {rise fall} {
      foreach {kind side} {late max early min} {
        set path [worst_path $name -from [get_clocks $clock] -${transition}_to $port -path_delay $side]
        set value [expr {[ui [$path data_arrival_time]] - $edge}]
        lappend lines [list $interface $name $clock $kind $transition $value $clock_slew 0.0 $load \
          [get_full_name [[[$path path] start_path] pin]]]
      }
    }
  }
}

# The view's clock tree arcs are the latest and the earliest clock
# arrival over the registers of each clock
foreach clock {clk mgmt_clk} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set clock_slew [get_property $source slew_max]
  foreach transition {rise fall} edge [lmap time [[lindex [get_clocks $clock] 0] waveform] {ui $time}] {
    set late  {}
    set early {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set latest   [get_property $pin arrival_max_$transition]
      set earliest [get_property $pin arrival_min_$transition]
      if {$latest ne "" && ($late eq "" || $latest > [lindex $late 0])} {
        set late [list $latest [get_full_name $pin]]
      }
      if {$earliest ne "" && ($early eq "" || $earliest < [lindex $early 0])} {
        set early [list $earliest [get_full_name $pin]]
      }
    }
    if {$late eq "" || $early eq ""} {
      error "no clock arrival at the registers of $clock"
    }
    foreach {kind extreme} [list tree_late $late tree_early $early] {
      lappend lines [list clock [get_full_name $source] $clock $kind $transition [expr {[lindex $extreme 0] - $edge}] \
        $clock_slew 0.0 0.0 [lindex $extreme 1]]
    }
  }
}

# ---------------------------------------------------------------- figures

set handle [open $out_file w]
puts $handle "# interface port clock arc transition value clock_slew data_slew load path_end"
foreach line $lines {
  lassign $line interface name clock kind transition value clock_slew slew load end
  puts $handle [format "%s %s %s %s %s %.3f %.3f %.3f %.3f %s" $interface $name $clock $kind $transition \
    $value $clock_slew $slew $load $end]
}
close $handle
puts "handoff-flat: $corner, [llength $lines] arcs in $out_file"
