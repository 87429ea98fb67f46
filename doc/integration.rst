.. ============================================================================
.. integration.rst  Gossamer-IVH hand-off and die integration notes
.. ============================================================================

==============================
Gossamer-IVH integration notes
==============================

Gossamer-IVH (block ``ivh_hub``) is the invalidation broadcast hub of the
128-core server processor's coherent interconnect. It takes invalidations
and syncs from the cores and system MMUs on four ingress ports at its west
edge, puts them in one order and multicasts them to 128 agents on eight
agent ports at its east edge, where the agents' acknowledgements return.
The register port, the clocks, the resets and the scan ports are on the
south edge. The block is one flat ASAP7 layout at 1.0 GHz with 18
register-file macros and a power grid up to M9, handed over as a hard
block.

The layout figures below belong to the routed layout of 24 December 2026,
04:10 UTC, whose whole sign-off is run record 07, and each names the report
that gave it. The logs are those of ``build/ivh_hub/logs``. Ports,
registers and ordering rules are those of the Gossamer-IVH interface
specification, and the design, floorplan and clocking those of the
Gossamer-IVH specification. Sections 1 to 11 give the 1.0 GHz grade,
releases 1.0 and 1.1, section 12 what changes for the die with the 1100
grade, release 2.0, whose fabric clock runs at 1.1 GHz, section 13 what
the flush ECO of release 2.1 changes, section 14 what the low-power
build of release 3.0 changes, section 15 what moves with the compact build
of release 4.0, whose die is 38.88 um narrower, and section 16 what the
deep-ingress build of release 5.0 changes, whose ingress ports hold 130
messages and whose die is 13.392 um wider than release 3.0's, and section
17 what release 5.0.1 changes at the register port and in the views.

1. Block
========

The main figures of the block are listed below.

.. table:: Block figures

   =========================  ==========================================  ========================
   Item                       Value                                       Source
   =========================  ==========================================  ========================
   outline                    256.608 x 103.680 um                        abstract
   core                       252.288 x 99.360 um, 2.16 um from the edge  flow settings
   signal pins                1,818 (537 west, 1,176 east, 105 south)     abstract
   supply pins                VDD and VSS, 12 straps each on M9           abstract
   cells                      53,557, decap cells aside, 596 SLVT (1.1%)  ``finish.log``
   decap cells                46,592, 8,731.8 um2                         ``route.log``
   register files             16 ``fakeregfile_64x64``,                   netlist
                              2 ``fakeregfile_128x64``
   setup slack, func, SS      +38.6 ps                                    sign-off slack check
   hold slack, FF             +10.1 ps                                    sign-off slack check
   power, TT, workload        153.8 mW                                    sign-off power check
   static IR drop             2.59% on VDD, 2.36% on VSS                  sign-off IR check
   clock-pin slew, TT         42.7 ps                                     sign-off clocks check
   =========================  ==========================================  ========================

2. Hand-off
===========

``make handoff`` builds the views below from the checkout into
``build/ivh_hub/handoff``. It builds the routed layout and its GDS first
where they are out of date (``make final``), writes the abstract, the netlist
and both constraint files from the final database, writes each corner's
timing view and parasitics in a separate session, and copies the GDS.
The bus plan is a document of the repository.

.. table:: Hand-off views

   ===========  =====================================  ==================  ==============================================
   View         File                                   Corner or mode      Content
   ===========  =====================================  ==================  ==============================================
   layout       ``ivh_hub.gds``                                            top cell ``ivh_hub``, database unit
                                                                           0.00025 um, register files as empty cells
   abstract     ``ivh_hub.lef``                                            outline, signal pins, supply pins on M9,
                                                                           obstructions on M1 to M9
   timing       ``ivh_hub_slow.lib``                   SS, 0.63 V, 100 C   functional mode, no input driver
   timing       ``ivh_hub_typical.lib``                TT, 0.70 V, 25 C    functional mode, no input driver
   timing       ``ivh_hub_fast.lib``                   FF, 0.77 V, 0 C     functional mode, no input driver
   parasitics   ``ivh_hub_{slow,typical,fast}.spef``   SS, TT, FF          one extraction (section 9.6)
   netlist      ``ivh_hub.v``                                              flat, without taps, decaps and fillers
   constraints  ``ivh_hub_func.sdc``                   func                ``clk`` 1.0 GHz, ``mgmt_clk`` 250 MHz
   constraints  ``ivh_hub_shift.sdc``                  shift               both clocks 100 MHz
   bus plan     ``doc/bus_plan.rst``                   func, SS            buses with layers, repeaters and slack,
                                                                           figures by ``make bus-plan-table``
   ===========  =====================================  ==================  ==============================================

The timing views give the cell an area of 12,709 um2, which is not the
outline. The outline is the abstract's.

The checks below hold the views to the layout. Each ran on this layout,
and the first four passed.

.. table:: Hand-off checks

   ==========================  ==========================================================  ===========================================
   Target                      Check                                                       Result
   ==========================  ==========================================================  ===========================================
   ``make check-lef-pins``     each signal pin of the abstract on its edge, layer and      1,818 pins in order
                               place in the order
   ``make handoff-compare``    each view against flat timing of the netlist, SS and FF     44 arcs a corner, within 3.3 ps at SS and
                                                                                           4.7 ps at FF (section 9.1)
   ``make handoff-sdc-check``  both constraint files on the netlist with the SS and FF     no unconstrained endpoint, no unmatched
                               parasitics                                                  object (section 9.5)
   ``make check-bus-plan``     the bus plan against the routed database                    15 buses match (``bus_plan.log``)
   ``make port-report``        port register distance and port slack by interface          section 4.2
   ==========================  ==========================================================  ===========================================

3. Pins
=======

3.1 Edges
---------

The floorplan places the pins by script (``flow/floorplan.tcl``) in the
order below, alternating between two layers on each edge, and the abstract
carries them so. Positions are pin centres from the die's south-west
corner.

.. table:: Pin edges

   =====  ===========================================  =====  ======  ========================  ======================================
   Edge   Groups in order                              Pins   Layers  Span (um)                 Mean pitch
   =====  ===========================================  =====  ======  ========================  ======================================
   west   ing0, ing1, cpl, ing2, ing3, north to south  537    M4, M6  y = 101.676 to 2.192      0.178 um, 0.356 um on one layer
   east   mc0 to mc7 slices, north to south            1,176  M4, M6  y = 101.628 to 2.988      0.078 um, 0.157 um on one layer
   south  register port, clocks and resets, test,      105    M5, M7  x = 128.316 to 163.280    0.20 um, 0.98 um and 0.42 um by group
          west to east
   =====  ===========================================  =====  ======  ========================  ======================================

M4 and M5 pins are 0.024 um wide and 0.084 um deep, M6 and M7 pins 0.032
um wide and 0.070 um deep, each on the die edge.

3.2 Order within a group
------------------------

Inside each group the pins run in the order below, from the north end on
the west and east edges and from the west end on the south edge. Buses run
from their highest bit down. The first pin of a group is on the first
layer, and the layer alternates from pin to pin.

.. table:: Group order

   =================  =====================================================================  =====  ===========
   Group              Pins, first to last                                                    Pins   First layer
   =================  =====================================================================  =====  ===========
   ingress N          ``ingN_valid``, ``ingN_msg[127:0]``, ``ingN_ready``                    130    M4
   completion         ``cpl_valid``, ``cpl_source[7:0]``, ``cpl_epoch[7:0]``                 17     M4
   agent port P       ``mcP_valid``, ``mcP_msg[127:0]``, ``mcP_credit``, ``ackP_valid``,     147    M4
                      ``ackP_agent[3:0]``, ``ackP_epoch[7:0]``, ``ackP_count[3:0]``
   register port      ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,   83     M5
                      ``reg_ack``, ``reg_rdata[31:0]``
   clocks and resets  ``mgmt_rst_n``, ``mgmt_clk``, ``clk``, ``rst_n``                       4      M5
   test               ``scan_en``, ``test_mode``, then ``scan_in[n]`` and ``scan_out[n]``    18     M5
                      for n from 0 to 7
   =================  =====================================================================  =====  ===========

