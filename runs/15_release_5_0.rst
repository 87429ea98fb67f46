.. ============================================================================
.. 15_release_5_0.rst  Release 5.0: the deep-ingress build
.. ============================================================================

===============================================
Run record 15: release 5.0, deep-ingress build
===============================================

Release 5.0 deepens each ingress buffer of release 3.0 to 128 messages in
two 128x64 register files, and sizes the die again for it (Gossamer-IVH
specification, section 22; design review, D1 to D4). The locked limits are
release 3.0's with ``die_area_um2`` at most 28,755. Every layout run below
used ``THREADS=8``.

1. Reference
============

``make check-source`` compares ``rtl/`` with release 3.0's commit 144e40a.
Sixteen files are equal byte for byte, and the two that differ,
``rtl/ivh_pkg.sv`` and ``rtl/ivh_ingress.sv``, differ exactly as the
committed difference ``tests/cases/source/rtl_from_release30.diff``: the
depth of 128, the capacity and level width derived from it, and the
128x64 wrapper in the ingress unit with its comment. The bad case, against
release 2.0.1's commit f7705e4, finds 10 files whose difference is not the
expected one.

.. code-block:: text

   check-source: PASS 16 files under rtl equal 144e40a, 2 differ exactly as tests/cases/source/rtl_from_release30.diff
   check-source-bad: the difference from f7705e4 (10 files) is not tests/cases/source/rtl_from_release30.diff, as expected

Release 3.0's routed DEF and abstract come from ``make release30-layout``,
a clean clone of 144e40a built in an environment of its own. They are the
start of sign-off's frozen pin order and the reference of ``make
check-pin-offsets``, ``make gate-slack-release30`` and ``make
power-groups-release30``.

2. Outline
==========

The freeze netlist is the first synthesis of the deep RTL, which did not
change afterwards. Its cells, each flop at its scan twin's size, and its
macros by their LEF outlines give the core at 46% and release 3.0's height.

.. table:: Outline derivation

   ============================  ==================  ==================
   Figure                        Release 3.0         Release 5.0
   ============================  ==================  ==================
   cells of the freeze netlist   7,485.1 um2         7,456.2 um2
   macros                        4,307.1 um2         4,681.6 um2
   core at 46%                   252.288 um wide     265.56 um, 615 steps
   core (um)                     252.288 x 99.360    265.680 x 99.360
   die (um)                      256.608 x 103.680   270.000 x 103.680
   die area (um2)                26,605.1            27,993.6
   freeze netlist over the core  47.0%               46.0%
   ============================  ==================  ==================

The specification's estimate of 618 steps came from release 3.0's cells;
the deep RTL synthesized to 29 um2 less. The floorplan stage prints the
derivation beside the frozen width, and stops on a die over the locked
28,755 um2 or off the 103.68 um height (bad inputs ``wide_outline`` and
``tall_outline`` of ``make check-flow-bad``).

.. code-block:: text

   floorplan: 46% of the current netlist needs a core 265.680 um wide, the frozen core is 265.680 um
   floorplan: cells 7456.2 um2, macros 4681.6 um2, die 270.000 x 103.680 um (27993.6 um2), core 265.680 x 99.360 um, start utilization 46.0%
   pin-offsets: die 270.000 x 103.680 um against 256.608 x 103.680 um; the east edge moves +13.392 um
   pin-offsets: PASS 1713 west and east pins and 105 south pins as in the reference

3. Layout runs
==============

One layout run was made, deep-1, from the floorplan of the specification,
section 22.3, and it is the release layout. It is listed in
``runs/runs.csv``. Setup and hold are the flow's own figures unless
sign-off is named.

.. table:: Layout runs of release 5.0

   ======  ==================================  ==================================  ==================================
   Run     Change                              Result                              Verdict
   ======  ==================================  ==================================  ==================================
   deep-1  release 3.0's arrangement with the  zones 36.7 to 48.5%, no overflow,   sign-off: +49.5 ps setup, +13.8 ps
           taller ingress rows, queue in the   routed +42.2 ps setup and +14.5 ps  hold, every check but the record
           centre west, target 0.55            hold, no router violation, nothing  row passed; release layout
                                               for the ECO
   ======  ==================================  ==================================  ==================================

The placer saw 7,951 um2 of padded cells at 51.8% of its rows and kept the
target of 0.55. The whole flow from synthesis to the hand-off views took
about 5 minutes.

