.. ============================================================================
.. 07_closure.rst  Closure of the frozen design and whole sign-off
.. ============================================================================

=======================================================
Run record 07: closure of the frozen design, sign-off
=======================================================

The closure kept the frozen outline (core 252.288 x 99.360 um, die
256.608 x 103.680 um, 26,605 um2 against the goal of 26,606 um2) and made
one layout with every change that needed one: a bound for each east port
slice, spare clusters by tile, decap fill ahead of detailed routing and a
hold repair target of 15 ps. The RTL changed only in the agent port's skid,
whose read multiplexer now gives zero at the two index codes that the
pointers never reach, and which asserts that they are never reached.

1. Edge band overflow
=====================

Run record 05 had two bands along the edges fail global routing. Run
route-8 repeated the 10 um band on the current netlist with congestion
allowed, to map where the overflow sits. The router warned as follows.

.. code-block:: text

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can
   fill, up to 165% near (239.4, 26.2) um. With 4235 tracks over 115% and
   922 gcell edges short of free tracks (2.0 tracks a crowded gcell), it is
   unlikely to close

The congestion report, summed by 3 um columns from x = 231 um east, put
7,539 of the 8,983 tracks of overflow on horizontal edges. Over the two
eastmost scoreboard macros (x = 234.2 to 242.6 um) the northern and
southern rows each carried 100 to 250 tracks of overflow in every 6 um of
height, and the band's west edge (x = 243 to 246 um) between the rows
carried 420 to 510. The vertical overflow, 1,444 tracks, sat at the mouths
of the channel beside the macros, at y = 24 to 36 and 66 to 78 um. The
overflow was therefore not on the pin layers at the edge, but where the
band pushed the registers of ports 0, 1, 6 and 7 into the 11.9 um channel
beside the macros. Their wires to the port logic had to cross the macros
on M6, the only horizontal layer there, or squeeze through the channel
mouths.

The attempt that followed (route-9) gave each east port its own bound in
the open stretch of the edge between the macro rows, stacked in port
order, 4.9 um high and 21.5 um wide from the area of its 145 registers at
half density. Global route ended without overflow: 662 gcell edges were
over the adjusted capacity by 683 tracks, each with free tracks left, and
the remaining hot spots were the same channel mouths. With the other
changes below the layout reads 705 edges and 729 tracks, all with free
tracks, and placed setup before any repair rose from -57.4 ps to
+11.4 ps.

2. Spares, decap and hold
=========================

The first layout with every change (route-10) stopped when only decap
cells were offered for the gaps, because no combination of their widths
fills a gap of 13 sites (DPL-0002). Decap and plain fillers now go in
together before detailed routing. The next layout (route-11) placed one
spare cluster per unit at the median of its registers, which left
registers up to 173 um from their cluster, since the units' registers are
spread across the core. The clusters now go one to a tile of 31.5 x
24.8 um at the median of the tile's registers, which keeps every register
within 30.5 um of one (route-12). Hold repair aims at 15 ps at the tree and
at global route.

3. Whole sign-off
=================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran from a clean clone of
commit bf3f64f, started 04:57 UTC on 24 December 2026, and took 1,739 s
to the end of the last own check. The rebuild gave the same synthesized
netlist and routed DEF as the layout of route-12. The sign-off command
ended as below, and every own check and each bad case passed.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  drc          3 of 3 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 525 s
   PASS  ir           2 of 2 items passed, 566 s
   PASS  clocks       16 of 16 items passed, 820 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 167 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ivh_hub: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check had nothing to compare in the clone, which lies outside the
project's folder; the locked limits themselves were read, the die-area goal
among them. The kit has no antenna rules, no view is listed for the rebuilt
check, and no macro is a hardened block, so those checks had nothing to
judge. The eight faults are the patches of the design review cases R1,
R2, R3, R5, R6, R11, S1 and S2, each caught by its named bench run.

The figures of run record 06 and of this run are listed below.

.. table:: Closure before and after

   ==================================  ======================  ======================
   Figure                              Run record 06           Run record 07
   ==================================  ======================  ======================
   setup slack, func, SS               +95.2 ps                +38.6 ps
   hold slack, FF, both modes          +7.3 ps                 +10.1 ps
   placed setup before repair, SS      -57.4 ps                +11.4 ps
   static IR drop, VDD / VSS           2.60% / not recorded    2.59% / 2.36%
   power, TT, workload                 153.2 mW                153.8 mW
   synthesized cells                   38,126                  38,263
   placed cells (sign-off count)       50,992                  54,919
   spare cells                         54 in 6 clusters        377 in 29 clusters
   decap cells                         0                       46,592 (136.9 pF)
   worst global-route overflow         none, 176 edges over    none, 705 edges over
                                       adjusted capacity       adjusted capacity
   east port registers from pins       up to 196 um            up to 58.3 um
   clock-pin slew, TT                  40.0 ps                 42.7 ps
   port register skew, clk, SS         24.2 ps                 31.0 ps
   mutants, all / control              90% / 95%               90% / 100%
   faults caught                       none planted            8 of 8
   ==================================  ======================  ======================

Setup slack fell from +95.2 to +38.6 ps because repair at global route
stops at zero margin and the layout differs, while hold repair now aims at
15 ps. The worst setup path at SS starts at the ``ing3_valid`` input, whose
500 ps budget counts from the mean clock arrival, and ends at an ingress
occupancy flop.

.. code-block:: text

   Startpoint: ing3_valid (input port clocked by clk)
   Endpoint: g_ingress[3].u_ingress.occupancy[5]$_SDFFE_PP0P_
                              0.5000    0.7562 v input external delay
        1    1.3075    0.0270    0.0370    0.7949 v input8231/Y (HB1xp67_ASAP7_75t_R)
        7   10.4060    0.0722    0.0493    0.9046 ^ _47363_/Y (AND2x2_ASAP7_75t_L)
        1    0.5365    0.0190    0.0632    1.0151 v _47398_/Y (AO331x1_ASAP7_75t_R)
                       0.0148    0.0000    1.1163 ^ g_ingress[3].u_ingress.occupancy[5]$_SDFFE_PP0P_/D
                                -0.0300    1.1863   clock uncertainty
                                -0.0314    1.1549   library setup time
                                           0.0386   slack (MET)

The worst hold path at FF is an ingress message input into its input
register, through one HB3 delay cell.

.. code-block:: text

   Startpoint: ing2_msg[104] (input port clocked by clk)
   Endpoint: g_ingress[2].u_ingress.input_message[104]$_DFF_P_
                              0.0000    0.1263 v input external delay
        1    4.1070    0.0148    0.0157    0.1430 v input7979/Y (BUFx2_ASAP7_75t_R)
        1    0.5874    0.0116    0.0346    0.1776 v hold12904/Y (HB3xp67_ASAP7_75t_R)
                       0.0205    0.0015    0.1535 ^ g_ingress[2].u_ingress.input_message[104]$_DFF_P_/CLK
                                 0.0080    0.1615   clock uncertainty
                                 0.0061    0.1676   library hold time
                                           0.0101   slack (MET)

4. Not met or not checked
=========================

Three mutants survive (27 of 30); the Gossamer-IVH specification, section
14.1, gives why no port shows them and the formal runs that ended without
an answer. The fault that undoes the R4 fix is caught by no run and is
not planted. The west port registers keep no bound and lie up to 104.7 um
from their pins. Figures that touch the register files rest on their
typical-only views, and DRC and LVS took the files as their LEF pins.
