.. ============================================================================
.. 11_release_2_0_1.rst  Release 2.0.1: the testbench at 0.909 ns
.. ============================================================================

=======================================================
Run record 11: release 2.0.1, the testbench at 0.909 ns
=======================================================

Release 2.0.1 signs off release 2.0's design and layout with a testbench
that catches the mutants at 0.909 ns by design. At release 2.0 the
testbench caught 23 of the 30 mutants of the release draw, under the bar of
26, and the configuration reached 27 of 30 only with five extra seeds and a
credit-rate testbench, which a release does not count (run record 10). No
RTL, constraint, floorplan or flow file changed. The testbench
(``tb/ivh_tb.sv``) and the reference model (``model/ivh_ref_model.sv``)
gained stimulus and checks, and the extra benches left the configuration.

1. Survivors of release 2.0's testbench
=======================================

The mutants check was run with the design file's testbench alone, in a copy
of the configuration without its two extra benches (``signoff run ...
--only mutants``, since the command takes ``--release`` only for a whole
run). The release draw left the survivors below. Each was replayed in all
twelve runs with the mutated testbench that the check builds
(``+signoff_mutant=N``), at ``+period_ns`` 0.909 and 1.0. None is in the
register port, and none depends on the phase of ``mgmt_clk`` against
``clk``: at 1.0 ns mutant 1 failed ``test=errors,seed=5`` and mutants 3 and
19 ``test=random,seed=10`` by the timing of their traffic, and at 0.909 ns
no run met their condition.

.. table:: Survivors of the release draw and the runs that now catch them

   ======  ==================================================  ==================================================  ==========================
   Mutant  Module and change                                   Cause at the ports                                  Now caught by
   ======  ==================================================  ==================================================  ==========================
   1       ``ivh_scoreboard`` of port 2, ``issue_open`` stuck  the closing sync of an epoch opened by an           ``test=latency`` at 0.909
           at 1 where slot 44's complete bit is loaded         invalidation marks the slot complete; a sync        and 1.0 ns
                                                               completes ahead of port 2's last ack where port 2
                                                               finishes that epoch last
   3       ``ivh_fanout``, reset condition of ``has_free[6]``  port 6's skid never reads full, so the head keeps   ``test=credits,seed=6``
           inverted, so the flag loads 1 in every cycle        issuing and overwrites it once port 6 is at its     at 0.909 and 1.0 ns
                                                               limit; no run filled port 6's skid
   19      ``ivh_fanout``, bit 1 of port 6's free count        the count never reaches 0, with the effect of       ``test=credits,seed=6``
           written as 1                                        mutant 3                                            at 0.909 and 1.0 ns
   21      ``ivh_scoreboard`` of port 2, decoded written slot  every complete set of another slot marks slot 4     ``test=latency`` at 0.909
           of slot 4 inverted                                  complete; a sync completes early where port 2       and 1.0 ns
                                                               finishes slot 4 last while a later epoch
                                                               completes on it
   100     ``ivh_agent_port`` of port 7, ``outstanding_down    one cycle without a send after each credit that     ``test=credits,seed=6``
           < credit_limit`` inverted                           comes without a send; order holds, rate is lost     at 0.909 and 1.0 ns, in
                                                                                                                   each of its rounds
   10      queue SRAM read enable stuck at 1                   extra reads only (specification, section 14.1)      survives
   15      acknowledge synchronizer without reset              none at the specified reset lengths                 survives
   24      port 7's complete bits without reset                none, every slot is written before it is read       survives
   ======  ==================================================  ==================================================  ==========================

Mutant 100 is of the control draw, the others of the whole design. The
three older survivors stay listed with their reasons, since no test or
proof settles them. The mutants of the two other draws were not looked at
before the measures of section 3.

2. Changes to the testbench and model
=====================================

Each change adds stimulus or a check at the end of a run, or replaces a
check by a stricter one. Every run keeps its name, its earlier stimulus and
its checks, and the Gossamer-IVH specification, section 14.1, lists the
additions by run (design review, T1 to T7).

- ``test=latency``: eight rounds of 64 epochs, each an invalidation closed
  by a sync, in which one agent of one port acks epoch n only after epoch
  n + 1 has been acked everywhere. Over the rounds every port is the last
  to finish an epoch in every slot, so a scoreboard that marks any slot
  complete early completes a sync ahead of its ack, which the model fails.