.. code-block:: text

   timing: placed, worst setup slack 22.5 ps, total negative slack 0.0 ps
   route: global route without overflow, 471 gcell edges exceed the adjusted capacity by 491 tracks; all have free tracks.
   timing: routed, extracted, setup WNS 42.2 ps TNS 0.0 ps (func, slow), hold WNS 14.5 ps (func, fast), hold WNS 14.5 ps (shift, fast), 54586 cells, SLVT 1371 (2.5%)
   eco: nothing to mend, the routed database goes on unchanged

.. figure:: 15_placement.png
   :alt: Detailed placement of layout deep-1

   Detailed placement of layout deep-1 (``make picture``), before the clock
   tree. The queue's pair stands in the centre west zone, east of the
   taller ingress rows.

4. Zones
========

The floorplan check (``make check-floorplan`` on the stitched placement)
gave the zones below. Release 3.0's were read from its rebuilt layout with
its own zone shares (30, 50 and 70% of the width). Each cell gives the free
area, the cell area in um2 and the density.

.. table:: Zones at placement

   ============  ========================  ========================
   Zone          Release 3.0               Release 5.0
   ============  ========================  ========================
   west          4,519 um2, 1,860, 41.2%   3,986 um2, 1,461, 36.7%
   centre west   4,077 um2, 1,870, 45.9%   4,739 um2, 2,106, 44.4%
   centre        5,013 um2, 2,547, 50.8%   5,676 um2, 2,752, 48.5%
   east          4,519 um2, 1,935, 42.8%   4,522 um2, 1,872, 41.4%
   ============  ========================  ========================

.. code-block:: text

   PASS outline: die 270.000 x 103.680 um, 27993.6 um2 within 28755 um2, 46.0% at RTL freeze
   utilization: starting 46.0% (46.0% at RTL freeze), placed 48.8% of a 265.680 x 99.360 um core
   PASS zones: west 36.7%, centre_west 44.4%, centre 48.5%, east 41.4% of free area, under 60%

5. Results against release 3.0
==============================

The figures below come from sign-off's runs on each layout (run record 13
for release 3.0), the flow's finish stage for the cell count, ``make
decap-total`` and the abstract's supply pins.

.. table:: Release 5.0 against release 3.0

   ======================================  ===================  ===================
   Figure                                  Release 3.0          Release 5.0
   ======================================  ===================  ===================
   setup slack at SS, ``func``             +76.0 ps             +49.5 ps
   hold slack at FF, both modes            +12.9 ps             +13.8 ps
   static IR drop, VDD                     1.52%                1.29%
   static IR drop, VSS                     1.17%                1.08%
   power (workload, TT)                    102.7 mW             103.2 mW
   synthesized cells                       38,236               37,898
   cells of the routed block (flow)        55,525               54,586
   cell area                               8,848.7 um2          8,780.7 um2
   die area                                26,605 um2           27,994 um2
   utilization, start and placed           47.0%, 49.9%         46.0%, 48.8%
   wire length                             565,839 um           583,954 um
   decap at TT                             44,282 cells,        48,393 cells,
                                           132.5 pF             145.0 pF
   M9 supply straps a net                  12                   13
   ======================================  ===================  ===================

The gate enables and the bus plan's segments, measured on both layouts by
``make gate-slack``, ``make gate-slack-release30`` and ``make
bus-plan-table``, are given in the specification, section 22.5. The worst
enable is a scoreboard write gate's, +102.4 ps against +103.4 ps; the
ingress gates read +210.3 ps (read) and +160.4 ps (write) against +114.5
and +124.5 ps, and the shortest bus slack is +71.7 ps on the port enables,
against +83.1 ps on the grant in release 3.0.

6. Power
========

Both runs were simulated on each release's routed netlist and analysed
with its typical parasitics. Release 3.0's runs give the testbench
``+ingress_capacity=66``, its own depth.

.. table:: Power by group at TT, in mW

   ================================  ============  ============  ============  ============
   Group                             Workload,     Workload,     Backlog,      Backlog,
                                     release 3.0   release 5.0   release 3.0   release 5.0
   ================================  ============  ============  ============  ============
   sequential                        9.66          9.66          6.84          7.21
   combinational                     6.77          6.94          3.75          4.22
   clock network                     4.38          4.66          3.45          3.86
   register files, Liberty           42.58         42.61         27.02         30.07
   fixed 2.2 mW a file               39.60         39.60         39.60         39.60
   total                             102.99        103.46        80.66         84.95
   ================================  ============  ============  ============  ============