On the west and east edges the valid pins and the even bus bits are
therefore on M4, and ``ingN_ready``, ``mcP_credit`` and the odd bits on
M6. On the south edge ``reg_req``, ``reg_ack``, the odd bits of
``reg_addr`` and ``reg_wdata``, the even bits of ``reg_rdata``,
``mgmt_rst_n``, ``clk``, ``scan_en`` and the ``scan_in`` pins are on M5, and
the other pins on M7.

3.3 East slices
---------------

The east edge carries one slice a port, as listed below from north to
south. Each holds 147 pins in 11.42 to 11.47 um, with about 1 um between
slices. The scoreboards of ports 0 to 3 sit behind the northern slices and
those of ports 4 to 7 behind the southern ones.

.. table:: East slices

   =====  =================================  ===================================  ===============
   Slice  First pin, y (um)                  Last pin, y (um)                     Mean pitch (nm)
   =====  =================================  ===================================  ===============
   mc0    ``mc0_valid``, 101.628             ``ack0_count[0]``, 90.204            78.2
   mc1    ``mc1_valid``, 89.244              ``ack1_count[0]``, 77.772            78.6
   mc2    ``mc2_valid``, 76.764              ``ack2_count[0]``, 65.292            78.6
   mc3    ``mc3_valid``, 64.284              ``ack3_count[0]``, 52.860            78.2
   mc4    ``mc4_valid``, 51.852              ``ack4_count[0]``, 40.380            78.6
   mc5    ``mc5_valid``, 39.372              ``ack5_count[0]``, 27.900            78.6
   mc6    ``mc6_valid``, 26.940              ``ack6_count[0]``, 15.468            78.6
   mc7    ``mc7_valid``, 14.412              ``ack7_count[0]``, 2.988             78.2
   =====  =================================  ===================================  ===============

3.4 West and south groups
-------------------------

The west and south groups lie as listed below.

.. table:: West and south groups

   =================  =====  =====  ======================
   Group              Edge   Pins   Span (um)
   =================  =====  =====  ======================
   ing0               west   130    y = 101.676 to 78.672
   ing1               west   130    y = 77.532 to 54.544
   cpl                west   17     y = 53.340 to 50.508
   ing2               west   130    y = 49.308 to 26.320
   ing3               west   130    y = 25.164 to 2.192
   register port      south  83     x = 128.316 to 144.924
   clocks and resets  south  4      x = 149.772 to 152.720
   test               south  18     x = 156.060 to 163.280
   =================  =====  =====  ======================

4. Port timing
==============

4.1 Budgets
-----------

The budgets below are those of the Gossamer-IVH specification, section 15,
as the functional constraints set them. Each is the time outside the block,
measured from the clock edge at the mean clock arrival over the block's
registers. The constraints refer the delays to the clock pin of the
register nearest that mean, which is
``g_ingress[0].u_ingress.input_message[0]$_DFF_P_/CLK`` for ``clk`` and
``u_mgmt_bridge.reg_rdata[0]$_SDFF_PP0_/CLK`` for ``mgmt_clk``. Minimum
delays are 0 ps. Inputs are driven by
BUFx2_ASAP7_75t_R and outputs loaded with 5 fF. Setup uncertainty is
30 ps on ``clk`` and 100 ps on ``mgmt_clk``, hold uncertainty 8 ps on
both, under a 5% OCV derate.

.. table:: Port budgets, functional mode

   ==============  ================================================  ====================================  ============  ==========  ===========
   Interface       Inputs                                            Outputs                               Clock         Input (ps)  Output (ps)
   ==============  ================================================  ====================================  ============  ==========  ===========
   ingress N       ``ingN_valid``, ``ingN_msg``                      ``ingN_ready``                        ``clk``       500         500
   completion                                                        ``cpl_valid``, ``cpl_source``,        ``clk``                   400
                                                                     ``cpl_epoch``
   multicast P     ``mcP_credit``                                    ``mcP_valid``, ``mcP_msg``            ``clk``       500         550
   ack return P    ``ackP_valid``, ``ackP_agent``, ``ackP_epoch``,                                         ``clk``       450
                   ``ackP_count``
   register port   ``reg_req``, ``reg_write``, ``reg_addr``,         ``reg_ack``, ``reg_rdata``            ``mgmt_clk``  1,600       1,600
                   ``reg_wdata``
   scan            ``scan_en``, ``test_mode``, ``scan_in``           ``scan_out``                          ``clk``       300         300
   ==============  ================================================  ====================================  ============  ==========  ===========

In shift mode each port has 3,000 ps, 30% of the 10 ns period, the resets
included. In functional mode the paths from ``rst_n`` and ``mgmt_rst_n``
are bounded to 1.0 ns without a hold check (section 7.1).

4.2 Results
-----------

The table below gives each interface's figures from the port report
(``make port-report``) on the hand-off netlist and parasitics. Distance is
the largest Manhattan distance from a pin to one of the interface's
registers, and Worst the direction of its worst setup path. The internal
delay is the period less the setup uncertainty, the budget of that
direction and the slack. It is the time that the block itself takes
between the pin and the clock edge at the mean register arrival, with the
register's setup or clock-to-output time.

.. table:: Port timing by interface

   =========  ====  =========  =============  =====  ==============  ==============  =============
   Interface  Pins  Registers  Distance (um)  Worst  Internal at SS  Setup slack at  Hold slack at
                                                     (ps)            SS (ps)         FF (ps)
   =========  ====  =========  =============  =====  ==============  ==============  =============
   ing0       130   129        104.7          out    400.2           +69.8           +17.0
   ing1       130   129        97.4           out    357.9           +112.1          +17.1
   ing2       130   130        89.2           out    391.7           +78.3           +15.6
   ing3       130   129        85.3           in     431.1           +38.9           +17.8
   cpl        17    17         17.3           out    390.8           +179.2          +44.1
   mc0        130   129        58.3           out    359.9           +60.1           +55.0
   mc1        130   128        47.2           out    344.2           +75.8           +60.2
   mc2        130   128        38.7           out    341.1           +78.9           +49.0
   mc3        130   128        32.1           out    348.1           +71.9           +56.1
   mc4        130   129        26.4           out    339.2           +80.8           +51.7
   mc5        130   129        38.1           out    360.2           +59.8           +48.3
   mc6        130   129        45.2           out    362.5           +57.5           +49.7
   mc7        130   129        51.7           out    358.9           +61.1           +49.0
   ack0       17    16         46.2           in     250.0           +270.0          +20.8
   ack1       17    16         37.5           in     284.8           +235.2          +25.4
   ack2       17    16         29.6           in     271.5           +248.5          +22.8
   ack3       17    16         25.7           in     271.2           +248.8          +22.8
   ack4       17    16         32.9           in     290.1           +229.9          +25.6
   ack5       17    16         40.7           in     270.3           +249.7          +26.1
   ack6       17    16         48.8           in     258.9           +261.1          +25.1
   ack7       17    16         56.0           in     260.1           +259.9          +24.5
   reg        83    66         48.6           out    506.0           +1,794.0        +16.4
   scan       17    16         151.2          in     300.8           +369.2          +19.9
   =========  ====  =========  =============  =====  ==============  ==============  =============

The hold slacks count no delay outside the block, since the minimum delays
are 0 ps. The port report takes the capture edge of an output at the
reference pin's early clock arrival, with the reconvergence credit.
OpenSTA, reading the hand-off constraints on the hand-off netlist, takes
the late arrival there and reads about 32 ps more output setup slack at SS
(+211.0 ps against +179.2 ps on ``cpl``). The port report's figures are
the ones to budget with.

5. Clocks
=========

5.1 Clock pins
--------------

Both clocks and both resets enter on the south edge at 58.5% to 59.7% of
the core width, between the register port and the test pins. The pins are
listed below with their capacitance in the slow view.

.. table:: Clock and reset pins

   ==============  =====  ==============  =================
   Pin             Layer  x centre (um)   Capacitance (fF)
   ==============  =====  ==============  =================
   ``mgmt_rst_n``  M5     149.772         0.69
   ``mgmt_clk``    M7     150.736         7.52
   ``clk``         M5     151.740         2.48
   ``rst_n``       M7     152.720         0.88
   ==============  =====  ==============  =================

5.2 Insertion delay
-------------------