- ``test=credits``: each port in turn holds its credits at a limit of 1 to
  3 until its skid is full, and the held port must send exactly its limit
  and every other port receive exactly the limit plus the skid depth of 6.
  A per-cycle rule from the credit loop (specification, section 7.3)
  judges every port for the whole run: a port may show ``mcP_valid`` in
  cycle N only while its sends to N - 1 less its credits to N - 3 are under
  its limit, and must show it then when it is behind another port. Three
  rounds give each port its own turnaround T and a limit below, at and above
  T + 3, with each port's credits held for 32 cycles in turn.
- ``test=mgmt_reset``: 160 accesses at 16 phases of ``mgmt_clk`` against
  ``clk``, placed by lengthening one ``mgmt_clk`` phase (never shortening a
  period), for the request and for the acknowledge's return, each with its
  data, error bit, acknowledge in the fifth ``mgmt_clk`` cycle and the
  ``clk`` cycle in which it is performed (interface specification, section
  6.1).
- ``test=fabric_reset``: a ``CTRL`` write whose request reaches the fabric
  side at edge 16, 17 and 18 after the synchronizer takes the release of
  ``rst_n`` must take effect at edge 19, 19 and 20. This settles the holdoff
  that the interface specification gave as 15 cycles and the integration
  notes as 16: no access is performed in the 17 cycles that begin at edges
  1 to 17, and the documents now say so.
- ``test=isolation`` and the model: the cycle of each clearing write is
  checked on the head and on the messages that the cleared port takes, and
  the model counts what an isolated skid holds, so ``STATUS`` and the limit
  rule are judged throughout. Port 4 is isolated while messages still enter
  its skid.

Copies of the RTL with the holdoff one cycle shorter or longer, a third
request synchronizer stage, or a cleared port kept in the issue decision
one cycle longer each failed the new checks, and the last passed the old
isolation run. The
eleven planted faults still fail the runs that their entries name at
0.909 and 1.0 ns.

3. Mutants on three draws
=========================

The table below gives the mutants check of the design file's testbench
alone (caught of 30 in the whole design and of 20 in control logic) on the
release draw and on the draws of seeds 1 and 2, before and after. With the
extra benches of release 2.0 added, the new testbench gives the same
verdict for every mutant of all three draws.

.. table:: Mutants caught by the testbench alone

   ============  ======================  ======================  ===========================================
   Draw          Release 2.0 testbench   Release 2.0.1           Survivors of release 2.0.1
   ============  ======================  ======================  ===========================================
   release       23 of 30, 19 of 20      27 of 30, 20 of 20      10, 15, 24 (known)
   ``--seed 1``  26 of 30, 20 of 20      27 of 30, 20 of 20      10, 22, 27
   ``--seed 2``  27 of 30, 17 of 20      28 of 30, 17 of 20      6, 31; control 96, 106, 107
   ============  ======================  ======================  ===========================================

On seed 1 the survivors are a constant of the completion unit's index
select (10), the clear of port 2's fresh bits (22) and the set of port 6's
fresh bits (27). On seed 2 they are one bit each of the retire and the
completion searches (6, 31) and, in control logic, port 3's count of one
outstanding credit (96), the retire search's found flag (106) and one read
of the epoch table (107). The new testbench catches seed 1's mutant 23 and
seed 2's mutant 20 (the retire unit's port enable and port 2's complete
merge), which release 2.0's testbench missed. Each draw passes its bars.

The twelve runs took 13.6 s together on the RTL at 0.909 ns, one after
the other from the binary of ``make bench`` on an idle machine, against
9.4 s for release 2.0's testbench in the same way. The latency run grew
from 1,927 to 11,509 cycles, and its figures stay 6 and 7 cycles. On the
release candidate, ``signoff run ... --only coverage,gatesim,faults`` gave
the lines below; gate simulation ran every run on the synthesized and the
final netlist of the unchanged layout.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 109 s
           100 % (at least 90), 609 of 609 covered
           100 % (at least 90), 236 of 236 covered
   PASS  gatesim      24 of 24 items passed, 184 s
   PASS  faults       11 of 11 items passed, 300 s

