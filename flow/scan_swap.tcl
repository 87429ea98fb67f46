# ============================================================================
# scan_swap.tcl  Replace each flop by its scan twin
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage pdn

set block   [ord::get_db_block]
set db      [ord::get_db]
set enable  [$block findNet scan_en]
if {$enable eq "NULL"} {
  error "the netlist has no net scan_en"
}

# ---------------------------------------------------------------- swap

# SDFH has the same D, CLK and QN as DFFHQN, so the function is unchanged
# while scan_en is low. The flop keeps its name, so equivalence pairs it.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDF* $master]} {
    lappend kept $master
  }
}

# Only the reset synchronizers' asynchronous flops and the clock gates stay
foreach master [lsort -unique $kept] {
  if {![string match DFFASRHQN* $master] && ![string match ICG* $master]} {
    error "flop $master has no scan twin"
  }
}

connect_supplies

puts "scan: $swapped flops swapped, [llength [lsearch -all $kept DFFASRHQN*]] reset synchronizer stages kept"

save_stage scan_swap