The table below gives the clock arrival at the registers' clock pins,
midway between early and late. The route log (``route.log``, lines
``clocks:``) gives it at SS and FF, with the BUFx2 driver that the
constraints put on each clock pin, over 12,978 registers and 1,743 port
registers on ``clk`` and 84 and 73 on ``mgmt_clk``. Sign-off's clocks
check gives the mean and the port register spread at TT.

.. table:: Clock insertion delay

   ============  ======  ==================  =========  ==========================  =====================
   Clock         Corner  Registers (ps)      Mean (ps)  Port registers within (ps)  Source
   ============  ======  ==================  =========  ==========================  =====================
   ``clk``       SS      221.8 to 265.3      232.8      31.9 of the mean            route log
   ``clk``       TT                          172.3      21.1 of the mean            sign-off clocks check
   ``clk``       FF      127.8 to 156.3      137.3      16.2 of the mean            route log
   ``mgmt_clk``  SS      147.0 to 152.5      148.6      3.8 of the mean             route log
   ``mgmt_clk``  TT                          110.1      3.3 of the mean             sign-off clocks check
   ``mgmt_clk``  FF      81.1 to 85.0        82.5       2.4 of the mean             route log
   ============  ======  ==================  =========  ==========================  =====================

5.3 Skew window at the port registers
-------------------------------------

Sign-off holds the port registers within 50 ps of the mean arrival on
``clk`` and within 200 ps on ``mgmt_clk`` in functional mode, and within
500 ps in shift mode. Its clocks check read the largest offsets below over
1,753 port registers on ``clk`` and 73 on ``mgmt_clk``.

.. table:: Port register skew, functional mode

   ============  =========  =========  =========  ==========
   Clock         SS (ps)    TT (ps)    FF (ps)    Limit (ps)
   ============  =========  =========  =========  ==========
   ``clk``       31.0       21.1       15.7       50
   ``mgmt_clk``  4.3        3.3        2.7        200
   ============  =========  =========  =========  ==========

5.4 Register files
------------------

Each register file has a dedicated BUFx16f leaf buffer, which drives both
of its clock pins (``rclk``, ``wclk``) and is tapped so that the file's
clock comes about 10 ps ahead of the registers' mean at SS (Gossamer-IVH
specification, section 12). After the clock tree stage the clock tree log
(``cts.log``) gave the 18 files 217.9 to 245.6 ps at SS, from 21.3 ps ahead
of the registers' mean of 239.2 ps to 6.4 ps behind it. The logs give no
routed figure for the register files, and none at TT or FF. ``mgmt_clk``
reaches no register file.

5.5 Clock arcs of the timing views
----------------------------------

The timing views carry the insertion delay as clock tree path arcs of each
clock pin, taken at the pin without a driver, and a minimum period. The
figures below are at 0 ps input transition. The route log's figures
include the driver that the views leave out.

.. table:: Clock arcs of the views

   ============  ===========  =================================  ===================
   Clock         View         Clock tree path, min to max (ps)   Minimum period (ps)
   ============  ===========  =================================  ===================
   ``clk``       slow         192.6 to 260.6                     937.7
   ``clk``       typical      142.3 to 191.7                     719.4
   ``clk``       fast         114.2 to 154.5                     606.5
   ``mgmt_clk``  slow         105.6 to 117.9                     615.0
   ``mgmt_clk``  typical      79.1 to 88.2                       442.9
   ``mgmt_clk``  fast         64.2 to 72.0                       348.3
   ============  ===========  =================================  ===================

6. Power
========

6.1 Supply pins
---------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its supply
pins are the 24 vertical M9 straps of the block's grid, listed below from the
abstract. Each strap is 1.6 um wide and ends 2.15 um inside the north and
south edges.

.. table:: Supply pins

   =====  =====  ======  ===========================  ==========  ==================
   Net    Layer  Straps  First strap, x (um)          Pitch (um)  y (um)
   =====  =====  ======  ===========================  ==========  ==================
   VSS    M9     12      3.36 to 4.96                 21.6        2.151 to 101.529
   VDD    M9     12      5.96 to 7.56                 21.6        2.151 to 101.529
   =====  =====  ======  ===========================  ==========  ==================

6.2 Grid
--------

The grid of ``flow/pdn.tcl`` is listed below by layer from the flow
settings. The M8 straps run horizontally and the M9 straps vertically. The
via arrays keep a cut pitch of 0.078 um between M6, M7 and M8 and of 0.114
um between M8 and M9, which meets the V6 and V8 spacing. The register
files' M4 supply pins join the M5 straps of the macro grid.

.. table:: Power grid

   =====  ============  ==========  ============  ==========  ===========
   Layer  Use           Width (um)  Spacing (um)  Pitch (um)  Offset (um)
   =====  ============  ==========  ============  ==========  ===========
   M1     cell rails    0.018                     0.54
   M2     cell rails    0.018                     0.54
   M5     straps        0.12        0.072         5.4         0.3
   M5     macro grid    0.12        0.072         1.512       1.0
   M6     straps        0.288       0.096         5.4         0.513
   M7     straps        0.544       0.352         10.8        1.0
   M8     straps        1.6         1.0           21.6        2.0
   M9     straps, pins  1.6         1.0           21.6        2.0
   =====  ============  ==========  ============  ==========  ===========

6.3 Joining the die grid
------------------------

The abstract obstructs M1 to M9 over the whole outline, and the supply pins
end inside the north and south edges, so the die grid cannot meet them on
M9 at the edge. It must come down onto all 24 straps from the Pad layer
above, with V9 arrays along each strap. Sign-off took each pin shape as
an ideal supply over its whole length, so the die's horizontal Pad straps
must cross each strap at a pitch that keeps the die's drop within its
share (section 6.4).

6.4 Static drop
---------------

Sign-off's IR check read the drops below at the workload's activity at TT,
153.8 mW in all, with ideal supplies on the M9 pins. Each register file
counts with the 5.5 mW that its typical Liberty gives at that activity and
2 mW added for it (Gossamer-IVH specification, section 11), 135.3 mW for
the 18.

.. table:: Static IR drop

   =====  ==============  ==================================================
   Rail   Drop            Worst at
   =====  ==============  ==================================================
   VDD    2.59%, 18.1 mV  ``g_port[1].u_scoreboard.u_counts.u_macro``
   VSS    2.36%, 16.5 mV  ``g_ingress[0].u_ingress.u_buffer_high.u_macro``
   =====  ==============  ==================================================

The block is flat and holds its drop to 3% a rail (Gossamer-IVH
specification, section 11), so the drop of the die grid up to the M9 pins
adds to these figures. Against 3% for the sum,
0.41% (2.9 mV) of VDD and 0.64% (4.5 mV) of VSS remain for the die.

6.5 Decap
---------

The block holds 46,592 decap cells of 8,731.8 um2 (``route.log``), placed
before detailed routing in the gaps. At TT, 0.7 V and 25 C they give
137.0 pF, from the capacitance of each cell that ``make
decap-capacitance`` measures on the kit's extracted netlists, times the
count of each cell in ``final.def``. The table sums the three threshold
flavours of each size.

.. table:: Decap by size

   ==========  ======  ==========
   Cell        Cells   Total (pF)
   ==========  ======  ==========
   DECAPx1     6,704   3.76
   DECAPx2     10,074  11.43
   DECAPx4     6,650   14.58
   DECAPx6     8,060   26.19
   DECAPx10    15,104  81.00
   total       46,592  136.96
   ==========  ======  ==========

6.6 Routing over the block
--------------------------

The abstract obstructs the metal layers M1 to M9 over the whole
outline, so the die may route nothing over the block below the Pad layer,
and its signals must pass around it. Inside, signals use M2 to M7 and
clocks M5 to M7, and M8 and M9 carry power only.

7. Reset and bring-up
=====================

7.1 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer on their clock. From the asserting edge
``ingN_ready``, ``mcP_valid`` and ``cpl_valid`` are low and acks and
credits are ignored under ``rst_n``, and ``reg_ack`` is low under
``mgmt_rst_n``. The registers behind them have synchronous resets, so both
clocks must run while a reset is asserted. In functional mode the
constraints bound the paths from either reset pin to 1.0 ns with no hold
check, and the release is timed from the synchronizer's clock. The resets
may be asserted together, in any order and overlapping. Their figures are
listed below (Gossamer-IVH interface specification, section 7).