4. Verdicts
===========

Release 2.0.1 is commit f7705e4. A clean clone of it, started 02:26 UTC on
25 December 2026, ran ``make signoff THREADS=8`` and then ``signoff run
signoff/ivh_hub_1100.toml --release`` in the same folder, with a home
folder of its own. ``make signoff`` rebuilt release 1.0's layout from
e3da2ae for the frozen check and the 1100 layout from the release commit,
and every own check passed, each bad case failing as it must. Both runs
ended in SIGNOFF PASS. ``signoff/pending`` holds no row.

.. table:: Runs on the release commit

   ======================================  ========  =============================================
   Run                                     Time      Verdict
   ======================================  ========  =============================================
   ``make signoff``                        1,891 s   SIGNOFF PASS, faults 11 of 11, exit 0
   ``signoff run ... --release``           900 s     SIGNOFF PASS, exit 0
   ======================================  ========  =============================================

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 229 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 709 s
   PASS  faults       11 of 11 items passed, 174 s
   SIGNOFF PASS ivh_hub_1100: 30 passed; not applicable: lock, antenna, rebuilt, levels

   PASS  gatesim      24 of 24 items passed, 478 s
   PASS  mutants      2 of 2 items passed, 559 s
           90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  faults       11 of 11 items passed, 170 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub_1100: 30 passed; not applicable: lock, antenna, rebuilt, levels

The figures of both runs are those of run record 10: setup +46.1 ps at SS,
hold +13.7 ps at FF, 169.4 mW, 38,090 synthesized cells. The lock check had
nothing to compare in the clone, which lies outside the project's folder.

5. Hand-off views
=================

``make handoff`` in the clean clone of section 4 built the eleven views
below, and each has the sha256 that run record 10 gives for release 2.0.

.. table:: Hand-off views of release 2.0.1

   ==========================  ================================================================  ========================
   View                        sha256                                                            Against run record 10
   ==========================  ================================================================  ========================
   ``ivh_hub.gds``             ab4793cef5f22d1e35614dacb52c0cf49b2735e86a34a03e04b5045367012061  equal
   ``ivh_hub.lef``             1a39c0a20c726835d5398003d7c006f444b5d5f17ba775becd2fe6fbb9c525cc  equal
   ``ivh_hub.v``               75e6aa563bcd0740049784bf801d513ff8fe08fcb42ff166c04dfaea78fb2f2c  equal
   ``ivh_hub_func.sdc``        52ba57bf5ab16c42bb1cb36095bd1c4bb14d9467b17a4f230acd8e007d896526  equal
   ``ivh_hub_shift.sdc``       8d2c0707727e40eb7b11bed8b89d77afbb05a4184c091bb0f8f2b6be63f90b98  equal
   ``ivh_hub_slow.lib``        22ed8e4958218c99839266536a59e09dc4011a7589137fb7f80c409f34d1284e  equal
   ``ivh_hub_typical.lib``     68131edcca5b686bce8a03fb5c0ef5f03a719c33020dfbbcc69c56a946854d04  equal
   ``ivh_hub_fast.lib``        f44a0762d0fc6e54f4d05a96c716fc508c6924316514ca633fad2d0acfdd4c50  equal
   ``ivh_hub_slow.spef``       389d2c68231603bfb270aab98cbfa73632875173db762f213947a0a596365e8b  equal
   ``ivh_hub_typical.spef``    3d6e3cdada88df1adbd3eea7f543498c2400a5d85531d99e62da56b2d0043e7e  equal
   ``ivh_hub_fast.spef``       ea74a4c89b6fa6d461154e8752e1ef100ed7e73c85487808190c1e60743d76fd  equal
   ==========================  ================================================================  ========================

6. Not run or not checked
=========================

The survivors of the draws of seeds 1 and 2 were not diagnosed. The
per-cycle credit rule judges a missing send only while the port is behind
another port, and no run holds every port at exactly T + 3 at full rate at
once, as the retired credit-rate testbench did. The simulator runs
``clk`` at 0.910 ns for a period of 0.909 ns, and the reset runs' task that
keeps reset edges away from clock edges drifts with it (design review, T7).
A fabric or management reset at every phase of the register handshake was
not swept.
