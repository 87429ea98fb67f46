.. ============================================================================
.. 16_release_5_0_1.rst  Release 5.0.1: register access at a fabric reset
.. ============================================================================

===============================================================
Run record 16: release 5.0.1, register access at a fabric reset
===============================================================

Release 5.0.1 is release 5.0 with one change in the register bridge and
a new layout. A register access pending when ``rst_n`` asserts, or
presented during the fabric reset, is now performed once after the
release, where release 5.0 performed it twice (Gossamer-IVH interface
specification, section 7.1; specification, section 8.1). The locked limits,
the level ``ivh_hub_deep``, the outline, the pins and the floorplan are
release 5.0's. Every layout run below used ``THREADS=8``.

1. Cause and fix
================

The management side of the register bridge noted a fabric reset seen while
it waited for the acknowledge, but kept the request raised. The fabric side
performed that request at the end of its holdoff, in the cycle that begins
at edge 18, and when its acknowledge arrived the bridge found the reset
noted and replayed the access, so the fabric performed it again about 29
``clk`` cycles later. A clear of ``CREDIT_ERROR`` or ``ACK_ERROR`` so met
erased the flags that stale credits and acks had set between the two, and
``reg_ack`` came about 29 cycles late.

A reset seen in the wait state before any acknowledge has also reset the
fabric side, which then performs the raised request once after its
holdoff. The bridge now clears its reset watch in that case, and the
acknowledge that follows ends the access. The request stays raised, so a
pending access is still performed at edge 18. An acknowledge seen together
with the reset still leads to one replay, and an access acknowledged within
3 ``mgmt_clk`` cycles of the assertion is still performed again, as the
specification, section 8.1, lists.

``make check-source`` compares ``rtl/`` with release 3.0's commit 144e40a.
Fifteen files are equal, and the three that differ do so exactly as the
committed difference, now with the bridge's change beside the depth.

.. code-block:: text

   check-source: PASS 15 files under rtl equal 144e40a, 3 differ exactly as tests/cases/source/rtl_from_release30.diff
   check-source-bad: the difference from f7705e4 (11 files) is not tests/cases/source/rtl_from_release30.diff, as expected

2. Layout runs
==============

Three layout runs were made from synthesis with release 5.0's floorplan.
They are listed in ``runs/runs.csv``. Setup and hold are the flow's own
figures unless sign-off is named. Each took about 3.5 minutes from
synthesis to GDS.

.. table:: Layout runs of release 5.0.1

   ======  ==================================  ==================================  ==================================
   Run     Change                              Result                              Verdict
   ======  ==================================  ==================================  ==================================
   deep-2  release 5.0's flow on the mended    placed -13.2 ps, routed +42.4 ps    port 3's scoreboard read clock
           RTL                                 setup and +14.8 ps hold, no         70.4 ps ahead of its launch
                                               overflow, nothing for the ECO       registers at SS; not kept
   deep-3  later tap passes take each stage's  routed +14.5 ps setup and +14.4 ps  port 2's scoreboard write clock
           delay from its gate's clock pin,    hold; tap wire still priced at      47.3 ps early at the tree; not
           and each stage keeps its best tap   0.5 ps a um                         kept
   deep-4  wire priced at 0.25 ps a um, first  routed +22.3 ps setup and +14.7 ps  sign-off: +31.9 ps setup, +13.7 ps
           pass at 85 ps a stage               hold, no overflow, no router        hold; every pin within -17.8 to
                                               violation, nothing for the ECO      +12.8 ps at SS; release layout
   ======  ==================================  ==================================  ==================================

On deep-2 the gate of port 3's scoreboard read clock was tapped from a
second-level tree buffer 83 um away (``clkbuf_2_2__f_clk``, arriving at
111.7 ps at SS). The tap search priced the wire from tap to gate at 0.5 ps
a um, 41.5 ps for that distance, so the far, early buffer seemed to land
the pin on its target. Measured on deep-3, the 36 tap wires cost 0.12 to
0.60 ps a um, about 0.3 in the middle and least for the far taps, and the
gated stages 81 to 90 ps from gate clock pin to macro pin, where the first
pass assumed 60 ps. The flow now prices the wire at 0.25 ps a um, starts
from 85 ps, takes each later pass's stage delay from the gate's clock pin,
and ends each stage on the tap that brought its pin nearest the target in
any pass (specification, section 20.4). Placement is the same in all three
runs, since the change lies in the clock tree stage.

