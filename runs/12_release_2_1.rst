.. ============================================================================
.. 12_release_2_1.rst  Release 2.1: the agent port flush as a functional ECO
.. ============================================================================

===============================================================
Run record 12: release 2.1, the agent port flush as an ECO
===============================================================

Release 2.1 adds ``PORT_FLUSH``, which empties a disabled agent port, so
that an isolated port whose agents never return credits no longer holds
the hub until a fabric reset (Gossamer-IVH interface specification,
section 6.5; design review, I1). The change is made as a late functional
fix on a closed block: an RTL patch, a scripted ECO on release 2.0.1's
routed database that adds cells in free sites and moves none, equivalence
to the patched RTL, and a whole sign-off at the same locked limits. The
RTL, testbench and model of release 2.0.1 stay locked, and every change of
release 2.1 to them is a patch in ``eco/flush``.

1. Start
========

A clean clone of release 2.0.1's record head (e6b8b48) ran ``make final
handoff THREADS=8`` in 13 minutes (25 December 2026, 03:57 to 04:10 UTC).
All eleven hand-off views had run record 11's sha256, so ``make final``
rebuilds release 2.0.1's routed database, which the ECO starts from.

The patched RTL, synthesized with release 2.0.1's settings (``make
flush-synth``), has 37,233 cells and 13,579 registers, against 38,108 and
13,571. Synthesis of the whole block does not reproduce release 2.0.1's
netlist, so the cell count moves by more than the change; the registers
gain exactly the eight flush bits. The ECO's expected size came from the
patch's terms instead, about 270 cells (Gossamer-IVH specification,
section 19.2).

2. Edit list and ECO
====================

``eco/flush/edits.py`` writes the edit list from release 2.0.1's routed
netlist and DEF and the patched synthesis, by query of register names,
pins and nets. It finds the registers that the patched synthesis adds
(exactly ``u_regs.port_flush[0]`` to ``[7]``), checks that each register
that the flush clears resets to 0 and each that it sets resets to 1, takes
for each port the nearest free spare flop of the fabric clock to the
registers that it clears, and joins each to its own scan chain between two
fabric flops. ``make check-flush-edits`` writes the list again from the
rebuilt layout and found it the same.

.. table:: Edit list summary (``eco/flush/edits.txt``)

   ==================================  =========================================================
   Item                                Count
   ==================================  =========================================================
   new cells                           271: 161 AND2, 42 OR2, 19 AND4, 11 NOR2, 9 NAND2,
                                       8 AO22, 8 INVx3, 8 BUFx2, 2 OR4, 2 AND3, 1 AND5
   spare cells used                    24 in clusters 2_0, 2_1, 3_0 and 3_1: 8 SDFHx1 as the
                                       flush registers, 8 NOR2x1 for their pulses, 8 INVx2
   connections                         1,141
   placement anchors                   208 gates placed at the register or flop that they serve
   ==================================  =========================================================

The ECO stage (``make eco-flush``, ``eco/flush/eco_flush.tcl``) took 20 s
on 8 threads. It applies the list, places each new cell at its anchor or
at the mean place of its pins with every start cell held, buffers only the
ECO's own nets, restores each filler and decap cell that no new cell
covers and fills around the new cells, and routes the touched nets again.

.. table:: ECO runs (``runs/runs.csv``, rows eco-flush-1 to eco-flush-4)

   ===========  ==========================================================  ===========  ==========
   Run          Change                                                      Setup WNS    Hold WNS
   ===========  ==========================================================  ===========  ==========
   eco-flush-1  flop drives its clears and send gate, gates at the mean     -92.8 ps     +14.8 ps
                place of their pins
   eco-flush-2  a second inverter drives the clears                         -94.4 ps     +14.8 ps
   eco-flush-3  each gate at its register, the flop drives its inverter     +46.7 ps     +14.8 ps
                and a scan link buffer only (c819218)
   eco-flush-4  nets named apart from cells, spare flops renamed with the   +46.7 ps     +14.8 ps
                netlist's escaped brackets (8ae8a81)
   ===========  ==========================================================  ===========  ==========