.. table:: Resets

   ==============  ============  ==================  ================================  =============================================
   Reset           Domain        Minimum assertion   Release                           First transfer
   ==============  ============  ==================  ================================  =============================================
   ``rst_n``       ``clk``       4 ``clk`` cycles    at the first or second ``clk``    acks and credits within four ``clk`` edges,
                                                     edge after it                     no register access in the 17 cycles
                                                                                       from the synchronizer's edge
   ``mgmt_rst_n``  ``mgmt_clk``  4 ``mgmt_clk``      through two stages on             a register request within four
                                 cycles              ``mgmt_clk``                      ``mgmt_clk`` edges
   ==============  ============  ==================  ================================  =============================================

7.2 Bring-up
------------

After power-up, and after any fabric reset, the die brings the hub up in
this order:

1. Hold ``test_mode`` and ``scan_en`` at 0, and run ``clk`` and
   ``mgmt_clk``.
2. Assert ``rst_n``, and after power-up ``mgmt_rst_n`` as well, for at
   least 4 cycles of its own clock, then release them.
3. Reset or drain the agents' interfaces, so that no ack or credit for a
   message sent before the reset can still arrive. This must be complete
   before any agent port is enabled (Gossamer-IVH interface specification,
   section 7.1). Until then acks and credits on a port that has not been
   enabled are dropped and set its bit of ``ACK_ERROR`` or
   ``CREDIT_ERROR``, which a write of ones clears.
4. Write the credit limit of each agent port to be used (``CREDIT_LIMIT_P``
   at 0x0020 + 4P) while the port is disabled. A limit of at least T + 3,
   where T is the agents' credit turnaround in cycles, gives full rate, and
   the limit must not exceed the agents' buffer (Gossamer-IVH
   specification, section 7.3).
5. Enable the agent ports in ``CTRL`` bits 15:8. The write is taken only
   while ``STATUS.idle`` is 1 and the ports have no credit outstanding, as
   after a reset.
6. Enable the ingress ports in ``CTRL`` bits 3:0. Steps 5 and 6 may be one
   write.

A register access pending at the fabric reset or presented during it
waits, and is performed on the reset values. Counting the ``clk`` edge at
which the synchronizer takes the release as edge 1, no access is performed
in the 17 cycles that begin at edges 1 to 17, and the pending access is
performed in the cycle that begins at edge 18 (Gossamer-IVH interface
specification, section 7.1).

7.3 Management reset alone
--------------------------

A management reset alone leaves traffic and the fabric registers as they
are. A write in flight at the reset may or may not take effect, and
software repeats it. The port takes a new request within four ``mgmt_clk``
edges of the release and acknowledges it once the fabric side has finished
any access in flight (Gossamer-IVH interface specification, section 7.2).

7.4 Fabric reset in operation
-----------------------------

A fabric reset alone drops the messages and epochs in flight, returns the
registers to their reset values (ports disabled, credit limits 0) and
restarts epoch numbering at 0, while the management domain keeps its state.
An access pending at the reset, or presented during it, is performed after
the release, once, and then acknowledged. An access whose ``reg_ack`` is
sampled at one of the first three ``mgmt_clk`` edges after ``rst_n``
asserts is performed again after the release, so it may be performed
twice, and the port takes the next request once the repeat is done
(Gossamer-IVH interface specification, section 7.1). Bring-up then
continues from step 3 of section 7.2.

7.5 Enable and limit changes
----------------------------

Agent port enables and credit limits change only while the hub is idle.
Software stops its requesters, sends a final sync, disables the ingress
ports, waits for the sync's completion (``STATUS.idle`` at 1) and waits for
each port's ``CREDIT_OUT_P`` to reach 0. A write against this rule is
refused and sets ``WRITE_ERROR``. An agent port whose agents stop
acknowledging holds its epochs open, and only a fabric reset recovers it
(Gossamer-IVH interface specification, section 6.3).

8. Scan
=======

8.1 Chains
----------

Full scan uses eight chains, each from ``scan_in[n]`` to ``scan_out[n]``.
The scan trace of the hand-off netlist (``tests/scan/scan_chains.py``)
reads the chains below, 12,999 flops in all. Each flop shifts from SI to
QN, and the column In to out gives whether ``scan_out[n]`` carries the
complement of the bits taken in on ``scan_in[n]``. The four reset
synchronizer stages and the 58 flops of the spare clusters
are on no chain.

.. table:: Scan chains

   =====  ===================================  =====  =================  ===============================
   Chain  Ports                                Flops  In to out          Contents
   =====  ===================================  =====  =================  ===============================
   0      ``scan_in[0]``, ``scan_out[0]``      1,625  inverted           fabric flops
   1      ``scan_in[1]``, ``scan_out[1]``      1,625  inverted           fabric flops
   2      ``scan_in[2]``, ``scan_out[2]``      1,625  inverted           fabric flops
   3      ``scan_in[3]``, ``scan_out[3]``      1,625  inverted           79 management flops, the
                                                                         lockup latch, fabric flops
   4      ``scan_in[4]``, ``scan_out[4]``      1,625  inverted           fabric flops
   5      ``scan_in[5]``, ``scan_out[5]``      1,625  inverted           fabric flops
   6      ``scan_in[6]``, ``scan_out[6]``      1,625  inverted           fabric flops
   7      ``scan_in[7]``, ``scan_out[7]``      1,624  true               fabric flops
   =====  ===================================  =====  =================  ===============================

Chain 3 crosses from the management domain into the fabric domain once,
through the lockup latch ``scan_chain_3_lockup`` (DLLx1), which is clocked
from ``mgmt_clk`` through the register bridge's clock gate and holds the
bit for half a shift period against the skew between the two trees
(Gossamer-IVH specification, section 13).

8.2 Test pins and shift
-----------------------

With ``test_mode`` at 1 both reset synchronizers are bypassed, and the
tester drives the internal resets from ``rst_n`` and ``mgmt_rst_n``. With
``scan_en`` at 1 the chains shift and the clock gates are open.
``scan_en`` reaches the flops through a tree of 1,093 buffers
(``scan_stitch.log``). Each ``scan_out`` is an AND of the chain's last
flop with ``scan_en``, so it holds 0 while ``scan_en`` is 0. In functional
mode the die holds ``test_mode`` and ``scan_en`` at 0.

The shift constraints (``constraints/ivh_hub_shift.sdc``) run both clock
pins at 100 MHz from one tester source on the same edge, so in shift the
die brings ``clk`` and ``mgmt_clk`` from one source. ``test_mode`` is 1,
``scan_en`` and both resets are timed inputs, and each port has 3,000 ps,
30% of the period. A load takes 1,625 shift cycles, 16.3 us. Sign-off read
the shift-mode figures below.

.. table:: Shift mode timing

   ==================  =========  ==================================================================
   Check               Slack      Worst path
   ==================  =========  ==================================================================
   setup at SS         +4.81 ns   ``u_mgmt_bridge.reg_rdata[1]`` to ``scan_chain_3_lockup``
   output setup at SS  +3.41 ns   ``scan_en`` to ``scan_out[7]``
   hold at FF          +10.1 ps   ``ing2_msg[104]`` to ``g_ingress[2].u_ingress.input_message[104]``
   removal at FF       +27.0 ps   ``mgmt_rst_n`` to ``u_mgmt_reset_sync.stage_second``
   ==================  =========  ==================================================================

9. Timing views and flat timing
===============================

9.1 Agreement
-------------

``make handoff-compare`` times 44 arcs of the slow and of the fast view
against flat timing of the hand-off netlist with the same corner's
parasitics, under the functional constraints without the input driver, as
the views were written. All arcs agree within 3.3 ps at SS and 4.7 ps at
FF, against a tolerance of 10 ps. The largest difference at both corners is
the setup arc of ``ing0_valid``, 109.6 ps in the view against 106.3 ps flat
at SS and 52.4 ps against 47.7 ps at FF.

9.2 Derate of the clock-to-output arcs
--------------------------------------