.. code-block:: text

   timing: placed, worst setup slack -13.2 ps, total negative slack -13.2 ps
   route: global route without overflow, 501 gcell edges exceed the adjusted capacity by 534 tracks; all have free tracks.
   timing: routed, extracted, setup WNS 22.3 ps TNS 0.0 ps (func, slow), hold WNS 14.7 ps (func, fast), hold WNS 14.7 ps (shift, fast), 54592 cells, SLVT 1364 (2.5%)
   eco: nothing to mend, the routed database goes on unchanged

The floorplan check on deep-4's stitched placement gave zones of 36.8,
44.6, 48.6 and 41.3% (release 5.0: 36.7, 44.4, 48.5 and 41.4%).

.. code-block:: text

   PASS outline: die 270.000 x 103.680 um, 27993.6 um2 within 28755 um2, 46.0% at RTL freeze
   utilization: starting 46.0% (46.0% at RTL freeze), placed 48.8% of a 265.680 x 99.360 um core
   PASS zones: west 36.8%, centre_west 44.6%, centre 48.6%, east 41.3% of free area, under 60%

3. Register file clock pins
===========================

``make check-macro-clocks`` read all 36 pins at TT, SS and FF on deep-2 and
deep-4. On deep-4 the worst slew is 22.1 ps at TT and 32.2 ps at SS, and at
SS the pins lie from 17.8 ps before to 12.8 ps after the mean of their
launch registers (release 5.0: 15.2 ps before to 7.1 ps after). Port 2's
scoreboard pins, at +11.1 and +12.8 ps, lie beyond release 2.0.1's late
bound of 4.1 ps, as they did in release 5.0 at +5.1 and +7.1 ps, with
timing met. The table below gives each pin's skew at SS and FF, its latency
less the mean of its launch registers, in ps, on both runs.

.. table:: Register file clock pin skew of deep-2 and deep-4

   =============================================  ====  =========  =========  =========  =========
   Register file                                  Pin   SS deep-2  SS deep-4  FF deep-2  FF deep-4
   =============================================  ====  =========  =========  =========  =========
   g_ingress[0].u_ingress.u_buffer_high.u_macro   rclk  0.9        0.8        -4.2       -4.5     
   g_ingress[0].u_ingress.u_buffer_high.u_macro   wclk  1.0        0.8        -4.2       -4.5     
   g_ingress[0].u_ingress.u_buffer_low.u_macro    rclk  4.2        4.0        -2.8       -3.1     
   g_ingress[0].u_ingress.u_buffer_low.u_macro    wclk  4.5        4.3        -2.7       -3.1     
   g_ingress[1].u_ingress.u_buffer_high.u_macro   rclk  -6.1       -5.7       -8.4       -7.9     
   g_ingress[1].u_ingress.u_buffer_high.u_macro   wclk  -6.0       -5.6       -8.3       -7.8     
   g_ingress[1].u_ingress.u_buffer_low.u_macro    rclk  -3.6       -3.4       -7.3       -6.8     
   g_ingress[1].u_ingress.u_buffer_low.u_macro    wclk  -6.3       -6.0       -8.4       -7.9     
   g_ingress[2].u_ingress.u_buffer_high.u_macro   rclk  -9.8       -10.0      -11.9      -11.9    
   g_ingress[2].u_ingress.u_buffer_high.u_macro   wclk  -9.7       -9.9       -11.8      -11.8    
   g_ingress[2].u_ingress.u_buffer_low.u_macro    rclk  -7.8       -8.2       -11.0      -11.1    
   g_ingress[2].u_ingress.u_buffer_low.u_macro    wclk  -8.5       -8.6       -11.2      -11.1    
   g_ingress[3].u_ingress.u_buffer_high.u_macro   rclk  -3.6       -4.1       -9.2       -9.5     
   g_ingress[3].u_ingress.u_buffer_high.u_macro   wclk  -3.9       -4.3       -9.3       -9.6     
   g_ingress[3].u_ingress.u_buffer_low.u_macro    rclk  1.9        1.9        -6.9       -7.2     
   g_ingress[3].u_ingress.u_buffer_low.u_macro    wclk  -3.7       -1.1       -9.2       -8.4     
   g_port[0].u_scoreboard.u_counts.u_macro        rclk  4.1        8.7        -4.4       -1.9     
   g_port[0].u_scoreboard.u_counts.u_macro        wclk  5.4        6.6        -3.7       -2.8     
   g_port[1].u_scoreboard.u_counts.u_macro        rclk  -3.0       3.3        -8.1       -4.3     
   g_port[1].u_scoreboard.u_counts.u_macro        wclk  0.8        3.6        -6.4       -4.2     
   g_port[2].u_scoreboard.u_counts.u_macro        rclk  13.7       11.1       7.4        5.7      
   g_port[2].u_scoreboard.u_counts.u_macro        wclk  12.3       12.8       7.1        6.5      
   g_port[3].u_scoreboard.u_counts.u_macro        rclk  -70.4      -8.5       -48.2      -9.3     
   g_port[3].u_scoreboard.u_counts.u_macro        wclk  -10.2      -9.5       -10.1      -9.7     
   g_port[4].u_scoreboard.u_counts.u_macro        rclk  -10.6      -6.0       -11.2      -8.3     
   g_port[4].u_scoreboard.u_counts.u_macro        wclk  3.6        -7.6       -4.3       -9.0     
   g_port[5].u_scoreboard.u_counts.u_macro        rclk  0.7        -10.4      -4.9       -9.7     
   g_port[5].u_scoreboard.u_counts.u_macro        wclk  0.1        -12.0      -5.3       -10.4    
   g_port[6].u_scoreboard.u_counts.u_macro        rclk  -9.4       -14.0      -10.6      -12.9    
   g_port[6].u_scoreboard.u_counts.u_macro        wclk  -10.4      -11.0      -11.1      -11.9    
   g_port[7].u_scoreboard.u_counts.u_macro        rclk  -8.3       -11.7      -11.1      -13.1    
   g_port[7].u_scoreboard.u_counts.u_macro        wclk  -8.4       -13.2      -10.9      -13.7    
   u_order_queue.u_buffer_high.u_macro            rclk  -18.7      -17.8      -15.7      -14.9    
   u_order_queue.u_buffer_high.u_macro            wclk  -18.9      -17.7      -15.9      -14.8    
   u_order_queue.u_buffer_low.u_macro             rclk  -16.7      -15.7      -14.6      -13.8    
   u_order_queue.u_buffer_low.u_macro             wclk  -16.7      -15.7      -14.6      -13.8    
   =============================================  ====  =========  =========  =========  =========

