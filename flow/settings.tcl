# ============================================================================
# settings.tcl  Layout settings of the hub by stage
# ============================================================================

# ---------------------------------------------------------------- design

set flow(top)                  ivh_hub
set flow(site)                 asap7sc7p5t
set flow(small_macro)          fakeregfile_64x64
set flow(large_macro)          fakeregfile_128x64

# Repair keeps registers and clock gates out of SLVT, clock gates at ICGx1,
# and leaves out the platform's smallest cells
set flow(dont_use) {
  *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
  DFFHQx4_*          DFFLQx4_*
  SDF*_ASAP7_75t_SL  DFF*_ASAP7_75t_SL
  DLL*_ASAP7_75t_SL  DHL*_ASAP7_75t_SL
  ICGx2*             ICGx3*             ICGx4*
  ICGx5*             ICGx6*             ICGx8*
  ICG*_ASAP7_75t_SL
}

# ---------------------------------------------------------------- routing

set flow(signal_layers)        M2-M7
set flow(clock_layers)         M5-M7
set flow(top_signal_layer)     M7
set flow(supply_layers)        {M8 M9}
set flow(route_adjustment)     0.25

# ---------------------------------------------------------------- floorplan

# Core height in um: the die keeps release 3.0's height of 103.680 um,
# since the east edge is bound by its pins. The width is sized at RTL
# freeze for 46% starting utilization of the scan netlist's cells and
# macros, in steps of eight sites, and frozen here.
set flow(core_outline)         {265.680 99.360}
set flow(core_margin)          2.16
set flow(die_height)           103.680
set flow(die_area_max)         28755
set flow(utilization)          0.46
set flow(utilization_margin)   0.01

# Cells and macros of the scan netlist at RTL freeze, in um2
set flow(freeze_area)          12137.8

# Zones from the west edge, as shares of the core width, set from the
# macro extents: the west zone ends at the ingress rows' halo, the east
# zone starts at the scoreboard rows' halo, and the centre west and centre
# halve the band between. Each zone's cells stay under its density bound.
set flow(zone_west)            0.285
set flow(zone_centre_west)     0.50
set flow(zone_centre)          0.715
set flow(zone_density)         0.60
set flow(edge_band)            10.0

# From the east end of the scoreboard rows to the core edge, in um; the
# rows snap to a gap of 12.0 um, about release 3.0's 11.9 um
set flow(east_gap)             11.8

# Macro keep-outs in um
set flow(macro_halo)           2.0
set flow(pin_clearance)        10.0
set flow(macro_channel)        12.0
set flow(macro_gap)            4.0

# Share of each macro channel open to global placement, in percent. The
# rows outside the channels hold the cells at the target density, so the
# channels stay closed as in release 3.0.
set flow(channel_density)      0

# ---------------------------------------------------------------- pins

set flow(pins_west_east)       {M4 M6}
set flow(pins_south)           {M5 M7}
set flow(pin_group_gap)        1.0
set flow(pin_corner_space)     2.0

# South edge groups: start of each as a share of the core width
set flow(pins_register_at)     0.50
set flow(pins_clock_at)        0.585
set flow(pins_test_at)         0.61

# ---------------------------------------------------------------- taps

set flow(tap_cell)             TAPCELL_ASAP7_75t_R
set flow(tap_distance)         25

# ---------------------------------------------------------------- power grid

# Layer        width  spacing  pitch  offset
set flow(grid_M1) {0.018  0      0.54   0}
set flow(grid_M2) {0.018  0      0.54   0}
set flow(grid_M5) {0.12   0.072  5.4    0.3}
set flow(grid_M6) {0.288  0.096  5.4    0.513}
set flow(grid_M7) {0.544  0.352  10.8   1.0}
set flow(grid_M8) {2.0    1.0    10.8   2.0}
set flow(grid_M9) {1.6    1.0    21.6   2.0}

# M8 carries no signal, so its straps run at half the M9 pitch. At the M9
# pitch the rows in the macro bands read 2.85% of drop on VDD and 2.59% on
# VSS at 1.1 GHz, most of it on the M7 and M8 runs to the nearest strap.

# Over the register files the M5 pitch is a quarter of the core's. At the
# core pitch each file's M4 rails met only one or two straps a net, and its
# 2 mW drew the block's worst static drop.
set flow(grid_macro_M5) {0.12   0.072  1.512  1.0}

# Via arrays between straps keep the cut spacing of V6 and V8
set flow(cut_pitch_M6_M7)      0.078
set flow(cut_pitch_M7_M8)      0.078
set flow(cut_pitch_M8_M9)      0.114

# The platform gives M8 and M9 no resistance; values from the extraction rules
set flow(resistance_M8)        8.4e-3
set flow(resistance_M9)        8.9e-3

# ---------------------------------------------------------------- placement

set flow(place_density)        0.55
set flow(place_padding)        1

# East port registers in one bound a slice, within this reach of the edge
# for the macros that close it off, and at this density
set flow(port_bounds)          1
set flow(port_bound_reach)     20.0
set flow(port_bound_density)   0.5