The first run's worst path ran from port 1's flush flop, clocked 38 ps
late on a deep leaf of the tree, through its QN with 22 loads and 17.5 fF
(194 ps), the spare inverter and the send gate, into port 1's read index,
where the clear AND stood midway between its pins and drove 11 fF to the
D pin. Driving only the inverter and a buffer of the scan link from the
flop, and placing each gate at the register that it feeds, brought the
block's worst setup back to +46.7 ps. The scan links cross up to 104 um, because every chain takes
one flush flop, and the buffer keeps that wire off the flop's output.

In the second whole sign-off run the parasitics check found 37 nets
unannotated, every one on a pin of a renamed spare flop. The register
names of the netlist keep escaped brackets in the database, and the
renamed flops did not, so their pins did not match the extracted names.
The stage now renames them in the netlist's form.

3. Figures against release 2.0.1
================================

The whole sign-off of release 2.1 of section 5 gave the figures below,
against release 2.0.1's from run record 10, which release 2.0.1 keeps.
The flow's counts are from the ECO stage's log, and the masks from ``make
flush-masks``.

.. table:: Release 2.1 against release 2.0.1

   ======================================  ===================  ===================
   Figure                                  Release 2.0.1        Release 2.1
   ======================================  ===================  ===================
   setup slack at SS, ``func``             +46.1 ps             +45.9 ps
   hold slack at FF, both modes            +13.7 ps             +13.7 ps
   changed paths, setup at SS              n/a                  +60.2 ps
   changed paths, hold at FF               n/a                  +19.9 ps
   static IR drop, VDD                     1.95%                1.95%
   static IR drop, VSS                     1.56%                1.56%
   power (workload, TT)                    169.4 mW             169.5 mW
   cells of the routed block (flow)        54,304               54,578
   cells added                             n/a                  274, and 24 spares
                                                                taken into use
   filler and decap cells removed          n/a                  374, and 607 placed
                                                                around the new cells
   nets routed again                       n/a                  644 (sign-off's
                                                                frozen check: 650)
   start cells moved, removed, resized     n/a                  0 (the 8 spare flops
                                                                stand renamed)
   masks changed                           n/a                  21 of 30 drawn layers;
                                                                V7, M8, V8, M9 same
   cell area                               8,715.1 um2          8,739.6 um2
   wire length                             556,613 um           559,899 um
   synthesized cells                       38,090               37,215 (patched RTL)
   ======================================  ===================  ===================

The worst changed paths are these, from ``reports/changed_worst.txt`` of
the ECO stage. At SS a port enable, whose net gained the refusal's NOR2,
reaches the retire pointer:

.. code-block:: text

   262.6 ^ u_regs.port_enable[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   344.1 ^ u_regs.port_enable[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   557.0 v rebuffer2476/Y (BUFx3_ASAP7_75t_SL)
   ...
  1030.1 ^ u_retire.retire_epoch[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
  1090.4   data required time
    60.2   slack (MET)

At FF the scan link from port 6's compare below the limit, whose net lost
its functional loads to the send gate and was routed again, is the worst
hold path:

.. code-block:: text

   127.5 ^ g_port[6].u_agent_port.below_limit$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   166.4 v g_port[6].u_agent_port.below_limit$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   166.5 v g_port[5].u_agent_port.below_limit$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
   146.5   data required time
    19.9   slack (MET)

The block's worst paths are those of release 2.0.1, which the ECO does not
touch: setup +45.9 ps at SS and hold +13.7 ps at FF in sign-off's timing.

.. table:: Scan chains of the ECO layout (``tests/scan/scan_chains.py``)

   =====  =====  ==========  ======================================================
   Chain  Flops  In to out   Flush flop and the flop that it now feeds
   =====  =====  ==========  ======================================================
   0      1,697  inverted    port 2, ahead of an ingress 3 back message bit
   1      1,697  inverted    port 1, ahead of port 1's scoreboard complete bit 27
   2      1,697  inverted    port 7, ahead of port 4's credit count bit 6
   3      1,697  inverted    port 6, ahead of a skid entry bit of port 5
   4      1,697  inverted    port 4, ahead of a skid entry bit of port 6
   5      1,697  inverted    port 5, ahead of a skid entry bit of port 7
   6      1,697  inverted    port 0, ahead of a skid entry bit of port 7
   7      1,696  true        port 3, ahead of port 6's scoreboard bypass word bit 35
   =====  =====  ==========  ======================================================

Release 2.0.1's chains are one flop shorter, with chains 0 to 6 true and
chain 7 inverted. The scan shift simulation of ``make flush-checks`` passed
through all eight chains of the ECO netlist, 11,900 shifts at 10 ns.

4. Testbench, faults and mutants
================================

The testbench, the reference model and the five flush faults were written
from the interface specification's section 6.5, not from the RTL patch,
as patches in ``eco/flush``. The testbench keeps every run of release 2.0.1 and adds
the flush cases at the end of the isolation run, since sign-off takes at
most twelve runs (Gossamer-IVH specification, section 14.1). On release
2.0.1's RTL with the new testbench only the isolation run fails, with 42
errors, the first of them:

.. code-block:: text

   ERROR bench, cycle 21228: WRITE_ERROR read 00000000, expected 00000001
   ERROR bench, cycle 21883: STATUS read 00000000, expected 00000001
   ERROR bench, cycle 21883: flush, port at a limit of 0: STATUS.idle read 0
   ERROR bench, cycle 22024: WRITE_ERROR read 00000001, expected 00000000

.. table:: Faults of release 2.1's configuration

   ================================  =======================  ==================================================
   Fault                             Caught by                First failing line
   ================================  =======================  ==================================================
   ``retire_ignores_epoch_state``    ``test=window``          ``ing0_ready`` low with no message held
   ``release_before_sync_read``      ``test=window``          ``EPOCH`` read out of range
   ``epoch_table_before_station``    ``test=races``           completion before its epoch was acknowledged
   ``complete_against_stale_count``  ``test=races``           completion before its epoch was acknowledged
   ``dropped_ack_side_effects``      ``test=errors``          traffic not finished, ``EPOCH`` wrong
   ``config_gate_without_reset``     ``test=fabric_reset``    ``ingN_ready`` high while disabled
   ``retire_one_epoch_a_cycle``      ``test=latency``         sync latency 15 cycles, over 8
   ``disabled_port_counts_acks``     ``test=enables``         ``ACK_ERROR`` 00, expected f0
   ``enable_ignores_credits``        ``test=enables``         ``CTRL`` read f00f, expected d00f
   ``clear_needs_idle``              ``test=isolation``       no sync completed by the clear's acknowledge
   ``limit_ignores_busy``            ``test=isolation``       port 5 sent with a limit of 0
   ``flush_refusal``                 ``test=isolation``       port 2's messages lost
   ``flush_skid_clear``              ``test=isolation``       ``STATUS`` read 0, expected 1
   ``flush_credit_clear``            ``test=isolation``       ``CREDIT_OUT_4`` reads 0x0c, credits not flagged
   ``flush_free_count``              ``test=isolation``       traffic stalls after port 5 is enabled again
   ``flush_send_after``              ``test=isolation``       a message on disabled port 1 in W + 2
   ================================  =======================  ==================================================

The first lines are from runs of each fault's named run by hand with the
final testbench; sign-off's faults check of section 5 gives the verdicts.
The eleven faults of release 2.0.1 are planted in the locked RTL, and
``make flush-sources`` carries them into the patched copy.

On the patched RTL with this testbench alone, coverage is 626 of 626 lines
and 241 of 241 branches, and the mutants check catches 27 of 30 and 20 of
20. Its first draw left a fourth survivor, a constant of the fan-out's
refill of the free count, which a run that holds one port's credits after
the flush of two full skids and counts what the other ports receive now
catches. The three survivors are those of release 2.0.1, with their
reasons in the Gossamer-IVH specification, section 14.1. The twelve runs
take 20.0 s on the RTL in Verilator on a busy machine (``make
flush-bench``), against 15.3 s for release 2.0.1's bench in the same way;
the isolation run went from 2.0 s to 4.5 s.

The bench compiles to one coroutine of 421,000 lines of C++ (328,000 at
release 2.0.1). Sign-off's faults check built the 16 faults on every core
at once, and the out-of-memory killer ended the command twice. ``make
signoff`` and ``make ci`` now give the command ``-j THREADS``, and the
release run of section 5 was given ``-j 8``.

5. Verdicts
===========

5.1 Runs before the release commit
----------------------------------

The whole sign-off of release 2.1 ran in the working tree of commit
4f09967 with the documents of the release commit, on the ECO layout of
section 2 (``signoff run signoff/ivh_hub_flush.toml -j 8 --record``,
25 December 2026, 06:33 to 06:57 UTC), and wrote its figures to
``runs/signoff.csv``. Two earlier whole runs, without ``-j``, were ended by
the out-of-memory killer in the faults check (section 4). The DRC and LVS
of this run read the GDS of run eco-flush-3, which the ECO folder's make
had not rewritten (section 6); the runs of section 5.2 read the release
commit's own.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  rtl          6 of 6 items passed, 301 s
   PASS  bench        16 of 16 items passed, 439 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  faults       16 of 16 items passed, 625 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ivh_hub_flush: 30 passed; not applicable: antenna, rebuilt, levels, record

``make flush-checks`` on the same layout passed every own check and failed
every bad case as it must: the scan shift through eight chains of 1,696 to
1,697 flops, the four-state reset simulation of the patched synthesis and
the ECO netlist, the SLVT share, the bus plan of release 2.1 (16 buses),
the strict equivalence job (``Verdict: EQUIVALENT``), the latency and
workload runs on the ECO netlist (6 and 7 cycles, 15.000 messages in 16
cycles), the LEF pins, the hand-off SDC in both modes at SS and FF, the
views against flat timing within 10 ps at SS and FF, the port report, the
abstract byte for byte release 2.0.1's, and the rails (1.95% VDD, 1.56% VSS
on the report above).

5.2 Runs on the release commit
------------------------------

Release 2.1 is commit c40ae6c. A clean clone of it, started 06:58 UTC on
25 December 2026, ran ``make signoff THREADS=8`` and then ``signoff run
signoff/ivh_hub_flush.toml --release -j 8`` in the same folder, with a home
folder of its own. ``make signoff`` rebuilt release 1.0's layout from
e3da2ae for the frozen check of release 2.0.1, release 2.0.1's layout, and
the ECO from it; ``make check-flush-edits`` found the committed edit list,
and the ECO's DEF had the sha256 of section 2. Both levels ended in SIGNOFF
PASS, and every own check of both passed, each bad case failing as it must.
A first release run, started without ``-j 8``, was ended by the
out-of-memory killer in the faults check after 852 s (exit 137), as in
section 4, and was run again with it. ``signoff/pending`` holds no row.

.. table:: Runs on the release commit

   ======================================  ========  =============================================
   Run                                     Time      Verdict
   ======================================  ========  =============================================
   ``make signoff``                        4,627 s   both levels SIGNOFF PASS, faults 11 of 11
                                                     and 16 of 16, exit 0
   ``signoff run ... --release -j 8``      1,670 s   SIGNOFF PASS, exit 0
   ======================================  ========  =============================================

.. code-block:: text

   SIGNOFF PASS ivh_hub_1100: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS  mutants      2 of 2 items passed, 1145 s
   PASS  faults       16 of 16 items passed, 610 s
   SIGNOFF PASS ivh_hub_flush: 30 passed; not applicable: lock, antenna, rebuilt, levels

   PASS  mutants      2 of 2 items passed, 943 s
   PASS  faults       16 of 16 items passed, 562 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub_flush: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check had nothing to compare in the clone, which lies outside the
project's folder. ``eco/flush/masks.py`` on the clone's GDS of both
releases gave the same 21 changed layers, with the same XOR areas, as the
working tree's run of section 3. The own checks of release 2.1 in ``make signoff`` read:
the edit list the same, scan shift through eight chains of 1,696 to 1,697
flops, the four-state reset simulation of the patched synthesis and the
ECO netlist, the SLVT share, the bus plan of release 2.1 (16 buses), the
strict equivalence job ``EQUIVALENT`` and its bad case ``NOT-EQUIVALENT``,
the netlist bench (6 and 7 cycles, 15 messages in 16 cycles), the LEF
pins, the hand-off SDC, the views within 10 ps of flat timing at SS and FF,
the port report, the rails (1.95% VDD, 1.56% VSS) and the abstract byte
for byte release 2.0.1's.

6. Hand-off views
=================

``make signoff`` in the clean clone of section 5.2 built the eleven views of
release 2.1 below, in ``build/flush/eco/handoff``. The abstract and both
SDC files are byte for byte release 2.0.1's (run record 11), and the GDS,
netlist, Liberty and SPEF carry the ECO.

.. table:: Hand-off views of release 2.1

   ==========================  ================================================================  ===============
   View                        sha256                                                            Release 2.0.1
   ==========================  ================================================================  ===============
   ``ivh_hub.gds``             bb6bbcb269e2a585f61254ccb83640510d450196fbd744010e80fb3606d563a7  differs
   ``ivh_hub.lef``             1a39c0a20c726835d5398003d7c006f444b5d5f17ba775becd2fe6fbb9c525cc  equal
   ``ivh_hub.v``               76a239ef3e9d854e94d39c592a59ea6f516217b01cb1c61c00237d98745287a3  differs
   ``ivh_hub_func.sdc``        52ba57bf5ab16c42bb1cb36095bd1c4bb14d9467b17a4f230acd8e007d896526  equal
   ``ivh_hub_shift.sdc``       8d2c0707727e40eb7b11bed8b89d77afbb05a4184c091bb0f8f2b6be63f90b98  equal
   ``ivh_hub_slow.lib``        687576a4bd2e988804a4cf6ac3cece4efea96788f5798759f3e1c5fd406f1921  differs
   ``ivh_hub_typical.lib``     3e9402a045f42fe593b454f0e33f7c2b1f1eef09bf1c544a7ca9a8212e662145  differs
   ``ivh_hub_fast.lib``        af88b83906a0404d93a9a42e864caff5c12fa9c87ea2c1ad6cf9251f1f4d59ff  differs
   ``ivh_hub_slow.spef``       aef4be4fc060712c369dd5ba067b6622e48e85080ef9a49b68321004f7b28454  differs
   ``ivh_hub_typical.spef``    feb388e445821db78eba7fcc7873c7dcc8d5bce471fe555a8b517b8eedf1963d  differs
   ``ivh_hub_fast.spef``       1021308d9c677ee1cc2f0a3844762533b6676046e3908c706622b19b91ffd87b  differs
   ==========================  ================================================================  ===============

The views first listed here came from the working tree and were stale: the
GDS and every view but the abstract had been written from the ECO of run
eco-flush-3, before its nets were renamed, because the ECO folder's
make took its final files as very old and never rewrote what follows them.
The Liberty views are the same, and the netlist, GDS and SPEF differ in
the new nets' names. The rule now takes only the finish stamp as old,
and the views above are the release commit's own.

7. Not run or not checked
=========================

The cycles W + 2 and W + 3 at which ``CREDIT_OUT_P`` reads 0 and
``STATUS.idle`` can read 1 are judged only at the next register reads,
more than 30 cycles later, since the register port allows no read nearer;
the cycles on ``mcP_valid`` and the credit outcomes are judged to the
cycle. A flush of a port disabled at idle with credits outstanding is not
run. The model cannot follow a flush lost to a management reset on a port
with credits outstanding, and the run avoids that case. An issue to a port
cannot meet its own flush, because a flush of an enabled port is refused,
so the free count's refill is judged when the port is enabled again.
``make flush-bench`` takes about 21 minutes to compile, against 12 for
release 2.0.1's bench; sign-off's own build takes about 2.5 minutes. The
protocol models were not extended (specification, section 19.5). The
decap capacitance check was not repeated for release 2.1, because it
measures the kit's cells and not the layout. The survivors of the seed 1
and 2 draws were not looked at for release 2.1.
