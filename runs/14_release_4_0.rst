.. ============================================================================
.. 14_release_4_0.rst  Release 4.0: the compact build
.. ============================================================================

==========================================
Run record 14: release 4.0, compact build
==========================================

Release 4.0 is release 3.0 laid out again for a die slot of at most 85% of
release 3.0's area, 22,615 um2 (Gossamer-IVH specification, section 21;
design review, C1 to C5). The locked limits are release 3.0's with
``die_area_um2`` at most 22,615 in place of 26,606. The RTL, the testbench
and the model are release 3.0's, and every run below used ``THREADS=8``.

1. Reference
============

``make check-source`` compares every file under ``rtl/``, ``tb/`` and
``model/`` with commit 144e40a. All 27 are equal byte for byte, and its
bad case, against release 2.0.1's commit f7705e4, finds 11 that differ.

.. code-block:: text

   check-source: equal 879b697baccef448 tb/ivh_tb.sv
   check-source: PASS 27 files under rtl tb model equal 144e40a byte for byte
   check-source-bad: 11 files differ from f7705e4, as expected

``make release30-layout`` rebuilt release 3.0 from a clean clone of
144e40a in 6 minutes (run rel30-rebuild). Its GDS, netlist and abstract
have run record 13's sha256 (811f1fc6..., 2597ec8e..., 1a39c0a2...). Its
routed DEF is the start of sign-off's frozen pin order, and its abstract
the reference of ``make check-pin-offsets``.

2. Outline
==========

The east edge keeps its 1,176 pins at 78 nm on 103.68 um, so the area
comes out of the width. The core is the widest in steps of eight sites
(0.432 um) that keeps the die within the goal.

.. table:: Outline derivation

   =======================  ==================  ==================  ==================
   Figure                   Release 3.0         Release 4.0         One step wider
   =======================  ==================  ==================  ==================
   core width (um)          252.288             213.408             213.840
   die (um)                 256.608 x 103.680   217.728 x 103.680   218.160 x 103.680
   die area (um2)           26,605.1            22,574.0            22,618.8
   against 22,615 um2                           meets               over
   starting utilization     47.0%               55.6%
   =======================  ==================  ==================  ==================

The floorplan stage stops on the wider core (bad input ``wide_outline`` of
``make check-flow-bad``). ``make check-pin-offsets`` on the hand-off
abstract reads:

.. code-block:: text

   pin-offsets: south edge, 105 pins compared, the first -19.440 um from its place in the reference
   pin-offsets: die 217.728 x 103.680 um against 256.608 x 103.680 um; the east edge moves -38.880 um
   pin-offsets: 537 west and 1176 east pins compared
   pin-offsets: PASS 1713 west and east pins and 105 south pins as in the reference

3. Layout runs
==============

Every layout run of release 4.0 is listed below and in ``runs/runs.csv``.
The floorplan of all of them places the ordered queue's pair between the
ingress rows and ends the scoreboard rows 7.1 um from the core edge
(specification, section 21.3). Setup and hold are the flow's own figures
unless sign-off is named.

.. table:: Layout runs of release 4.0

   ==============  ==============================  ==============================  ==========================================
   Run             Change                          Result                          Verdict
   ==============  ==============================  ==============================  ==========================================
   compact-1       channels blocked, target 0.65   placer raised the target to     zones 65.5% and 69.6% in the centre,
                                                   0.74 (73.7% padded)             stopped at placement
   compact-2       channels half open during       zones 51.5 to 63.7%, no         sign-off: +23.9 ps setup, +13.5 ps hold;
                   global placement, target 0.70   overflow, routed +15.0 ps       every check but the record row passed
   compact-3       channels open, target 0.66      zones 55.7 to 58.9%,            setup -39.2 ps after repair at global
                                                   no overflow                     route, stopped by the route stage
   compact-2-eco1  ECO takes hold ends below       hold +17.7 ps, 1,926 cells      sign-off electrical failed: 4 pins at
                   12 ps                           new or resized                  331 ps of slew at SS over 320 ps
   compact-2-eco2  ECO repairs slew at a 10%       hold +17.4 ps, setup +12.5 ps   SIGNOFF PASS: +21.0 ps setup, +16.7 ps
                   margin after its hold repair                                    hold; release layout
   ==============  ==============================  ==============================  ==========================================