This section holds for the views of releases 1.0 and 1.1. Their
clock-to-output arcs carry no OCV derate, while their setup and hold arcs
hold the block's derate already. A top must therefore time the block's
clock-to-output arcs with the same 5% derate (1.05 late, 0.95 early) and
its setup and hold arcs as they stand. Release 2.0's views carry the
derate on these arcs and on the clock-tree arcs (section 12.3). The comparison applies
it, and the valid outputs' arcs come out as below.

.. table:: Clock-to-output arcs of the valid outputs

   ==============  ======  =====  =========  ============  =========
   Port            Corner  Arc    View (ps)  Derated (ps)  Flat (ps)
   ==============  ======  =====  =========  ============  =========
   ``cpl_valid``   SS      late   563.5      591.7         591.4
   ``cpl_valid``   SS      early  358.8      340.9         340.9
   ``ing0_ready``  SS      late   572.2      600.8         600.7
   ``ing0_ready``  SS      early  486.3      462.0         461.9
   ``mc0_valid``   SS      late   534.1      560.8         560.0
   ``mc0_valid``   SS      early  470.3      446.7         447.0
   ``reg_ack``     SS      late   581.1      610.2         610.1
   ``reg_ack``     SS      early  343.9      326.7         326.7
   ``cpl_valid``   FF      late   308.1      323.5         323.1
   ``cpl_valid``   FF      early  200.9      190.8         190.9
   ``ing0_ready``  FF      late   304.4      319.7         319.4
   ``ing0_ready``  FF      early  256.0      243.2         243.3
   ``mc0_valid``   FF      late   282.0      296.1         295.8
   ``mc0_valid``   FF      early  258.5      245.5         245.6
   ``reg_ack``     FF      late   278.0      291.9         291.6
   ``reg_ack``     FF      early  177.3      168.4         168.4
   ==============  ======  =====  =========  ============  =========

Without the derate the late arc of ``cpl_valid`` at SS reads 28.2 ps early
and its early arc 17.9 ps late. At FF its early arc reads 10.0 ps late.

9.3 Release path in the late arcs
---------------------------------

The late clock-to-output arcs of the valid outputs come from the reset
synchronizer's release path, which runs from the synchronizer's second
stage through the gating that holds these outputs low in reset. In the
flat timing of the comparison the late arcs of ``cpl_valid``,
``ing0_ready`` and ``ing3_ready`` start there at both corners, as does that
of ``mc0_valid`` at FF, and that of ``reg_ack`` starts at the second stage
of the management synchronizer. At SS the late arc of ``mc0_valid`` starts
at its output register. The release path switches only when a reset is
released, but the views give it as the output's ordinary clock-to-output
arc.

9.4 Path exceptions
-------------------

The views leave out path exceptions with ``-through`` or ``-to`` points,
among them the 1.0 ns bounds of the crossings. ``rst_n`` appears in them
as a plain setup arc against ``clk``, and ``mgmt_rst_n`` against
``mgmt_clk``, without the 1.0 ns bound that the constraints give their
paths. A top that needs the bounds takes them from the hand-off
constraints.

9.5 Hand-off constraints
------------------------

The hand-off constraints refer the port delays to the clock pin of a
register inside the block (section 4.1), so they read with the hand-off
netlist, which has those pins, and not with the timing views, which do
not. ``make handoff-sdc-check`` reads each mode's file on the hand-off
netlist with the SS and the FF parasitics, finds no unconstrained
endpoint and no unmatched object, and reads the figures below.

.. table:: Hand-off constraints on the netlist

   =====  ======  ==============  =============
   Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
   =====  ======  ==============  =============
   func   SS      +38.9           +35.2
   func   FF      +250.6          +11.4
   shift  SS      +3,387.8        +35.2
   shift  FF      +3,671.6        +11.4
   =====  ======  ==============  =============

9.6 Parasitics
--------------

The three parasitics files come from one extraction with one set of RC
rules. Their resistances and capacitances are the same, and sign-off read
99.04 pF of wire capacitance at SS, TT and FF. The corners differ in their
cells only, and the parasitics carry no RC corner.

9.7 Hold margin for flat timing
-------------------------------

Flat timing of a die has been seen to read hold inside a block 4 to 6 ps
worse than the block alone. The hold margin that flat timing at the die can
rely on is therefore the block's signed-off hold slack at FF less 6 ps,
that is 10.1 ps less 6 ps, or 4.1 ps (sign-off slack check, on
``ing2_msg[104]`` to its input register). The 10.1 ps is left after the 8
ps hold uncertainty. A flat reading inside the block below 4.1 ps at FF
lies outside the known difference and points to the die's set-up.

10. Estimates
=============

The 18 register files are the kit's ``fakeregfile_64x64`` (16) and
``fakeregfile_128x64`` (2). Their Liberty is typical only (0.7 V, 25 C),
which each corner reads with a 10% derate, and the kit gives them no
layout. The figures below rest on them and are estimates:

- the timing of the paths that start or end at a register file (218 ps
  clock to read data, 50 ps setup and hold), with the clock arrivals of
  section 5.4,
- the power and the static drop of section 6.4,
- the GDS, in which both are empty cells, and DRC and LVS, which can take
  them only as their LEF pins.

The die team must replace them with register files of the same pins and
outline that have Liberty at SS, TT and FF, a layout under the same cell
names, an LVS netlist and a power figure. The hand-off views are then
rebuilt (``make handoff``), and the timing of the paths through the
register files, the IR check and DRC and LVS of the merged GDS are run
again.

11. Release 1.1
===============

Release 1.1 adds the isolation of an agent port (Gossamer-IVH interface
specification, section 6.4) as a metal-only change of the release 1.0
layout. The ports, the outline, the pins and their order, every cell and
its place, the fill, the decap and the supply straps on M8 and M9 are those
of release 1.0. ``make eco-isolation`` builds the changed layout into
``build/isolation/ivh_hub`` from the routed database that ``make final``
rebuilds, and ``make handoff-isolation`` writes the same set of views as
section 2 into ``build/isolation/ivh_hub/handoff``. What changes for die
integration is listed below.

.. table:: Changes of release 1.1 for die integration

   ==================  ==============================================================================
   Item                Release 1.1 against release 1.0
   ==================  ==============================================================================
   function            an agent port enable clears at any time, and a credit limit write is also
                       refused while its port is busy (interface specification, section 6.3)
   netlist             17 spare gates of 8 clusters connected, 25 pins of existing gates moved to
                       other nets, 17 new nets; no cell added, removed, moved or resized
   masks               M1 to M7 and the vias V1 to V6 change; M8, M9, V7, V8 and every base layer
                       stay as released
   abstract            equal in outline, pins and obstructions (``make check-lef-pins`` passes)
   timing views        rebuilt; the changed paths are internal, and the 44 arcs of each corner stay
                       within 10 ps of flat timing (``make handoff-compare``)
   constraints         unchanged
   bus plan            unchanged, and ``make check-bus-plan`` passes on the changed layout
   ==================  ==============================================================================

The changed paths run from the agent ports' skid and output registers and
from the port enables to the credit limit gates, the write error flag and
the control register gate, all inside the block. The block's worst slack
and that of the changed paths are listed below, from the sign-off of run
record 09 and the ECO's own report (``make report-isolation``).

.. table:: Slack of release 1.1

   ==============================  ===========  ===========
   Path                            Release 1.0  Release 1.1
   ==============================  ===========  ===========
   worst setup at SS, ``func``     +38.6 ps     +38.8 ps
   worst hold at FF                +10.1 ps     +11.4 ps
   changed paths, setup at SS      n/a          +54.5 ps
   changed paths, hold at FF       n/a          +42.3 ps
   ==============================  ===========  ===========

The hold margin of section 9.7 therefore still stands. The die takes the
netlist, the parasitics, the timing views and the GDS of release 1.1 in
place of those of release 1.0, and keeps the abstract, the constraints and
the bus plan, since no pin moves and no arc of the block changes beyond the
tolerance of ``make handoff-compare``.

12. Speed grades
================

12.1 Grades
-----------

The hub comes in two speed grades with one footprint. The 1100 grade runs
the fabric clock at 1.1 GHz, one quarter of the DDR5-8800 memory clock,
with the function of release 1.1, and keeps the macro name, the outline
and every pin of release 1.0 on the same edge, layer and place, in the same
order. The die therefore takes either grade's views without a new
floorplan. What changes for die integration is listed below.