4. Results against release 5.0
==============================

The figures below come from sign-off's runs on each layout (run record 15
for release 5.0), the flow's finish stage for the cell count, ``make
decap-total``, ``make check-ir-rails``, ``make check-slvt`` and ``make
gate-slack``.

.. table:: Release 5.0.1 against release 5.0

   ======================================  ===================  ===================
   Figure                                  Release 5.0          Release 5.0.1
   ======================================  ===================  ===================
   setup slack at SS, ``func``             +49.5 ps             +31.9 ps
   hold slack at FF, both modes            +13.8 ps             +13.7 ps
   static IR drop, VDD                     1.29%                1.33%
   static IR drop, VSS                     1.08%                1.37%
   power (workload, TT)                    103.2 mW             103.0 mW
   synthesized cells                       37,898               37,763
   cells of the routed block (flow)        54,586               54,592
   cell area                               8,780.7 um2          8,780.0 um2
   die area                                27,994 um2           27,994 um2
   wire length                             583,954 um           576,995 um
   SLVT share                              2.5%                 2.4%
   decap at TT                             48,393 cells,        48,070 cells,
                                           145.0 pF             145.7 pF
   worst register file gate enable         +102.4 ps            +71.3 ps
   ======================================  ===================  ===================

``make power-groups`` counts 103.29 mW at the workload with the fixed
register file adder (release 5.0: 103.46 mW), and sign-off 103.0 mW.

The worst setup path at SS runs from ``ing2_valid`` to bit 5 of that
port's occupancy counter, within the port's input budget. Its capture
register is clocked 40 ps before the mean that the budget counts from, and
the input carries a hold buffer of 72 ps. The worst gate enable is now a
scoreboard write gate of port 4, at +71.3 ps, and the ingress gates read
+108.4 ps (read) and +126.5 ps (write). The shortest bus slack in the bus
plan is +79.8 ps, on the grant to the ingress heads.