# West port registers in one bound a pin group, as tall as its pins and
# this much more at each end, under half the gap between groups; the
# ingress registers that the port's valid reaches through one select join
set flow(west_bounds)          1
set flow(west_bound_margin)    0.4
set flow(west_bound_extra)     {input_valid|ready_q|occupancy}

# ---------------------------------------------------------------- scan

set flow(scan_chains)          8
set flow(scan_balance)         0.01
set flow(scan_band)            2.16
set flow(lockup_cell)          DLLx1_ASAP7_75t_R
set flow(port_buffer)          BUFx2_ASAP7_75t_R
set flow(scan_enable_buffer)   BUFx4_ASAP7_75t_R
set flow(scan_enable_fanout)   24

# ---------------------------------------------------------------- clock tree

set flow(clock_buffers)        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set flow(clock_root_buffer)    BUFx16f_ASAP7_75t_L
set flow(clock_wire_layer)     M5
set flow(clock_max_skew)       40
set flow(clock_max_slew)       60

# Each register file clock pin's gated stage is tapped from the register
# tree where the arrival plus the stage's own delay comes a little ahead of
# the registers' mean, which eases the macros' 50 ps hold. Taps are sought
# within a radius, their wire priced in ps a um.
set flow(macro_gate_delay)     85
set flow(macro_clock_lead)     10
set flow(macro_tap_radius)     130.0
set flow(macro_tap_wire)       0.25
set flow(macro_tap_passes)     3

# ---------------------------------------------------------------- spare cells

# One cluster a tile of the core, at the median of the tile's registers,
# where the tile holds at least the minimum; one more on the management
# clock at the median of the bridge's registers
set flow(spare_tile)           {31.536 24.840}
set flow(spare_min_registers)  40
set flow(spare_management)     {^u_mgmt_bridge\.}

# Units whose registers' distance to the nearest cluster is reported
set flow(spare_units) {
  agent_port   {^g_port\[\d\]\.u_agent_port\.}
  scoreboard   {^g_port\[\d\]\.u_scoreboard\.}
  ingress      {^g_ingress\[\d\]\.}
  queue        {^u_(order_queue|arbiter|fanout)\.}
  epoch_table  {^u_epoch_table\.}
  completion   {^u_(completion|retire)\.}
  registers    {^u_regs\.}
  management   {^u_mgmt_bridge\.}
}

# Each cluster serves two changes of one new register bit and a condition
# of up to four inputs, or a changed condition and a compare bit
set flow(spare_gates) {
  NAND2x1_ASAP7_75t_R  2    NOR2x1_ASAP7_75t_R   2
  AOI21x1_ASAP7_75t_R  1    OAI21x1_ASAP7_75t_R  1
  XOR2x1_ASAP7_75t_R   1    INVx2_ASAP7_75t_R    2
  BUFx2_ASAP7_75t_R    1
}
set flow(spare_flop)           SDFHx1_ASAP7_75t_R
set flow(spare_flops)          2
set flow(spare_tie)            TIELOx1_ASAP7_75t_R

# ---------------------------------------------------------------- timing repair

# The platform bars the delay cells with the other small ones. They hold
# two to three times a BUFx2's delay at the fast corner, which cuts the
# number of hold cells in front of the register files and on scan links.
set flow(hold_cells)           {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold repair aims above the 10 ps that the block must keep for the die,
# since sign-off reads hold about 2 ps below the flow
set flow(setup_margin)         5
set flow(hold_margin)          18
set flow(slvt_stop)            0.20

# ---------------------------------------------------------------- routing stages

# Decap cells fill the gaps before detailed routing, since they carry M1
# shapes that the router must see, and plain fillers close what their
# widths leave. Both come in each threshold flavour, since a gap takes the
# flavour of its neighbours.
set flow(decap_cells)          {DECAPx10_ASAP7_75t_R  DECAPx6_ASAP7_75t_R  DECAPx4_ASAP7_75t_R
                                DECAPx2_ASAP7_75t_R   DECAPx1_ASAP7_75t_R
                                DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L
                                DECAPx2_ASAP7_75t_L   DECAPx1_ASAP7_75t_L
                                DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
                                DECAPx2_ASAP7_75t_SL  DECAPx1_ASAP7_75t_SL}
set flow(fill_cells)           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                                FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set flow(route_setup_margin)   0
set flow(route_hold_margin)    18
set flow(route_iterations)     64
set flow(route_start_slack)    -20

# Half width of the M5 blockage along the 128x64 files' pin edge, um
set flow(pin_edge_block)       0.2

# An end with less slack than this, in ps, is mended by the ECO stage. Hold
# ends are taken up below 12 ps, since the block must keep 10 ps and the
# flow's extraction read hold at the ack inputs 3.6 ps below sign-off's.
set flow(eco_slack)            0
set flow(eco_hold_slack)       12

# Slew and capacitance margin of the ECO's repair, in percent of the limits
set flow(eco_slew_margin)      10

# ---------------------------------------------------------------- reports

set flow(report_paths)         20
