.. ============================================================================
.. 09_isolation.rst  Release 1.1: agent port isolation as a metal-only ECO
.. ============================================================================

==================================================
Run record 09: release 1.1, agent port isolation
==================================================

Release 1.1 lets software isolate an agent port whose agents have stopped,
without a fabric reset (Gossamer-IVH interface specification, section
6.4). The change is two rules of the register unit: a ``CTRL`` write may
clear an agent port enable at any time, and a credit limit write is also
refused while its port is busy. The RTL of release 1.0 stays as released;
``eco/isolation/ivh_regs.patch`` is applied into ``build/isolation`` for
the resynthesis, the bench, the equivalence proof and the sign-off of
release 1.1. The layout is the routed database of release 1.0, rebuilt by
``make final``, with only metal and via connections changed
(Gossamer-IVH specification, section 16).

1. Spare mapping
================

The clear rule takes no gate. Each port's term of the ``CTRL`` check is an
AO332 whose product of the enable and its data bit accepts an unchanged
enable; its data-bit pins move to the enable, so that the product accepts
every write that leaves the enable set or clears it (15 pins). The busy
term takes a spare NAND2 of the port's empty-skid test and its idle output
register beside the port's registers, and a spare NOR2 of that with the
enable beside the register unit. The NOR2 replaces the disabled enable in
the limit gate's enable and in the write error flag's next state (10
pins). Port 7 has no net that holds its whole empty-skid test and takes
three gates. The clusters that served are listed below, from
``eco/isolation/edits.tcl``.

.. table:: Clusters of each port

   ====  ====================  ======================  ======
   Port  Beside its registers  Beside the register     Gates
                               unit
   ====  ====================  ======================  ======
   0     tile 3_1              tile 2_1                2
   1     tile 3_1              tile 2_0                2
   2     tile 4_1              tile 2_1                2
   3     tile 4_1              tile 2_0                2
   4     tile 5_0              tile 3_0                2
   5     tile 4_0              tile 3_0                2
   6     tile 3_0              tile 3_1                2
   7     tile 2_0              tile 2_2                3
   ====  ====================  ======================  ======

Six layout runs led there (``runs/runs.csv``, eco-1 to eco-6). The first
fed the spares from the output-valid registers' own outputs, which also
drive the ``mc`` ports, and ``mc1_valid`` lost 168 ps (setup -129.4 ps).
The sources were moved to the branches that run to the idle test. The
second left the write error flag's own copies of the limit term unedited,
and the strict equivalence job ended without an answer. The fourth and
fifth passed equivalence, but the bus plan check failed: the NOR2s hung on
enable branches that start the port enable bus's worst path, which fell
from +119.1 ps to +81.0 ps and then +79.3 ps. The mapping now takes each
enable from the branch of its tree with the most setup slack in the
release layout (``eco/isolation/enable_slack.tcl``), and the bus keeps
+117.3 ps.

2. Before and after
===================

The figures of release 1.1 come from ``make signoff-isolation
ISOLATION_ARGS=--record`` on the tree of commit 8fdaead, started 09:45 UTC on
24 December 2026, and its ``make report-isolation``; those of release 1.0
from run record 07.

.. table:: Release 1.0 and release 1.1

   ==============================  =====================  =====================================
   Item                            Release 1.0            Release 1.1
   ==============================  =====================  =====================================
   setup slack, func, SS           +38.6 ps               +38.8 ps
   hold slack, FF                  +10.1 ps               +11.4 ps
   changed paths, setup at SS      n/a                    +54.5 ps
   changed paths, hold at FF       n/a                    +42.3 ps
   static IR drop                  2.59% VDD, 2.36% VSS   2.59% VDD, 2.36% VSS
   power, TT, workload             153.8 mW               153.8 mW
   instances, fill and decap in    143,044                143,044, none added, moved or resized
   synthesized cells               38,263                 38,210 (resynthesis of the patched RTL)
   spare cells left                348 in 29 clusters     331 in 29 clusters
   nets rerouted                   n/a                    71, 17 of them new (frozen check: 71)
   masks changed                   n/a                    M1 to M7, V1 to V6
   ==============================  =====================  =====================================

The changed paths are every path through a used spare, a moved pin or the
driver of a net that gained a load, 72 in the ECO's report. Their worst
setup path runs from port 7's output register through its idle-test
branch to its ``below_limit`` register, and their worst hold path from
port 7's ``held[2]`` to the same register. The block's worst paths are
outside the change, as below.

.. code-block:: text

   Startpoint: ing3_valid (input port clocked by clk)
   Endpoint: g_ingress[3].u_ingress.occupancy[5]$_SDFFE_PP0P_
     0.7575 v ing3_valid (in)
     1.1160 ^ g_ingress[3].u_ingress.occupancy[5]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
     1.1547   data required time
     0.0387   slack (MET)                       (func, SS, setup)

   Startpoint: ing2_msg[104] (input port clocked by clk)
   Endpoint: g_ingress[2].u_ingress.input_message[104]$_DFF_P_
     0.1787 v g_ingress[2].u_ingress.input_message[104]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     0.1674   data required time
     0.0114   slack (MET)                       (func, FF, hold)

The spares left in each cluster that served are at least one NAND2 or
NOR2, the AOI21, the OAI21, the XOR2, both inverters, the buffer and both
flops. The supply nets, and with them M8 and M9, are unchanged.