.. table:: Occupancy and access in the two runs

   ================================  ============  ============  ============  ============
   Figure                            Workload,     Workload,     Backlog,      Backlog,
                                     release 3.0   release 5.0   release 3.0   release 5.0
   ================================  ============  ============  ============  ============
   cycles                            7,460         7,460         3,944         4,221
   queue occupancy, mean             0             0             113.2         113.5
   queue at 120 or more, of reads    0%            0%            83.8%         82.9%
   ingress occupancy, mean           not read      not read      54.8          101.4
   ingress occupancy, max            not read      not read      66            130
   queue files accessed, of cycles   0%            0%            31.4%         35.4%
   ingress files accessed            16.0%         16.1%         8.0%          9.0%
   scoreboard files accessed         68.6%         68.7%         36.1%         40.6%
   ================================  ============  ============  ============  ============

Sign-off's own figure at the workload is 103.2 mW (102.7 mW for release
3.0); the group script's 103.46 mW counts the same activity with its own
reading of the fixed adder. The backlog figure is reported, not judged.
All figures rest on the typical-only register file Liberty and are
estimates.

7. Register file clock pins
===========================

``make check-macro-clocks`` read all 36 pins at TT, SS and FF. The worst
slew is 21.7 ps at TT, 31.8 ps at SS and 16.6 ps at FF, at port 7's
scoreboard. At SS the pins lie from 15.2 ps before to 7.1 ps after the mean
of their launch registers (release 3.0: 20.5 ps before to 16.5 ps after;
release 2.0.1: 17.0 ps before to 4.1 ps after). Only port 2's scoreboard,
at +5.1 and +7.1 ps, lies beyond release 2.0.1's late bound.

The table below sets each pin's slew at SS and its skew at SS and FF, the
pin's latency less the mean of its launch registers, in ps, beside release
3.0's. It is taken from the two runs' tables of ``checks/macro_clocks.py``.