.. table:: Speed grades for die integration

   ======================  =====================================  =======================================
   Item                    1.0 GHz grade                          1100 grade
   ======================  =====================================  =======================================
   releases                1.0 (commit e3da2ae), 1.1 (commit      2.0
                           821e7d5)
   ``clk``                 1.0 ns, setup uncertainty 30 ps, hold  0.909 ns, setup uncertainty 30 ps, hold
                           8 ps                                   8 ps
   ``mgmt_clk``, shift     4.0 ns, 10 ns                          unchanged
   crossings, reset paths  at most 1.0 ns, no hold check          at most 0.909 ns, no hold check
   function                release 1.1 adds the isolation of an   that of release 1.1
                           agent port
   macro, outline, pins    ``ivh_hub``, 256.608 x 103.680 um,     unchanged, held by sign-off's frozen
                           pins of section 3                      check against release 1.0's layout
   layout and its views    release 1.0's, and release 1.1's       the grade's own, the abstract equal to
                           metal-only change of it                release 1.0's in outline and pins
   block IR drop limit     3% a rail, 2 mW for each SRAM          2.55% on VDD, 2.30% on VSS, 2.2 mW
                                                                  for each SRAM
   block hold slack        0 ps or more                           at least 10 ps at every corner
   cycles at the ports     those of the interface specification   unchanged
   ======================  =====================================  =======================================

12.2 Port budgets
-----------------

Each fabric port budget keeps its share of the fabric period, because the
request concentrators and the agent distribution tree run on the same
clock as the hub. The budgets are measured as in section 4.1, and both
grades are listed below.

.. table:: Port budgets of both grades, functional mode

   =================  =====================================================  ==========  ==========  ==========
   Interface          Pins                                                   Share of    1.0 GHz     1100 grade
                                                                             the period  grade (ps)  (ps)
   =================  =====================================================  ==========  ==========  ==========
   ingress N, in      ``ingN_valid``, ``ingN_msg``                           50%         500         454.5
   ingress N, out     ``ingN_ready``                                         50%         500         454.5
   completion, out    ``cpl_valid``, ``cpl_source``, ``cpl_epoch``           40%         400         363.6
   multicast P, in    ``mcP_credit``                                         50%         500         454.5
   multicast P, out   ``mcP_valid``, ``mcP_msg``                             55%         550         500.0
   ack return P, in   ``ackP_valid``, ``ackP_agent``, ``ackP_epoch``,        45%         450         409.1
                      ``ackP_count``
   register port      every ``reg_*`` pin, on ``mgmt_clk``                   fixed       1,600       1,600
   scan, ``func``     ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  30%         300         272.7
   every port, shift  all, 30% of 10 ns                                      30%         3,000       3,000
   =================  =====================================================  ==========  ==========  ==========

The hand-off constraints of each grade refer the port delays to the
register nearest the mean clock arrival of its own layout (section 4.1),
which release 2.0 may place elsewhere than release 1.0 did.

12.3 Timing views
-----------------

Each grade has its own set of hand-off views, and the die reads the set of
the grade that it builds, never a mix. ``make handoff`` writes each
corner's timing view and parasitics in a run of the layout tool of its
own, as in section 2, so that a view holds its own corner's delays only. The
abstract of release 2.0 equals release 1.0's in outline and signal pins,
which sign-off's frozen check holds, and ``make check-lef-pins`` checks
every pin on its edge, layer and place in the order.

The clock-to-output and clock-tree arcs of release 2.0's views carry the
5% OCV derate (1.05 late, 0.95 early), as their setup and hold arcs do, so
a top times them as they stand and must not derate them again, for
example by a derate of 1.0 on the block's cell
(``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on
``[get_lib_cells */ivh_hub]``). The layout tool writes these arcs without
the derate, and ``flow/derate_view.py`` puts the factors of the
constraints on them and marks the view in its header; the writer's own
file stays in ``build/ivh_hub/timing_models``. ``make handoff-compare``
reads the views as they stand against derated flat timing (48 arcs with
the clock-tree arcs), and ``make handoff-compare-derate-bad`` fails on the
writer's own slow view. The derate of section 9.2 applies to the views
of releases 1.0 and 1.1 only. The worst slacks of the three releases are
listed below.

.. table:: Slack of the releases

   ===========================  ==============  ==============  =================================================================
   Figure                       Release 1.0     Release 1.1     Release 2.0
   ===========================  ==============  ==============  =================================================================
   worst setup at SS, ``func``  +38.6 ps        +38.8 ps        +46.1 ps
   worst hold, every corner     +10.1 ps at FF  +11.4 ps at FF  +13.7 ps at FF
   hold margin for flat timing  +4.1 ps         +5.4 ps         the figure above less 6 ps, at least 4 ps
   ===========================  ==============  ==============  =================================================================

12.4 Static drop
----------------

Every current of the block and of the die grows by about 10% at 1.1 GHz.
Block and die grid together keep 3% a rail, so the die grid's share grows
from 0.41% to 0.45% of VDD and from 0.64% to 0.70% of VSS (section 6.4),
and the block is held to the rest. Sign-off's IR check counts 2.2 mW for
each register file, the 2 mW of section 6.4 scaled with the clock. The
limits and figures are listed below.

.. table:: Static IR drop of the 1100 grade

   ====  ===========  =======================================================  =========================
   Rail  Block limit  Block, release 2.0                                       Die grid share at 1.1 GHz
   ====  ===========  =======================================================  =========================
   VDD   2.55%        1.95% (13.7 mV)  0.45% (3.15 mV)
   VSS   2.30%        1.56% (10.9 mV)  0.70% (4.9 mV)
   ====  ===========  =======================================================  =========================

12.5 Hold margin
----------------

Release 2.0 is signed off with a hold slack of at least 10 ps at every
corner, a locked goal, where releases 1.0 and 1.1 needed only 0 ps or
more. Flat timing of a die reads hold inside the block up to 6 ps worse
than the block alone (section 9.7), so flat timing at the die can rely on
the signed-off slack less 6 ps, at least 4 ps, and must repair any path
inside the block that reads less.

12.6 Cycles
-----------

Every cycle of the interface specification is the same in both grades.
The latencies, the holdoff after a fabric reset, the reset lengths in
cycles of each clock and the credit loop's T + 3 rule (section 7.2 and
Gossamer-IVH specification, section 7.3) are unchanged. T counts ``clk``
cycles, so an agent whose turnaround is fixed in time rather than in
cycles needs about 10% more of them at 1.1 GHz, and its port's credit
limit is recomputed from that.

13. Release 2.1
===============

Release 2.1 is a functional ECO on the routed layout of release 2.0.1,
which adds the agent port flush (Gossamer-IVH interface specification,
section 6.5; Gossamer-IVH specification, section 19). The figures below
come from the layout of ``make eco-flush`` and its sign-off, run record 12.

13.1 What changes for the die
-----------------------------

.. table:: Changes of release 2.1 for die integration

   ======================  ========================================================================
   Item                    Release 2.1 against release 2.0.1
   ======================  ========================================================================
   pins, outline, LEF      unchanged: the LEF abstract is byte for byte release 2.0.1's
   registers               ``PORT_FLUSH`` (0x0060, write-only, bits 7:0); a write that names an
                           enabled port is refused and sets ``WRITE_ERROR``, and 0x0060 is no
                           longer ignored
   software                an isolated port is flushed at once, its agents are then reset or
                           drained, and it is enabled again by the procedure of the interface
                           specification, section 6.5; a credit after a flush sets
                           ``CREDIT_ERROR``, which the procedure clears
   scan                    one flop more on every chain, so every chain's polarity flips
                           (section 13.2)
   masks                   21 layers differ by XOR: gate cut, active, LIG, LISD, SDT, the LVT and
                           SLVT implants, V0 to V6 and M1 to M7; well, fin, gate, both selects, V7,
                           M8, V8 and M9 are unchanged
   timing views            new Liberty and SPEF per corner from the ECO layout; the SDC of both
                           modes and the netlist's ports are unchanged
   bus plan                the Gossamer-IVH bus plan, release 2.1, with the port flushes
   ======================  ========================================================================

13.2 Scan chains
----------------