.. code-block:: text

   Startpoint: ing2_valid (input port clocked by clk)
   Endpoint: g_ingress[2].u_ingress.occupancy[5]$_SDFFE_PP0P_
   ... (signoff, func, SS)
                                                             0.0319   slack (MET)

   Startpoint: g_port[3].u_agent_port.g_entry[3].value[63]$_DFF_P_
   Endpoint: g_port[3].u_agent_port.g_entry[1].value[63]$_DFF_P_
   ... (signoff, func, FF, hold)
                                                             0.0137   slack (MET)

5. Testbench, faults and mutants
================================

The fabric reset run (``test=fabric_reset,seed=3``) gained one case and
nothing else of the testbench changed (specification, section 23.2). A
write of 0xFF to ``CREDIT_ERROR`` and, separately, to ``ACK_ERROR`` is met
by a 4-cycle fabric reset at nine offsets from the taking edge, and each
agent port then sends one stale credit and one stale ack at edge 19 + 3P.
Internal probes in a copy of the testbench that was not committed showed
the bridge's path at each offset: up to 3.10 ns the access is performed
once, at edge 18; at 3.87 ns the acknowledge and the reset are sampled at
one ``mgmt_clk`` edge and the replay is performed once, at edge 18; at
4.50 ns the access was acknowledged within 3 ``mgmt_clk`` cycles and is
performed again, at about edge 25, so ``CREDIT_ERROR`` reads 0xFC.

On release 5.0's bridge, built from the commit before the mend, the run
failed with 28 errors, two a register at each of the seven offsets up to
3.10 ns, and the other eleven runs passed. The four-state simulator gave
the same 28 errors.

.. code-block:: text

   CREDIT_ERROR clear, fabric reset at -4.70 ns from the taking edge: reg_ack at mgmt_clk edge 10 after edge 19, expected the 4th
   CREDIT_ERROR clear, fabric reset at -4.70 ns from the taking edge: CREDIT_ERROR read 00000000, expected 000000ff from events at edges 19 to 40

The planted fault ``tests/faults/reset_watch_kept.patch`` removes the
clearing of the reset watch, and sign-off's faults check requires the
fabric reset run to fail on it. The twelve runs took 33.7 s and 36.9 s on
the mended RTL as the machine's load varied (31.2 s before the case), with
the fabric reset run at 3.7 to 4.0 s and 20 us of simulated time.