.. table:: Register file clock pins of releases 3.0 and 5.0

   =============================================  ====  =========  =========  =========  =========  =========  =========
   Register file                                  Pin   Slew 3.0   Slew 5.0   SS 3.0     SS 5.0     FF 3.0     FF 5.0
   =============================================  ====  =========  =========  =========  =========  =========  =========
   g_ingress[0].u_ingress.u_buffer_high.u_macro   rclk  31.1       31.0       6.2        -6.0       -1.2       -6.1
   g_ingress[0].u_ingress.u_buffer_high.u_macro   wclk  31.1       31.0       4.3        -6.0       -2.0       -6.1
   g_ingress[0].u_ingress.u_buffer_low.u_macro    rclk  31.1       31.5       5.4        -3.3       -1.8       -5.3
   g_ingress[0].u_ingress.u_buffer_low.u_macro    wclk  31.6       31.6       7.1        -2.6       -1.1       -5.1
   g_ingress[1].u_ingress.u_buffer_high.u_macro   rclk  31.1       31.4       15.1       -0.3       8.9        -2.2
   g_ingress[1].u_ingress.u_buffer_high.u_macro   wclk  31.5       31.0       15.0       -1.9       8.9        -2.9
   g_ingress[1].u_ingress.u_buffer_low.u_macro    rclk  31.6       31.0       16.5       0.0        9.6        -2.2
   g_ingress[1].u_ingress.u_buffer_low.u_macro    wclk  31.1       31.4       15.1       -0.4       8.9        -2.2
   g_ingress[2].u_ingress.u_buffer_high.u_macro   rclk  31.1       31.0       12.0       -4.3       6.8        -8.6
   g_ingress[2].u_ingress.u_buffer_high.u_macro   wclk  31.2       31.1       12.2       -4.2       6.8        -8.5
   g_ingress[2].u_ingress.u_buffer_low.u_macro    rclk  31.1       31.6       12.0       -0.1       6.8        -6.4
   g_ingress[2].u_ingress.u_buffer_low.u_macro    wclk  31.1       31.6       12.0       0.3        6.8        -6.2
   g_ingress[3].u_ingress.u_buffer_high.u_macro   rclk  31.1       31.1       1.5        -10.1      -4.8       -13.1
   g_ingress[3].u_ingress.u_buffer_high.u_macro   wclk  31.2       31.0       1.6        -9.2       -4.7       -12.7
   g_ingress[3].u_ingress.u_buffer_low.u_macro    rclk  31.5       31.6       3.3        -6.3       -3.8       -11.5
   g_ingress[3].u_ingress.u_buffer_low.u_macro    wclk  31.6       31.7       3.4        -6.2       -3.7       -11.4
   g_port[0].u_scoreboard.u_counts.u_macro        rclk  31.6       31.6       -10.4      0.6        -11.4      -7.2
   g_port[0].u_scoreboard.u_counts.u_macro        wclk  32.0       31.5       -11.0      0.5        -11.7      -7.3
   g_port[1].u_scoreboard.u_counts.u_macro        rclk  31.1       31.1       -13.0      -12.8      -11.9      -13.2
   g_port[1].u_scoreboard.u_counts.u_macro        wclk  31.1       31.2       -12.2      -10.3      -11.6      -12.2
   g_port[2].u_scoreboard.u_counts.u_macro        rclk  31.6       31.6       1.0        5.1        -2.3       -2.1
   g_port[2].u_scoreboard.u_counts.u_macro        wclk  31.5       31.7       1.3        7.1        -2.2       -1.3
   g_port[3].u_scoreboard.u_counts.u_macro        rclk  31.6       31.6       -1.0       2.3        -6.0       -4.9
   g_port[3].u_scoreboard.u_counts.u_macro        wclk  31.1       31.6       -2.8       4.1        -6.8       -4.2
   g_port[4].u_scoreboard.u_counts.u_macro        rclk  31.8       31.1       -7.7       -13.0      -9.1       -11.0
   g_port[4].u_scoreboard.u_counts.u_macro        wclk  32.7       31.6       -11.3      -13.7      -10.4      -12.9
   g_port[5].u_scoreboard.u_counts.u_macro        rclk  31.6       31.5       -11.2      -13.8      -12.1      -11.9
   g_port[5].u_scoreboard.u_counts.u_macro        wclk  31.2       31.1       -12.8      -15.2      -12.7      -11.9
   g_port[6].u_scoreboard.u_counts.u_macro        rclk  32.2       31.6       -4.3       -12.6      -8.6       -11.9
   g_port[6].u_scoreboard.u_counts.u_macro        wclk  31.6       31.2       -6.2       -13.6      -9.4       -12.4
   g_port[7].u_scoreboard.u_counts.u_macro        rclk  31.6       31.8       -5.1       -11.6      -10.2      -12.8
   g_port[7].u_scoreboard.u_counts.u_macro        wclk  31.9       31.2       -4.5       -14.0      -9.9       -14.0
   u_order_queue.u_buffer_high.u_macro            rclk  31.1       31.1       -20.2      -1.4       -25.7      -4.8
   u_order_queue.u_buffer_high.u_macro            wclk  31.1       31.1       -20.2      -1.4       -25.7      -4.7
   u_order_queue.u_buffer_low.u_macro             rclk  31.5       31.6       -18.9      2.8        -25.4      -3.4
   u_order_queue.u_buffer_low.u_macro             wclk  31.1       31.6       -20.5      2.3        -26.1      -3.5
   =============================================  ====  =========  =========  =========  =========  =========  =========

8. Spare cells
==============

The spare clusters follow the same tile rule, now 31 clusters of 403 cells
on the wider core.

.. table:: Spare reach by unit, 90% of the registers and all

   ============  =========  ===========================  ===========================
   Unit          Registers  Release 3.0                  Release 5.0
   ============  =========  ===========================  ===========================
   agent ports   7,344      19.0 um, 28.1 um             20.1 um, 28.4 um
   scoreboards   2,504      21.5 um, 34.1 um             21.7 um, 36.9 um
   ingress       1,576      18.5 um, 24.5 um             18.8 um, 24.4 um
   queue         746        21.3 um, 26.7 um             20.9 um, 27.8 um
   epoch table   516        18.3 um, 25.4 um             19.3 um, 26.8 um
   completion    634        18.5 um, 25.3 um             17.7 um, 25.4 um
   registers     102        17.7 um, 21.0 um             17.0 um, 28.3 um
   management    153        15.1 um, 18.4 um             18.1 um, 21.4 um
   ============  =========  ===========================  ===========================