Compact-1 showed that the placer counts neither the soft-blocked channels
nor the edge bounds as room, so the review's mean of 60% was 73.7% in the
placer's terms (design review, C5). Its first lines read:

.. code-block:: text

   [INFO GPL-0018] Movable instances area:       7990.657 um^2
   [INFO GPL-0019] Utilization:                    73.671 %
   [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
   Automatically adjusting to uniform density 0.7400.

With the channels half open the placer saw 67.420% and kept 0.70.
Compact-3 balanced the zones better, but 801 hold buffers at global route
and the detours of the filled channel mouths left setup at -39.2 ps. On
compact-2 the flow's extraction read 9.9 ps of hold at the ack1 inputs,
where sign-off read +13.5 ps, so the ECO now repairs hold ends below 12 ps
in the flow's view. Its first form left four pins behind a hold buffer at
331 ps of slew at SS, over the 320 ps limit, and the ECO now repairs slew
and capacitance at a 10% margin after its hold repair.

.. figure:: 14_placement.png
   :alt: Detailed placement of layout compact-2-eco2

   Detailed placement of layout compact-2-eco2 (``make picture``), before
   the clock tree. The queue's pair stands under the inner ingress pairs.

4. Zones
========

The floorplan check (``make check-floorplan`` on the stitched placement)
gave the zones below. Release 3.0's were read from its rebuilt layout with
its own zone shares (30, 50 and 70% of the width).

.. table:: Zones at placement

   ============  ========================  ========================
   Zone          Release 3.0               Release 4.0
   ============  ========================  ========================
   west          4,519 um2, 1,860, 41.2%   3,562 um2, 1,835, 51.5%
   centre west   4,077 um2, 1,870, 45.9%   3,287 um2, 1,960, 59.6%
   centre        5,013 um2, 2,547, 50.8%   3,287 um2, 2,092, 63.7%
   east          4,519 um2, 1,935, 42.8%   4,102 um2, 2,278, 55.5%
   ============  ========================  ========================

Each cell gives the free area, the cell area in um2 and the density.

.. code-block:: text

   PASS outline: die 217.728 x 103.680 um, 22574.0 um2 within 22615 um2
   utilization: starting 55.6% (54.4% at RTL freeze), placed 58.8% of a 213.408 x 99.360 um core
   PASS zones: west 51.5%, centre_west 59.6%, centre 63.7%, east 55.5% of free area, under 65%

Global routing had no overflow: 2,589 gcell edges exceed the adjusted
capacity by 3,296 tracks, all with free tracks, against 562 edges and 593
tracks in release 3.0.

5. Results against release 3.0
==============================

Release 3.0's figures are those of run record 13; release 4.0's are
sign-off's run with ``--record`` on compact-2-eco2 and the own checks on
the same layout.

.. table:: Release 4.0 against release 3.0

   ================================  ===================  ===================
   Figure                            Release 3.0          Release 4.0
   ================================  ===================  ===================
   die area                          26,605 um2           22,574 um2
   utilization, start and placed     47.0%, 49.9%         55.6%, 58.8%
   cells, synthesis and final        38,236, 55,525       38,236, 55,106
   cell area (sign-off)              8,848.7 um2          8,834.4 um2
   HPWL at global placement          462,580 um           403,667 um
   routed wire                       565,839 um           563,660 um
   setup at SS, ``func``             +76.0 ps             +21.0 ps
   hold at FF                        +12.9 ps             +16.7 ps
   static IR drop, VDD and VSS       1.52%, 1.17%         1.58%, 1.53%
   power at the workload (sign-off)  102.7 mW             103.2 mW
   SLVT share                        2.1%                 2.5%
   decap at TT                       44,282, 132.5 pF     27,983, 70.8 pF
   M9 supply straps a net            12                   10
   ================================  ===================  ===================

The decap comes from ``make decap-total``, each cell of ``final.def`` at
its flavour's capacitance from ``make decap-capacitance``. Each M9 strap
carries the block's current over 10 straps in place of 12, about 20% more.
The drop on VSS rises by 0.36 points. Its worst lies at the east edge
(x 211.0 um), 16.2 um beyond the last VSS strap, against 11.9 um in
release 3.0.

6. Power
========

Power by group comes from ``make power-groups`` (the workload) and ``make
power-groups-queue`` (the random test with seed 91, in which both queue
files are written and read in 1,232 of 7,470 cycles, 16.5%). Each total
adds sign-off's fixed 2.2 mW a register file.

.. table:: Power by group, mW

   ==============  ============  ============  ============  ============
   Group           3.0 workload  4.0 workload  3.0 queue     4.0 queue
   ==============  ============  ============  ============  ============
   registers       9.66          9.66          4.99          4.98
   combinational   6.77          6.98          1.82          1.73
   clock           4.38          4.68          2.83          3.14
   macros          42.58         42.61         15.38         15.39
   fixed adder     39.60         39.60         39.60         39.60
   total           102.99        103.52        64.63         64.83
   ==============  ============  ============  ============  ============

The queue run draws less than the workload because most of the block is
idle in it. The queue's two files draw 2.22 mW in it against 0.26 mW with
their gates shut, the same in both releases, since their power is the
Liberty's. Of seeds 1 to 100 of the random test, seed 91 writes the queue
most; the mean is 9.1%, and no run of the locked testbench holds it at the
plan's 90%.

7. Register file clock pins
===========================

``make check-macro-clocks`` read all 36 pins at TT, SS and FF. The worst
slew is 26.2 ps at TT, 36.3 ps at SS and 21.2 ps at FF, at port 7's
scoreboard. At SS the pins lie from 27.5 ps before to 4.2 ps after the
mean of their launch registers (release 3.0: 20.5 ps before to 16.5 ps
after). The earliest are the scoreboards of ports 3 and 7.

The table below sets each pin's slew at SS and its skew at SS and FF, the
pin's latency less the mean of its launch registers, in ps, beside release
3.0's. It is taken from the two runs' tables of ``checks/macro_clocks.py``.

.. table:: Register file clock pins of releases 3.0 and 4.0

   =============================================  ====  =========  =========  =========  =========  =========  =========
   Register file                                  Pin   Slew 3.0   Slew 4.0   SS 3.0     SS 4.0     FF 3.0     FF 4.0
   =============================================  ====  =========  =========  =========  =========  =========  =========
   g_ingress[0].u_ingress.u_buffer_high.u_macro   rclk  31.1       31.2       6.2        2.4        -1.2       -3.9
   g_ingress[0].u_ingress.u_buffer_high.u_macro   wclk  31.1       32.9       4.3        2.7        -2.0       -3.7
   g_ingress[0].u_ingress.u_buffer_low.u_macro    rclk  31.1       31.3       5.4        4.2        -1.8       -3.6
   g_ingress[0].u_ingress.u_buffer_low.u_macro    wclk  31.6       33.5       7.1        3.6        -1.1       -3.5
   g_ingress[1].u_ingress.u_buffer_high.u_macro   rclk  31.1       31.3       15.1       -4.6       8.9        -11.1
   g_ingress[1].u_ingress.u_buffer_high.u_macro   wclk  31.5       32.6       15.0       -4.8       8.9        -11.0
   g_ingress[1].u_ingress.u_buffer_low.u_macro    rclk  31.6       31.1       16.5       -5.3       9.6        -11.5
   g_ingress[1].u_ingress.u_buffer_low.u_macro    wclk  31.1       31.9       15.1       -4.1       8.9        -10.9
   g_ingress[2].u_ingress.u_buffer_high.u_macro   rclk  31.1       32.2       12.0       -9.1       6.8        -11.1
   g_ingress[2].u_ingress.u_buffer_high.u_macro   wclk  31.2       31.4       12.2       -11.7      6.8        -12.3
   g_ingress[2].u_ingress.u_buffer_low.u_macro    rclk  31.1       33.4       12.0       -2.2       6.8        -8.1
   g_ingress[2].u_ingress.u_buffer_low.u_macro    wclk  31.1       32.5       12.0       -5.8       6.8        -9.6
   g_ingress[3].u_ingress.u_buffer_high.u_macro   rclk  31.1       33.8       1.5        -6.4       -4.8       -9.6
   g_ingress[3].u_ingress.u_buffer_high.u_macro   wclk  31.2       33.8       1.6        -6.7       -4.7       -9.7
   g_ingress[3].u_ingress.u_buffer_low.u_macro    rclk  31.5       34.6       3.3        -5.3       -3.8       -9.2
   g_ingress[3].u_ingress.u_buffer_low.u_macro    wclk  31.6       34.2       3.4        -0.4       -3.7       -7.2
   g_port[0].u_scoreboard.u_counts.u_macro        rclk  31.6       31.5       -10.4      -19.2      -11.4      -10.2
   g_port[0].u_scoreboard.u_counts.u_macro        wclk  32.0       32.7       -11.0      -18.9      -11.7      -10.0
   g_port[1].u_scoreboard.u_counts.u_macro        rclk  31.1       31.1       -13.0      -8.7       -11.9      -10.2
   g_port[1].u_scoreboard.u_counts.u_macro        wclk  31.1       32.5       -12.2      -6.8       -11.6      -9.3
   g_port[2].u_scoreboard.u_counts.u_macro        rclk  31.6       32.3       1.0        -5.4       -2.3       -6.0
   g_port[2].u_scoreboard.u_counts.u_macro        wclk  31.5       32.9       1.3        -5.7       -2.2       -6.1
   g_port[3].u_scoreboard.u_counts.u_macro        rclk  31.6       31.2       -1.0       -27.5      -6.0       -18.6
   g_port[3].u_scoreboard.u_counts.u_macro        wclk  31.1       32.7       -2.8       -26.5      -6.8       -18.0
   g_port[4].u_scoreboard.u_counts.u_macro        rclk  31.8       33.9       -7.7       -0.2       -9.1       -4.8
   g_port[4].u_scoreboard.u_counts.u_macro        wclk  32.7       34.3       -11.3      1.2        -10.4      -4.2
   g_port[5].u_scoreboard.u_counts.u_macro        rclk  31.6       33.9       -11.2      -10.6      -12.1      -10.9
   g_port[5].u_scoreboard.u_counts.u_macro        wclk  31.2       34.8       -12.8      -9.2       -12.7      -10.3
   g_port[6].u_scoreboard.u_counts.u_macro        rclk  32.2       34.3       -4.3       -14.7      -8.6       -13.9
   g_port[6].u_scoreboard.u_counts.u_macro        wclk  31.6       35.0       -6.2       -18.2      -9.4       -15.2
   g_port[7].u_scoreboard.u_counts.u_macro        rclk  31.6       36.3       -5.1       -21.8      -10.2      -16.7
   g_port[7].u_scoreboard.u_counts.u_macro        wclk  31.9       34.5       -4.5       -10.4      -9.9       -12.5
   u_order_queue.u_buffer_high.u_macro            rclk  31.1       32.0       -20.2      -6.5       -25.7      -7.1
   u_order_queue.u_buffer_high.u_macro            wclk  31.1       33.1       -20.2      -3.6       -25.7      -5.7
   u_order_queue.u_buffer_low.u_macro             rclk  31.5       33.1       -18.9      -5.1       -25.4      -6.1
   u_order_queue.u_buffer_low.u_macro             wclk  31.1       33.2       -20.5      -2.6       -26.1      -5.1
   =============================================  ====  =========  =========  =========  =========  =========  =========

8. Spare cells
==============

The spare clusters follow the same tile rule, 29 clusters of 377 cells.

.. table:: Spare reach by unit, 90% of the registers and all

   ============  =========  ===========================  ===========================
   Unit          Registers  Release 3.0                  Release 4.0
   ============  =========  ===========================  ===========================
   agent ports   7,344      19.0 um, 28.1 um             18.4 um, 27.5 um
   scoreboards   2,504      21.5 um, 34.1 um             21.1 um, 29.4 um
   ingress       1,576      18.5 um, 24.5 um             18.5 um, 35.1 um
   queue         746        21.3 um, 26.7 um             17.6 um, 25.6 um
   epoch table   516        18.3 um, 25.4 um             20.7 um, 27.6 um
   completion    634        18.5 um, 25.3 um             16.6 um, 24.7 um
   registers     102        17.7 um, 21.0 um             14.8 um, 20.5 um
   management    153        15.1 um, 18.4 um             18.3 um, 21.4 um
   ============  =========  ===========================  ===========================

The farthest ingress register lies 35.1 um from a cluster, against 24.5
um in release 3.0.

9. Worst paths
==============

The worst setup path at SS runs from the ingress valid pin of port 2 to
the enable of its input clock gate, within the port's 50% budget.

.. code-block:: text

   Startpoint: ing2_valid (input port clocked by clk)
   Endpoint: g_ingress[2].u_ingress.u_input_gate.u_cell
                                 0.4545    0.7210 ^ input external delay
                       0.0281    0.0006    0.9465 ^ g_ingress[2].u_ingress.u_input_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
                       0.0398    0.0051    1.0494 ^ g_ingress[2].u_ingress.u_input_gate.u_cell/CLK (ICGx1_ASAP7_75t_L)
                                -0.0300    1.0194   clock uncertainty
                                -0.0518    0.9675   library setup time
                                           0.0210   slack (MET)

The worst hold path at FF is a scan link between the multicast registers
of ports 4 and 5.

.. code-block:: text

   Startpoint: g_port[4].u_agent_port.multicast_message[54]$_DFF_P_
   Endpoint: g_port[5].u_agent_port.multicast_message[39]$_DFF_P_
                       0.0194    0.0031    0.1453 ^ g_port[4].u_agent_port.multicast_message[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    3.0567    0.0262    0.0448    0.1900 v g_port[4].u_agent_port.multicast_message[54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0262    0.0002    0.1903 v g_port[5].u_agent_port.multicast_message[39]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                       0.0279    0.0077    0.1761 ^ g_port[5].u_agent_port.multicast_message[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0066    0.1735   library hold time
                                           0.0167   slack (MET)

10. Verdicts
============

10.1 Runs before the release commit
-----------------------------------

The whole sign-off of layout compact-2 (``signoff run
signoff/ivh_hub_compact.toml -j 8``, 25 December 2026, 17:55 to 18:25 UTC)
passed every check but the record, which had no row for the new level. A
first ``--record`` run on compact-2-eco1 failed the electrical check on
four pins (section 3) and, as the faults check copies the project, ran out
of disk in 16 of its 18 faults, after which older build folders were
removed. The ``--record`` run on compact-2-eco2 (19:10 to 19:38 UTC) wrote
its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       1 of 1 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       18 of 18 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS ivh_hub_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks of ``make signoff`` ran one by one on the same layout and
all passed, each bad case failing as it must: scan shift through eight
chains, the four-state reset simulation, the SLVT share (2.5%), the
floorplan and its bad case, the bus plan (16 buses), equivalence and its
bad case, the netlist bench, the LEF pins, the pin offsets, the hand-off
SDC, the views against flat timing, the port report, the decap
capacitance and total, two GDS streams identical, the rails (1.58% VDD,
1.53% VSS), the sources, the clock pin table and power by group at the
workload and in the queue run.

10.2 Runs on the release commit
-------------------------------

Three clean clones ran ``make signoff THREADS=8`` with a home folder of
their own. The first, of ffa117a at 19:51 UTC on 25 December 2026, built
release 3.0 and release 4.0 with all eleven views of section 12 byte for
byte, but its faults check passed 4 of 16 items and failed the rest for want
of disk, since each fault copies the project, and the run was stopped. Older build
folders were removed. The second, of ffa117a at 20:28 UTC, ended in
SIGNOFF PASS with faults 18 of 18, and every own check passed but
``power-groups-queue-bad``, whose input matched the ignore rule for logs
and was never committed, so the target ended with exit 2 after 3,215 s,
and its release run was stopped.
Commit 8349bde adds it as ``monitor.txt``, and release 4.0 is commit
8349bde.

A clean clone of 8349bde, started 21:23 UTC on 25 December 2026, ran ``make signoff
THREADS=8`` and then ``signoff run signoff/ivh_hub_compact.toml --release
-j 8`` in the same folder. ``make signoff`` rebuilt release 3.0's layout
and abstract from 144e40a, then release 4.0 to GDS and its views, whose
eleven files equal those of section 12 byte for byte. Sign-off ended in SIGNOFF PASS, with faults 18 of 18 and
record 18 of 18, and every own check passed, each bad case failing as it
must. The release run ended in SIGNOFF PASS at the release bars.
No item is pending: ``signoff/pending`` does not exist.

.. table:: Runs on the release commit

   ======================================  ========  =============================================
   Run                                     Time      Verdict
   ======================================  ========  =============================================
   ``make signoff``                        2,862 s   SIGNOFF PASS, faults 18 of 18, record 18 of
                                                     18, every own check passing, exit 0
   ``signoff run ... --release -j 8``      1,903 s   SIGNOFF PASS, mutants 27 of 30 and 20 of 20,
                                                     faults 18 of 18, exit 0
   ======================================  ========  =============================================

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 109 s
   PASS  slack        45 of 45 items passed, 145 s
   PASS  power        4 of 4 items passed, 806 s
   PASS  drc          3 of 3 items passed, 883 s
   PASS  ir           2 of 2 items passed, 900 s
   PASS  mutants      2 of 2 items passed, 975 s
   PASS  faults       18 of 18 items passed, 639 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub_compact: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS ivh_hub_compact: 30 passed; not applicable: lock, antenna, rebuilt, levels   (--release)

11. Scan chains
===============

The scan trace of the hand-off netlist (``tests/scan/scan_chains.py``)
reads seven chains of 1,697 flops and one of 1,696, 13,575 in all, chains
0 to 6 inverted from ``scan_in`` to ``scan_out`` and chain 7 true, chain 3
with its lockup latch. Lengths and polarities are release 3.0's, and every
chain's order is new (integration notes, section 15.2).

12. Hand-off views
==================

``make handoff`` wrote the eleven views of release 4.0 below from layout
compact-2-eco2, in ``build/ivh_hub/handoff``. Every view is new, the
abstract too.

.. table:: Hand-off views of release 4.0

   ==========================  ================================================================
   View                        sha256
   ==========================  ================================================================
   ``ivh_hub.gds``             4c5cc2b111c6872319be06b8067539b659492d622ae12b42253e4186832fa970
   ``ivh_hub.lef``             7c4c5ae5150929b32065e8edac40b8205439a9df908d4eeab109a58a6627fe6d
   ``ivh_hub.v``               03866fe150630fa50a64d9b3fb94eba8415ea11d566c5abec06bd9edb210c4fa
   ``ivh_hub_func.sdc``        83f946cec2c441322892996e9622eeb3bb7929357d82f6ed972b53e02f30aff5
   ``ivh_hub_shift.sdc``       f6270feb93380a76ac99d7177d9095053e10b55d6c4d589ce0fb76a05c045f3a
   ``ivh_hub_slow.lib``        7466e7a1ef12499cf96ee01bfba7d222cf0f4929d4e04ca98ad83692c2c87f12
   ``ivh_hub_typical.lib``     fa8faa23b2b37c831410dca64216207147102a51dccdd142c1aae393335e2198
   ``ivh_hub_fast.lib``        e2a5eb3be037789bb2a299db185549ff9aa16f0ec299ca673a89d92075b76748
   ``ivh_hub_slow.spef``       c79995973f32cd1d78b3d55a4e5450f4bd6ced6beb35aaa69a52c3823629ac38
   ``ivh_hub_typical.spef``    fb75105c0c75689877efe38096f33d1a95128cad52cc5498bc29aa6747973ed8
   ``ivh_hub_fast.spef``       3c978cfda34ce8d722530032085eb1a16d9db598dddb229180d5f4dbd38d286f
   ==========================  ================================================================

13. Not run or not checked
==========================

The power figures rest on the register files' typical-only Liberty and on
sign-off's fixed 2.2 mW a macro, and are estimates. The queue run holds
the queue at 16.5% of cycles, not at the plan's 90%, and its power is
reported, not judged. The macro pins' skew at the scoreboards of ports 3
and 7 is wider than release 2.0.1's (section 7); timing is met as it
stands. Only three floorplans were placed; the queue's pair was not tried
east of the ingress rows, since the first placement already met the area
goal and the zones. No RTL change was made.
