.. ============================================================================
.. 08_release.rst  Release 1.0 sign-off and hand-off views
.. ============================================================================

=====================================
Run record 08: release 1.0 sign-off
=====================================

Release 1.0 is commit e3da2ae, whose layout is the one of run record 07.
A clean clone of that commit, started 05:30 UTC on 24 December 2026, ran
``make signoff THREADS=8`` and then ``signoff run signoff/ivh_hub.toml
--release`` in the same folder. Both ended in SIGNOFF PASS, and
``signoff/pending`` holds no row.

1. Verdicts
===========

``make signoff`` rebuilt the block from the clean clone, ran the sign-off
command and every own check with its bad case, and ended with exit 0 after
1,758 s. Its sign-off lines ended as below.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 168 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The release run judged the same build with the release bars and ended as
below after 1,167 s, with ``release`` true in its report and no check left
out.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 175 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check had nothing to compare in the clone, which lies outside the
project's folder. The kit has no antenna rules, no view is listed for the
rebuilt check, and no macro is a hardened block, so those checks had
nothing to judge.

2. Hand-off views
=================

``make handoff`` writes the views below into ``build/ivh_hub/handoff``; the
release's ``make signoff`` built them, and the table gives the sha256 of
each. The bus plan is ``doc/bus_plan.rst`` of the release commit, whose
figures ``make bus-plan-table`` wrote from this layout and which
``make check-bus-plan`` passed in both runs.

.. table:: Hand-off views of release 1.0

   ==========================  ================================================================
   View                        sha256
   ==========================  ================================================================
   ``ivh_hub.gds``             8bc4093ee1dc060ac70ca9a9969c2bc48b3b7071994b6eb7eae8210a8b26aec2
   ``ivh_hub.lef``             1a39c0a20c726835d5398003d7c006f444b5d5f17ba775becd2fe6fbb9c525cc
   ``ivh_hub.v``               b9f38d72dc36854c528edee7629cd610bdf38a890b1f52fe2b90ea9a8dcf1a9a
   ``ivh_hub_func.sdc``        7d8e11e501b8bd2ec39bed63b61ff6e4277a5e3846a8676ebe4f06517e159909
   ``ivh_hub_shift.sdc``       25e6c0afefde2b7fc26c75206271ae83db2d50ad5b638e5848ffe4efe248dc98
   ``ivh_hub_slow.lib``        62a625d843be447ac1b6ae134a796115eda71bd3f43b2bb65df9a050d0f83549
   ``ivh_hub_typical.lib``     f8a0f8757725a1748cb05b833d705fda71c492782ea9ac382bfe8a0d47f9b5e2
   ``ivh_hub_fast.lib``        a1267bc4cc6153e45540f4b60483fc279b2afeb20dd775a1174b2ad0cf0a79db
   ``ivh_hub_slow.spef``       ae8322809d7e4dd3726fb3ebccc7261bf1c23892b3c401911d9ac28db64ec0ed
   ``ivh_hub_typical.spef``    b2751e63fd713a26f5f78874bf17f6d03f49a56d02b41a04707d3a1eadf2cbe7
   ``ivh_hub_fast.spef``       6eea5d0c78497a07b3f9d1d35f8dd13da2805264266517563cef8d8cce3f7991
   ==========================  ================================================================

The clean clone of run record 07 (commit bf3f64f, with the same design
files) gave the same sha256 for every view but the GDS. The two GDS files
hold the same 8,998,496 records and differ only in the date fields of the
library and structure headers.

3. Checks of the hand-off
=========================

The own checks of the release's ``make signoff`` read the views as below.
The testbench's latency and workload runs on the final netlist, in
zero-delay gate simulation (``make bench-netlist``), gave these figures,
which count cycles and need no delays.

.. code-block:: text

   FIGURE ingress_latency_cycles 6 (at most 10)
   FIGURE sync_latency_cycles 7 (at most 8)
   FIGURE messages_per_16_cycles 15 (at least 15)
   bench-netlist: PASS 2 runs, every figure within its bound

Each mode's constraints were read in a fresh timing session with the
hand-off netlist and one corner's Liberty and parasitics alone
(``make handoff-sdc-check``).

.. code-block:: text

   handoff-sdc: func slow: unconstrained endpoints 0, inputs without delay 0, outputs without delay 0,
     unclocked register pins 0, pins with several clocks 0, combinational loops 0, generated clocks without a source 0
   handoff-sdc: func slow: unmatched objects 0, errors 0, setup WNS 38.9 ps, hold WNS 35.2 ps
   handoff-sdc: func fast: unmatched objects 0, errors 0, setup WNS 250.6 ps, hold WNS 11.4 ps
   handoff-sdc: shift slow: unmatched objects 0, errors 0, setup WNS 3387.8 ps, hold WNS 35.2 ps
   handoff-sdc: shift fast: unmatched objects 0, errors 0, setup WNS 3671.6 ps, hold WNS 11.4 ps

The other three sessions also found no unconstrained endpoint, port
without delay, unclocked pin or loop. The abstract's 1,818 signal pins lie
on their edge, layer and place in the pin order (``make check-lef-pins``),
and 44 arcs of each corner's timing view lie within 3.3 ps of flat timing
at SS and within 4.7 ps at FF (``make handoff-compare``). Each of these
checks failed on its bad case in the same run.

4. Rebuilding
=============

From a checkout of commit e3da2ae, with the tools of ``tools/README.rst``,
``make handoff THREADS=8`` builds every view from the RTL in about six
minutes, and ``make signoff THREADS=8`` rebuilds from a clean build folder
and judges the result. The thread count must stay at 8, since the layout
repeats exactly only at a fixed count.