The ingress unit has 1,588 registers in release 5.0, 12 more. The farthest
register lies 36.9 um from a cluster, a scoreboard's, against 34.1 um.

9. Testbench, faults and mutants
================================

The testbench and model follow the depth (specification, section 22.6).
Release 3.0's twelve runs keep their names and stimulus. Four checks
change with the depth, each for the reason below, and nothing else of
release 3.0's checks or stimulus changed.

- The per-cycle ready check failed on ready low with fewer than 60 held
  (``BUFFER - 4``). It now fails on ready low with fewer than 130 held while
  the port is enabled and out of reset, since the interface specification
  now states that ready is low only at 130.
- A second check fails on ready high at 130 held while the window is full
  and its newest epoch closed, when the count is exact.
- The round robin window judges ports with more than 132 messages left
  (``BUFFER + 4``, 68 before), since a port now holds 130.
- The model checks ``INGRESS_LEVEL`` exactly while ordering is stopped, and
  fails a 131st accept.

The new cases stand in ``test=window,seed=7`` (each port filled to exactly
130 and four slots released one at a time), ``test=credits,seed=6`` (a
burst of 128 on one port while the other three run, twice) and
``test=fabric_reset,seed=3`` (a reset of the minimum length with every
buffer at 130, with a message and a register read presented in the first
cycle after it). The backlog run (``+test=backlog``) stands outside the
twelve. ``+ingress_capacity=66`` sets the bench to release 3.0's depth for
the power runs on its netlist; without it the backlog run fails on release
3.0's RTL (``ing1_ready low with 75 messages held``), and with it release
5.0's RTL fails (``INGRESS_LEVEL read 5f5f5f5f, ingress 0 over 66``).

The planted fault ``ingress_ready_at_66`` writes the capacity as 66. On a
copy of the RTL with it, ``test=window,seed=7`` fails in the fill with
``ing0_ready low with 66 messages held`` on all four ports, ``port 0 took
66 of 134 messages`` and ``INGRESS_LEVEL read 42424242``; ten of the twelve
runs and the backlog run fail, latency and isolation pass. Sign-off's
faults check catches it with the 18 faults of release 3.0, 19 of 19.

The mutants check gave the counts below (``signoff run ... --only
mutants``, and ``--seed 1`` and ``--seed 2`` for the other draws), with the
merged testbench.

.. table:: Mutants caught

   ============  ======================  ======================  ======================
   Draw          Release 3.0 testbench   Before new stimulus     Release 5.0
   ============  ======================  ======================  ======================
   release       27 of 30, 20 of 20      28 of 30, 20 of 20      28 of 30, 20 of 20
   ``--seed 1``  27 of 30, 20 of 20      25 of 30, 20 of 20      29 of 30, 20 of 20
   ``--seed 2``  28 of 30, 17 of 20      28 of 30, 16 of 20      30 of 30, 17 of 20
   ============  ======================  ======================  ======================

The first column is release 2.0.1's testbench on its own RTL (run record
11), which release 3.0 kept. The second is the testbench of the deep build
before the tests for survivors, on the deep RTL. Each new test is named
below with the mutant it catches; the specification, section 22.6.1, gives
each change.

.. table:: New tests and what they catch

   ==================================  ==========================  ==============================
   Test (task)                         Run                         Mutants caught
   ==================================  ==========================  ==============================
   ``completion_past_wrap``            ``test=window,seed=7``      seed 1: 10; seed 2: 31
   ``reopen_after_window``,            ``test=window,seed=7``,     seed 1: 22, 27
   ``acks_between_issues``             ``test=races,seed=8``
   ``ingress_level_full``              ``test=credits,seed=6``     seed 1: 28
   ``retire_stop_sweep``,              ``test=window,seed=7``      seed 2: 6, 108
   ``full_window_at_slot``
   unwritten word check of the         every run                   queue read enable held on
   128x64 model                                                    (planted copy)
   ``make formal`` (proof)             outside the bench           release: 15, proved equal
   ==================================  ==========================  ==============================

Survivors remain: release 25 (port 7's complete bits without reset), seed
1's 11 (a write gate's clock inverted) and seed 2's 94, 101 and 109 in
control logic. ``make formal`` proves release mutant 15 equal to the design
in functional and test mode from a start of zeros, and its bad task, with
the second stage reset to 1, fails at step 47 as it must:

.. code-block:: text

   [ack_sync_bad] summary:   failed assertion ack_sync_miter._witness_.check_assert_ack_sync_miter_sv_145_875 at ack_sync_miter.sv:145.7-145.44 step 47
   [ack_sync_bad] DONE (FAIL, rc=0)
   [ack_sync_functional] engine_0: Property proved.  Time =    85.20 sec
   [ack_sync_test] engine_0: Property proved.  Time =   151.57 sec

Sign-off's own proof of mutant 15 stays undecided, so the check counts it
as a survivor. Coverage stays 100% of 626 lines and 241 branches. The
twelve runs take 31.9 s on the RTL on a loaded machine (14.6 s for release
3.0's bench on the same RTL).


10. Worst paths
===============

The worst setup path at SS runs from the ingress valid pin of port 1 to
the enable of its input clock gate, within the port's 50% budget.

.. code-block:: text

   Startpoint: ing1_valid (input port clocked by clk)
   Endpoint: g_ingress[1].u_ingress.u_input_gate.u_cell
                              0.4545    0.7222 ^ input external delay
                    0.0218    0.0004    0.9042 ^ g_ingress[1].u_ingress.u_input_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                    0.0413    0.0067    1.0509 ^ g_ingress[1].u_ingress.u_input_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
                             -0.0300    1.0209   clock uncertainty
                             -0.0673    0.9536   library setup time
                                        0.0495   slack (MET)

The worst hold path at FF is a scan link between two skid entries of
agent port 0.

.. code-block:: text

   Startpoint: g_port[0].u_agent_port.g_entry[4].value[5]$_DFF_P_
   Endpoint: g_port[0].u_agent_port.g_entry[5].value[8]$_DFF_P_
                    0.0282    0.0062    0.1412 ^ g_port[0].u_agent_port.g_entry[4].value[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2    1.2272    0.0160    0.0396    0.1808 v g_port[0].u_agent_port.g_entry[4].value[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    0.0160    0.0001    0.1809 v g_port[0].u_agent_port.g_entry[5].value[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    0.0282    0.0051    0.1656 ^ g_port[0].u_agent_port.g_entry[5].value[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0148    0.1589   clock reconvergence pessimism
                              0.0083    0.1671   library hold time
                                        0.0138   slack (MET)

11. Verdicts
============

11.1 Runs before the release commit
-----------------------------------

The whole sign-off of layout deep-1 (``signoff run
signoff/ivh_hub_deep.toml -j 6``, 26 December 2026, 00:28 to 01:12 UTC)
passed every check but the record, which had no row for the new level,
with faults 18 of 18 before the depth fault was listed. The own checks of
``make signoff`` then ran one by one on the same layout and all passed,
each bad case failing as it must, but for the equivalence bad case: its
edit inverted the first output buffer of the netlist, now ``mc7_msg[127]``,
and the prover ended INCONCLUSIVE twice (no trace, 5,030 registers of the
golden unknown) rather than NOT-EQUIVALENT. With the buffer of
``cpl_valid`` inverted it fails as it must (exit 1).

The ``--record`` run on deep-1 (02:04 to 02:58 UTC), after the tests for
the survivors were merged during it, wrote its figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 174 s
   PASS  slack        45 of 45 items passed, 362 s
   PASS  gatesim      24 of 24 items passed, 1645 s
   PASS  mutants      2 of 2 items passed, 1879 s
   PASS  faults       19 of 19 items passed, 1433 s
   SIGNOFF PASS ivh_hub_deep: 30 passed; not applicable: antenna, rebuilt, levels, record

11.2 Runs on the release commit
-------------------------------

Release 5.0 is commit f79d7a4. A clean clone of it in a folder beside the
locked limits, started 03:12 UTC on 26 December 2026 with a home folder of
its own, ran ``make signoff THREADS=8`` and then ``signoff run
signoff/ivh_hub_deep.toml --release -j 8`` in the same folder. ``make
signoff`` rebuilt release 3.0's layout and abstract from 144e40a, then
release 5.0 to GDS and its views, whose eleven files equal those of
section 13 byte for byte. Sign-off ended in SIGNOFF PASS with the lock
check passed, faults 19 of 19 and record 18 of 18, and every own check
passed, each bad case failing as it must, with the gate slacks, both power
runs of both releases and the proof as in the sections above. The release
run ended in SIGNOFF PASS at the release bars, with the lock check passed. No item is pending: ``signoff/pending`` does
not exist. An earlier start of the same run in a folder without the locked
limits beside it was stopped after 10 minutes, since its lock check could
only be not applicable.

.. table:: Runs on the release commit

   ======================================  ========  =============================================
   Run                                     Time      Verdict
   ======================================  ========  =============================================
   ``make signoff``                        4,144 s   SIGNOFF PASS, lock passed, faults 19 of 19,
                                                     record 18 of 18, every own check passing,
                                                     exit 0
   ``signoff run ... --release -j 8``      2,450 s   SIGNOFF PASS, lock passed, mutants 28 of 30
                                                     and 20 of 20, faults 19 of 19, exit 0
   ``.ci/run`` (``make ci``), clean clone  880 s     passed, exit 0, beside ``make signoff``
   ======================================  ========  =============================================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       1 of 1 items passed, 221 s
   PASS  slack        45 of 45 items passed, 252 s
   PASS  gatesim      24 of 24 items passed, 1253 s
   PASS  power        4 of 4 items passed, 1301 s
   PASS  drc          3 of 3 items passed, 1323 s
   PASS  ir           2 of 2 items passed, 1369 s
   PASS  mutants      2 of 2 items passed, 1405 s
   PASS  faults       19 of 19 items passed, 775 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub_deep: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ivh_hub_deep: 31 passed; not applicable: antenna, rebuilt, levels   (--release)

12. Scan chains
===============

The scan trace of the hand-off netlist (``tests/scan/scan_chains.py``)
reads three chains of 1,699 flops and five of 1,698, 13,587 in all, 12 more
than release 3.0. Chains 0 to 2 are inverted from ``scan_in`` to
``scan_out`` and chains 3 to 7 true, chain 3 with its lockup latch, so
chains 3 to 6 change polarity against release 3.0 (integration notes,
section 16.3).

13. Hand-off views
==================

``make handoff`` wrote the eleven views of release 5.0 below from layout
deep-1, in ``build/ivh_hub/handoff``. Every view is new. Each is written in
a session of its own for its corner, so no view takes another corner's
delays.

.. table:: Hand-off views of release 5.0

   ==========================  ================================================================
   View                        sha256
   ==========================  ================================================================
   ``ivh_hub.gds``             cb68d7a76890af1d3b7d2797e735f7603a1af5084880ecd8e96a984425166da4
   ``ivh_hub.lef``             a11f575f5f55b6846f432641abc645be4ea91a072f3a43d06bc899ef8882e49d
   ``ivh_hub.v``               91a180965c81d65e2f1c9125e86f3632c0f114fdfd8565c3599e7ec5175df820
   ``ivh_hub_func.sdc``        47028af0929717fe8cda5c0cfab8bf8e5231c37d56a9d404a76aaaf3f7dd9420
   ``ivh_hub_shift.sdc``       240a145b42b61457be03db62a82bb2a88d9a424e9545d730d424ea195f66f794
   ``ivh_hub_slow.lib``        67c6f24dbff08f2257c342f97d2a4dc7369e0ad8c8bea259841947a432bcf28a
   ``ivh_hub_typical.lib``     9df7ff3bd049e0e9861e152b105b29b232ed44d0db18b2a2ad953060764b7357
   ``ivh_hub_fast.lib``        d0e58d9115062aeff4b9719e80b597ff651434ee6bfb67b78e27e4d5568b0ccb
   ``ivh_hub_slow.spef``       3e615e1a4a750c87358f3c280310ec51a06701172d398be372562b8709a5c46f
   ``ivh_hub_typical.spef``    28d3bfca583a14bb1dd9e91c5ea7248cdadff51d43a53dc009fab1e5efe974be
   ``ivh_hub_fast.spef``       c73c5ab7092f927529f5d9870eb57a71b0759500f0624e5fbc7c2b5a174a0009
   ==========================  ================================================================

14. Not run or not checked
==========================

The power figures rest on the register files' typical-only Liberty and on
sign-off's fixed 2.2 mW a macro, and are estimates. The backlog run's
occupancy comes from register reads about every 80 cycles, not from every
cycle. Only one floorplan was placed, since it met the zones, the outline
and timing at the first run. No RTL change was made after the freeze.