Sign-off's mutants check on the merged testbench caught 28 of the 30
mutants of the release draw and 20 of the 20 in control logic, as on
release 5.0. The survivors are release 5.0's: mutant 15 (the acknowledge
synchronizer's second stage without its reset), which ``make formal``
proves equal to the design on the mended bridge in both modes, and mutant
25 (port 7's complete bits without their reset). The draws of seeds 1 and 2
were not run on this RTL.

Coverage is 100% of 628 lines and 241 of 242 branches. The branch left is
the bridge's wait in its replay state while the acknowledge is still high:
a replay now starts only once the acknowledge has crossed with the reset or
before it, and by the replay's first cycle the acknowledge has fallen, so
no run reaches it (specification, section 8.1).

6. Verdicts
===========

6.1 Runs before the release commit
----------------------------------

The whole sign-off of layout deep-4 (``signoff run
signoff/ivh_hub_deep.toml -j 8 --record``, 26 December 2026, 14:35 to 15:27
UTC) ended in SIGNOFF PASS and wrote its figures to ``runs/signoff.csv``.
An earlier run of the layout groups alone on the same layout (``--only``,
13:13 to 13:36 UTC) had passed every check that it ran, its goals aside,
which need the testbench's figures. The frozen pin order passed against
release 3.0's rebuilt layout.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       1 of 1 items passed, 149 s
   PASS  slack        45 of 45 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 955 s
   PASS  bench        16 of 16 items passed, 1063 s
   PASS  gatesim      24 of 24 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 1279 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  mutants      2 of 2 items passed, 1490 s
   PASS  faults       20 of 20 items passed, 1328 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ivh_hub_deep: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks run on deep-4 before the release commit were ``make
check-source``, ``check-floorplan``, ``check-macro-clocks``,
``check-bus-plan``, ``check-pin-offsets``, ``check-ir-rails``,
``check-slvt``, ``decap-total``, ``gate-slack``, ``power-groups`` and
``formal``, and all passed.

6.2 Runs on the release commit
------------------------------

Release 5.0.1 is commit ff4e1b8. A clean clone of it in a folder beside the
locked limits, started 15:28 UTC on 26 December 2026 with a home folder of
its own, ran ``make signoff THREADS=8`` and then ``signoff run
signoff/ivh_hub_deep.toml --release -j 8`` in the same folder. ``make
signoff`` rebuilt release 3.0's layout and abstract from 144e40a, then
release 5.0.1 to GDS and its views, whose eleven files equal those of
section 7 byte for byte. Sign-off ended in SIGNOFF PASS with the lock check
passed, faults 20 of 20 and record 18 of 18, and every own check passed,
each bad case failing as it must. ``make power-groups`` gave 103.29 mW at
the workload and ``make power-groups-backlog`` 84.80 mW in the backlog run
(release 5.0: 103.46 and 84.95 mW; release 3.0 on its own layout: 102.99
and 80.66 mW), and ``make formal`` proved mutant 15 equal on the mended
bridge, its bad task failing. No item is pending: ``signoff/pending`` does
not exist. ``.ci/run`` passed on another clean clone of the same commit,
with an empty home folder, beside ``make signoff``.

.. table:: Runs on the release commit

   ======================================  ========  =============================================
   Run                                     Time      Verdict
   ======================================  ========  =============================================
   ``make signoff``                        5,171 s   SIGNOFF PASS, lock passed, faults 20 of 20,
                                                     record 18 of 18, every own check passing,
                                                     exit 0
   ``signoff run ... --release -j 8``      3,185 s   SIGNOFF PASS, lock passed, mutants 28 of 30
                                                     and 20 of 20, faults 20 of 20, exit 0
   ``.ci/run`` (``make ci``), clean clone  896 s     passed, exit 0, beside ``make signoff``
   ======================================  ========  =============================================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       1 of 1 items passed, 166 s
   PASS  slack        45 of 45 items passed, 241 s
   PASS  bench        16 of 16 items passed, 1002 s
   PASS  gatesim      24 of 24 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  faults       20 of 20 items passed, 1525 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub_deep: 31 passed; not applicable: antenna, rebuilt, levels   (make signoff)
   SIGNOFF PASS ivh_hub_deep: 31 passed; not applicable: antenna, rebuilt, levels   (--release)

7. Hand-off views
=================

``make handoff`` wrote the eleven views of release 5.0.1 below from layout
deep-4, in ``build/ivh_hub/handoff``, each corner's timing view in a
session of its own. The abstract equals release 5.0's byte for byte, and
every other view is new.

.. table:: Hand-off views of release 5.0.1

   ==========================  ================================================================
   View                        sha256
   ==========================  ================================================================
   ``ivh_hub.gds``             8197640f32fbe0d15a814c29904af9beff61fc2b67b3dbea322137fee1a49156
   ``ivh_hub.lef``             a11f575f5f55b6846f432641abc645be4ea91a072f3a43d06bc899ef8882e49d
   ``ivh_hub.v``               eba477f82db7f9cc96a213b2387354e2c4d39edc6c33a41b6c3c4cee2707aaa4
   ``ivh_hub_func.sdc``        fb4b20016ec49c737f9055ab84202c853c6e265eae70ad155b8855a3c2aff9cf
   ``ivh_hub_shift.sdc``       c4c7a02110b514ff53e2cb074b745f8ef729672d3d9aedbdd817fdbbe4f0f120
   ``ivh_hub_slow.lib``        71da2fd8577b6d716f3284edcd5d13bf79385702c834129bdcd7497dde2c5aac
   ``ivh_hub_typical.lib``     6c85667cbd6675cec7f4c7c640fc637ec47cb78781f38558597645fe73e96124
   ``ivh_hub_fast.lib``        97f1ea6f7bb56e1bed0af334a1e3c59f031f6803b57057032a0906b5d42c54ba
   ``ivh_hub_slow.spef``       8ace485170de27c9ec681228518b39bde43c4143668444038107a1955f8e9993
   ``ivh_hub_typical.spef``    a01e67798c00a44231d7f9e2f57ece559ab6bf68de4c622e88b5ba7d25f72574
   ``ivh_hub_fast.spef``       3ade87be50e1a5a44e8da0987061701c1a8e363f91ffd192b3e9a4fdd05bd453
   ==========================  ================================================================

8. Not run or not checked
=========================

The power figures rest on the register files' typical-only Liberty and on
sign-off's fixed 2.2 mW a macro, and are estimates. Deep-2 and deep-3 were
not signed off. The coincidence of a ``clk`` edge with the taking
``mgmt_clk`` edge, at which the request synchronizer may take the request
one ``clk`` edge late (interface specification, section 6.1), is not
simulated, since the simulator has no delays.