3. Verdicts
===========

Release 1.1 is commit 821e7d5. A clean clone of it, started 10:28 UTC on
24 December 2026, ran ``make signoff THREADS=8``, ``make
signoff-isolation THREADS=8`` and ``signoff run
signoff/ivh_hub_isolation.toml --release`` in turn, in the same folder.
All three ended in SIGNOFF PASS, and ``signoff/pending`` holds no row.

.. table:: Runs on the release commit

   ======================================  ========  ======================================
   Run                                     Time      Verdict
   ======================================  ========  ======================================
   ``make signoff`` (release 1.0)          1,620 s   SIGNOFF PASS, faults 9 of 9, exit 0
   ``make signoff-isolation``              1,681 s   SIGNOFF PASS, faults 11 of 11, exit 0
   ``signoff run ... --release``           1,049 s   SIGNOFF PASS, faults 11 of 11
   ======================================  ========  ======================================

.. code-block:: text

   PASS  faults       9 of 9 items passed, 164 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  frozen       5 of 5 items passed, 222 s
   PASS  faults       11 of 11 items passed, 234 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub_isolation: 30 passed; not applicable: lock, antenna, rebuilt, levels

   PASS  faults       11 of 11 items passed, 244 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub_isolation: 30 passed; not applicable: lock, antenna, rebuilt, levels

Every own check of ``make signoff-isolation`` passed, each with its bad
case where it has one. Some of their lines are below.

.. code-block:: text

   check-isolation-edits: the committed edits match the release layout
   eco: changed paths, worst setup 54.5 ps at SS through rebuffer2342/Y, worst hold 42.3 ps at FF
   Verdict: EQUIVALENT (exit 0)                  (make equiv-isolation)
   Verdict: NOT-EQUIVALENT (exit 1)              (check-equiv-isolation-bad)
   bench-netlist: PASS 3 runs, every figure within its bound
   lef-pins: PASS 1818 signal pins on their edge, layer and place in the order
   bus-plan: PASS, 15 buses match the bus plan
   handoff-compare: PASS every arc within 10 ps at slow
   handoff-compare: PASS every arc within 10 ps at fast

The lock check had nothing to compare in the clone, which lies outside
the project's folder.

4. Hand-off views
=================

``make handoff-isolation`` writes the views below into
``build/isolation/ivh_hub/handoff``; the release commit's ``make
signoff-isolation`` built them. The abstract and both constraint files
are byte for byte those of release 1.0 (run record 08).

.. table:: Hand-off views of release 1.1

   ==========================  ================================================================
   View                        sha256
   ==========================  ================================================================
   ``ivh_hub.gds``             8e79d0ecc081fbc1a7017ab9477689dc60ee17fdce78d334f78c7e8638ee8fb6
   ``ivh_hub.lef``             1a39c0a20c726835d5398003d7c006f444b5d5f17ba775becd2fe6fbb9c525cc
   ``ivh_hub.v``               707c54adc081de1e0e75ec3c0537a8861d97e71d03c0d213332e01c863494970
   ``ivh_hub_func.sdc``        7d8e11e501b8bd2ec39bed63b61ff6e4277a5e3846a8676ebe4f06517e159909
   ``ivh_hub_shift.sdc``       25e6c0afefde2b7fc26c75206271ae83db2d50ad5b638e5848ffe4efe248dc98
   ``ivh_hub_slow.lib``        22f94b6a552a9fe9107472ec09518adcbb8bc360310cbcc8e5c14b9204462fd8
   ``ivh_hub_typical.lib``     c6c9c5161815b5f5a2763cbca837404c5c9107652dc580317c20f4f6d14b6c58
   ``ivh_hub_fast.lib``        289d8930c429843fedfdf4268a835d66bda15176b32e256a40c086cbb7d863fd
   ``ivh_hub_slow.spef``       7dacaec61e2db8f452fe27fec1f20fb79d26df7255ce70b4ec840270c8791164
   ``ivh_hub_typical.spef``    77e0af71b9c7db4d764c47e7e7280424679299fcf963efba4616822cd688ee26
   ``ivh_hub_fast.spef``       3bcce4d49c5ed8575b0aa1026ec98bdc832b6d997af86706ba026e8b3375b1c3
   ==========================  ================================================================

From a checkout of commit 821e7d5, ``make signoff THREADS=8`` rebuilds and
signs off release 1.0, and ``make signoff-isolation THREADS=8`` then
rebuilds and signs off release 1.1; ``make handoff-isolation`` alone
builds release 1.1's views, with release 1.0's layout first where it is
out of date. The thread count must stay at 8.

5. Not run or not checked
=========================

The I3 hazard, an owed ack counted once its epoch number returns, is
covered by the rule for software and the re-enable procedure; the bench
resets the agents first and does not provoke it, and the message model
shows it only as a failing switch. The isolation run sees the cycle of a
clear only through an ack's outcome, and its model leaves ``STATUS`` and
the limit rule unchecked while it cannot know what an isolated skid holds.
The bound of interface section 4.4, a first sync at most 8 cycles after
the clearing write, is checked only as a completion before the write's
``reg_ack``. The register files' figures remain estimates, as in release
1.0.