The scan trace of each release's hand-off netlist (``tests/scan/scan_chains.py``)
reads the chains below. Section 8.1 gives those of release 1.0. Each flush
register joins one chain, so every chain is one flop longer in release 2.1
and its output takes the other polarity. In to out gives whether
``scan_out[n]`` carries the complement of the bits taken in on
``scan_in[n]``, and chain 3 keeps its lockup latch.

.. table:: Scan chains of releases 2.0.1 and 2.1

   =====  ============  ============  =================  =================
   Chain  Flops, 2.0.1  Flops, 2.1    In to out, 2.0.1   In to out, 2.1
   =====  ============  ============  =================  =================
   0      1,696         1,697         true               inverted
   1      1,696         1,697         true               inverted
   2      1,696         1,697         true               inverted
   3      1,696         1,697         true               inverted
   4      1,696         1,697         true               inverted
   5      1,696         1,697         true               inverted
   6      1,696         1,697         true               inverted
   7      1,695         1,696         inverted           true
   =====  ============  ============  =================  =================

Release 2.0.1 has 13,567 flops on its chains and release 2.1 13,575. The
50 spare flops that are left, and the four reset synchronizer stages, are
on no chain. A load takes 1,697 shift cycles, 17.0 us at 100 MHz.

14. Release 3.0
===============

Release 3.0 is the low-power build of the 1100 grade. It has the function
of release 2.1 and clocks each register file clock pin only in the cycles
in which that port of the macro reads or writes (Gossamer-IVH
specification, section 20). The ports, the registers, their programming
and every cycle of the Gossamer-IVH interface specification are those of
release 2.1, so software and the die's logic around the block need no
change. The whole flow runs again from synthesis, and every cell may move,
so only the footprint and the abstract stay as they were (Gossamer-IVH
design review, L2). The figures come from run record 13.

14.1 What changes for the die
-----------------------------

The views and figures that the die takes from release 3.0 are listed
below against release 2.1.

.. table:: Changes of release 3.0 for die integration

   ======================  ========================================================================
   Item                    Release 3.0 against release 2.1
   ======================  ========================================================================
   outline, pins, order    unchanged, release 2.0.1's, held by sign-off's frozen check against
                           release 2.0.1's routed layout
   LEF abstract            unchanged, byte for byte release 2.0.1's (``make check-lef-same``)
   GDS                     new layout, so every drawn layer may change
   netlist                 new, with the same ports
   timing views            new Liberty and SPEF for each corner
   constraints             new SDC of both modes, written from the new layout, with the clocks,
                           port budgets and exceptions of release 2.1
   scan                    chains stitched again by location, with new order, lengths and
                           polarities (section 14.2)
   bus plan                rebuilt from the new layout's flat timing (Gossamer-IVH bus plan)
   power, workload, TT     102.7 mW, against 169.5 mW of release 2.1 (run record 12)
   registers, software     unchanged
   ======================  ========================================================================

Sign-off's IR check still counts 2.2 mW for each register file, whatever
its activity, so the die grid keeps the shares of section 12.4. The block
must keep a hold slack of at least 10 ps at every corner, a locked goal,
so the margin for flat timing of section 12.5 stands once release 3.0 is
signed off.

14.2 Scan chains
----------------

The chains are stitched again by location after the new placement, so the
order of flops on every chain is new and its length can move within the
1% balance. Each flop shifts from SI to QN, so a chain whose length
changes parity takes the other polarity. A test program built from the
table of release 2.1 (section 13.2) must not be used on release 3.0. The
lengths and polarities of release 3.0's chains, from the scan trace of its
hand-off netlist (``tests/scan/scan_chains.py``), are given below with
release 2.1's. In to out gives whether ``scan_out[n]`` carries the
complement of the bits taken in on ``scan_in[n]``, and chain 3 keeps its
lockup latch.

.. table:: Scan chains of releases 2.1 and 3.0

   =====  ============  ============  =================  =================
   Chain  Flops, 2.1    Flops, 3.0    In to out, 2.1     In to out, 3.0
   =====  ============  ============  =================  =================
   0      1,697         1,697         inverted           inverted
   1      1,697         1,697         inverted           inverted
   2      1,697         1,697         inverted           inverted
   3      1,697         1,697         inverted           inverted
   4      1,697         1,697         inverted           inverted
   5      1,697         1,697         inverted           inverted
   6      1,697         1,697         inverted           inverted
   7      1,696         1,696         true               true
   =====  ============  ============  =================  =================

Release 3.0 has 13,575 flops on its chains, as release 2.1, and the
lengths and polarities happen to match, but the order of flops on every
chain is new. The 58 spare flops and the four reset synchronizer stages
are on no chain. A load takes 1,697 shift cycles, 17.0 us at 100 MHz.

15. Release 4.0
===============

Release 4.0 is the compact build: release 3.0's RTL, clocks, grade,
memories, modes and power laid out again in a die of at most 85% of
release 3.0's area (Gossamer-IVH specification, section 21). The ports,
the registers, their programming and every cycle of the Gossamer-IVH
interface specification are release 3.0's, so software and the die's logic
around the block need no change. The die slot, the pins' places, the supply
pins, the decap and every view are new. The figures come from run record
14.

15.1 What moved
---------------

The items that the die must take again are listed below against release
3.0.

.. table:: Changes of release 4.0 for die integration

   ====================  =================================  =================================
   Item                  Release 3.0                        Release 4.0
   ====================  =================================  =================================
   die                   256.608 x 103.680 um, 26,605 um2   217.728 x 103.680 um, 22,574 um2
   core                  252.288 x 99.360 um                213.408 x 99.360 um
   west edge pins        unchanged in layer and place       unchanged in layer and place
   east edge pins        at x = 256.608 um                  at x = 217.728 um, each at the
                                                            same y and layer
   register port pins    x 128.316 to 144.924 um            x 108.876 to 125.484 um
   clock and reset pins  x 149.772 to 152.720 um            x 127.020 to 130.000 um
                         (``clk`` at 151.740 um)            (``clk`` at 128.988 um)
   test pins             x 156.060 to 163.280 um            x 132.348 to 139.536 um
   M9 supply straps      12 a net, VSS from x 3.36 um,      10 a net, VSS from x 3.36 um,
                         VDD from 5.96 um, 21.6 um pitch    VDD from 5.96 um, 21.6 um pitch
   decap at TT           44,282 cells, 132.5 pF             27,983 cells, 70.8 pF
   static IR drop        1.52% VDD, 1.17% VSS               1.58% VDD, 1.53% VSS
   power, workload, TT   102.7 mW                           103.2 mW
   ====================  =================================  =================================

The south pins keep their order and layers (M5 and M7), and each group
stays at the same share of the core width as before. Every pin keeps its
place in the order of each edge, which sign-off's frozen check holds
against release 3.0's routed layout, and ``make check-pin-offsets``
compares each west and east pin's layer and place with release 3.0's
abstract. The supply straps keep their width, pitch and extent in y, and
the last VDD strap ends at x = 201.96 um.

The block's current is the same on fewer straps, so each M9 strap carries
about 20% more, and the die's Pad straps that meet them (section 6.3) must
allow for it. The decap falls by 45%, since fewer gaps remain between the
cells, and the die grid should not count on release 3.0's 132.5 pF (design
review, C4). The GDS, netlist, SPEF, Liberty and SDC views and the bus
plan are new, as in release 3.0, and the abstract is new too.

15.2 Scan chains
----------------

The chains are stitched again by location, so the order of flops on every
chain is new. The lengths and polarities of release 4.0's chains, from
the scan trace of its hand-off netlist (``tests/scan/scan_chains.py``), are
given below with release 3.0's. A test program must be built from release
4.0's own trace.

.. table:: Scan chains of releases 3.0 and 4.0

   =====  ============  ============  =================  =================
   Chain  Flops, 3.0    Flops, 4.0    In to out, 3.0     In to out, 4.0
   =====  ============  ============  =================  =================
   0      1,697         1,697         inverted           inverted
   1      1,697         1,697         inverted           inverted
   2      1,697         1,697         inverted           inverted
   3      1,697         1,697         inverted           inverted
   4      1,697         1,697         inverted           inverted
   5      1,697         1,697         inverted           inverted
   6      1,697         1,697         inverted           inverted
   7      1,696         1,696         true               true
   =====  ============  ============  =================  =================

Chain 3 keeps its lockup latch, and the 58 spare flops and the four reset
synchronizer stages are on no chain. A load takes 1,697 shift cycles,
17.0 us at 100 MHz.

16. Release 5.0
===============

Release 5.0 is the deep-ingress build: release 3.0 with each ingress port
buffering 128 messages in two 128x64 register files in place of 64 in two
64x64 files (Gossamer-IVH specification, section 22). The clocks, grade,
modes, power goal and every other port, register and cycle of the
Gossamer-IVH interface specification are release 3.0's. The die is sized
again for 46% starting utilization at release 3.0's height, so the outline,
the pins' places along the south edge, the supply pins, the decap and every
view are new. The figures come from run record 15.

16.1 What changes at the ports and registers
--------------------------------------------

A port's ``ingN_ready`` falls only once the port holds 130 messages, the
128 of its buffer and the two of its head registers, where release 3.0's
fell at 66. Each 8-bit field of ``INGRESS_LEVEL`` reads 0 to 130, so its
bit 7 is now used. Software that reads the level to pace a source, or
waits for it to reach 0 before a fabric reset, needs no other change. A
source may post up to 130 messages on one port before it sees ready low.

16.2 What moved
---------------

The items that the die must take again are listed below against release
3.0.

.. table:: Changes of release 5.0 for die integration

   ====================  =================================  =================================
   Item                  Release 3.0                        Release 5.0
   ====================  =================================  =================================
   die                   256.608 x 103.680 um, 26,605 um2   270.000 x 103.680 um, 27,994 um2
   core                  252.288 x 99.360 um                265.680 x 99.360 um
   west edge pins        unchanged in layer and place       unchanged in layer and place
   east edge pins        at x = 256.608 um                  at x = 270.000 um, each at the
                                                            same y and layer
   register port pins    x 128.316 to 144.924 um            x 134.988 to 151.596 um
   clock and reset pins  x 149.772 to 152.720 um            x 157.596 to 160.592 um
                         (``clk`` at 151.740 um)            (``clk`` at 159.564 um)
   test pins             x 156.060 to 163.280 um            x 164.220 to 171.408 um
   M9 supply straps      12 a net, VSS from x 3.36 um,      13 a net, VSS from x 3.36 um,
                         VDD from 5.96 um, 21.6 um pitch    VDD from 5.96 um, 21.6 um pitch
   decap at TT           44,282 cells, 132.5 pF             48,393 cells, 145.0 pF
   static IR drop        1.52% VDD, 1.17% VSS               1.29% VDD, 1.08% VSS
   power, workload, TT   102.7 mW                           103.2 mW
   ====================  =================================  =================================

The south pins keep their order and layers (M5 and M7), and each group
stays at the same share of the core width as before. Every pin keeps its
place in the order of each edge, which sign-off's frozen check holds
against release 3.0's routed layout, and ``make check-pin-offsets``
compares each west and east pin's layer and place with release 3.0's
abstract. The supply straps keep their width, pitch and extent in y, and
the last VDD strap ends at x = 266.76 um. The die's straps that meet them
(section 6.3) gain one strap a net, and the decap grows by about 9%. The
GDS, netlist, SPEF, Liberty and SDC views, the abstract and the bus plan
are new.

16.3 Scan chains
----------------

Each ingress port has three flops more (the wider read and write pointers
and the level), so the chains grow by 12 flops in all and are stitched
again by location. The lengths and polarities of release 5.0's chains,
from the scan trace of its hand-off netlist (``tests/scan/scan_chains.py``),
are given below with release 3.0's. Chains 3 to 6 change their length from
odd to even and so pass their data true where release 3.0's inverted it. A
test program must be built from release 5.0's own trace.

.. table:: Scan chains of releases 3.0 and 5.0

   =====  ============  ============  =================  =================
   Chain  Flops, 3.0    Flops, 5.0    In to out, 3.0     In to out, 5.0
   =====  ============  ============  =================  =================
   0      1,697         1,699         inverted           inverted
   1      1,697         1,699         inverted           inverted
   2      1,697         1,699         inverted           inverted
   3      1,697         1,698         inverted           true
   4      1,697         1,698         inverted           true
   5      1,697         1,698         inverted           true
   6      1,697         1,698         inverted           true
   7      1,696         1,698         true               true
   =====  ============  ============  =================  =================

Chain 3 keeps its lockup latch, and the spare flops and the four reset
synchronizer stages are on no chain. A load takes 1,699 shift cycles,
17.0 us at 100 MHz.

17. Release 5.0.1
=================

Release 5.0.1 is release 5.0 with the register bridge mended
(Gossamer-IVH specification, section 23). A register access pending when
``rst_n`` asserts, or presented during the fabric reset, is performed once
after the release and acknowledged at the fourth ``mgmt_clk`` edge after
the ``clk`` edge that ends its cycle (Gossamer-IVH interface specification,
section 7.1). A clear of ``ACK_ERROR`` or ``CREDIT_ERROR`` so met no longer
erases the flags that stale acks and credits set after it, which software
watches in step 3 of the bring-up (section 7.2). Only an access whose
``reg_ack`` is sampled at one of the first three ``mgmt_clk`` edges after
the assertion is performed again.

The outline, every pin, the supply straps, the scan chains' lengths and
polarities and every other port, register and cycle are release 5.0's. The
views are new, from layout deep-4 (run record 16), and the figures that
the die takes from them are listed below.

.. table:: Figures of release 5.0.1 for die integration

   =================================  ===============================  ===============================
   Figure                             Release 5.0                      Release 5.0.1
   =================================  ===============================  ===============================
   ``clk`` arrival at SS, route log   mean 244.8 ps, port registers    mean 244.0 ps, port registers
                                      within 47.7 ps                   within 38.9 ps
   ``clk`` arrival at FF, route log   mean 144.9 ps, port registers    mean 144.7 ps, port registers
                                      within 27.4 ps                   within 22.5 ps
   ``mgmt_clk`` arrival at SS         mean 131.0 ps                    mean 131.3 ps
   decap at TT                        48,393 cells, 145.0 pF           48,070 cells, 145.7 pF
   static IR drop                     1.29% VDD, 1.08% VSS             1.33% VDD, 1.37% VSS
   power, workload, TT                103.2 mW                         103.0 mW
   hold slack at FF                   +13.8 ps                         +13.7 ps
   =================================  ===============================  ===============================

18. Known weaknesses
====================

The points below are open or were found and left as they are.

- The port registers are not in the 10 um edge bands of the floorplan. The
  east port registers are held to one bound a port between the scoreboard
  rows (Gossamer-IVH specification, section 10.5), up to 58.3 um from their
  pins, and the ingress input registers lie up to 104.7 um from theirs
  (port report). All ports meet their budgets at SS and FF.
- Hold slack at FF is +10.1 ps, which leaves 4.1 ps for flat timing at the
  die (section 9.7).
- Read in OpenSTA, the hand-off constraints give outputs about 32 ps more
  setup slack at SS than the port report (section 4.2).
- The clock-to-output arcs of the views of releases 1.0 and 1.1 need the
  5% derate of the top (release 2.0's carry it), the late
  arcs of the valid outputs come from the reset release path, the views
  hold no ``-through`` or ``-to`` exception, the constraints read only
  with the netlist, and the three parasitics corners are one extraction
  (section 9).
- The figures that rest on the register files are estimates, and their
  layout is missing from the GDS (section 10).
- The block holds its static drop to 3% a rail, 2.59% on VDD, and the
  die grid's drop adds to it (section 6.4).
- The die can route nothing over the block below the Pad layer (section
  6.6).
- The kit has no antenna rules, so sign-off's antenna check has nothing to
  judge (run record 06).
- Three mutants survived in run record 06 that change nothing at the ports:
  the queue register file's read enable stuck on, the reset of the
  acknowledge synchronizer, and the reset of one scoreboard's complete
  bits.
- A register access whose ``reg_ack`` is sampled at one of the first three
  ``mgmt_clk`` edges after ``rst_n`` asserts is performed again after the
  release, so it may be performed twice (Gossamer-IVH interface
  specification, section 7.1).
- The pipeline model leaves out the liveness of every sync, and neither
  model covers credits, the register port's write rules or resets
  (Gossamer-IVH specification, section 14.3).
