.. ============================================================================
.. design_review.rst  Gossamer-IVH design review findings and fixes
.. ============================================================================

==========================
Gossamer-IVH design review
==========================

The table below keeps the faults shown in the plan by concrete cases before
design work began (R1 to R13), two later cases (S1 and S2), the findings of
the closure of the frozen design (C1 to C7) and the faults of the agent
port isolation of release 1.1, found by reading its rules against the RTL
(I1 to I11). A second table keeps the faults of the 1100 speed grade (G1 to
G6), a third the gaps in the testbench that release 2.0.1 closed (T1 to
T7), a fourth the faults of the agent port flush of release 2.1 (P1 to P6),
a fifth the faults of the low-power build of release 3.0 (L1 to L3), a
sixth those of the compact build of release 4.0 (C1 to C5) and a seventh
those of the deep-ingress build of release 5.0 (D1 to D4). Each has its
failing case, its severity, the fix now in the Gossamer-IVH specification
or the Gossamer-IVH interface specification, or the reason for none, and
the test or run that covers it. A serious case fixed in the RTL names the
planted fault that undoes its fix, a patch in ``tests/faults`` that
sign-off's faults check plants and the named run must catch. The I cases were
first covered in the sign-off configuration of release 1.1. At this
revision the isolation change is in the RTL, and the 1100 grade's
configuration runs ``+test=isolation`` and plants every fault into the RTL
itself.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After 64 epochs of one invalidation and a sync have retired, the retire
       pointer reaches word 0 again, which still reads closed and complete.
       Epoch 64 retires before it issues and completes with epoch 0's source.
     - serious
     - Each slot has a state (free, open, closed), set by issues and returned
       to free at retirement, and only a closed slot that is complete at every
       port retires.
     - ``+test=window`` (fault ``retire_ignores_epoch_state.patch``),
       scoreboard pipeline model with a two-epoch window and wrap
   * - R2
     - The 15th invalidation marks its epoch closed one station before the
       scoreboards clear its complete bits, so an epoch whose first 14 are
       acknowledged retires before the 15th is.
     - serious
     - One issue station feeds the epoch table and every scoreboard, and all
       apply the issue at the same edge.
     - scoreboard pipeline model, ``+test=races`` (fault
       ``epoch_table_before_station.patch``)
   * - R3
     - An agent's last ack to an epoch reads an issued count of 14 in the
       cycle in which the 15th issues. Every nibble then equals 14, the
       complete bit is set and a later sync completes too early.
     - serious
     - The compare takes the issued count of the update cycle, and an issue
       to the same epoch at that edge wins over the set.
     - scoreboard pipeline model, ``+test=races`` (fault
       ``complete_against_stale_count.patch``)
   * - R4
     - With the window full, a waiting sync is granted in the cycle after the
       epoch in its slot retires and overwrites that epoch's sync entry
       before it is read. One sync never completes and the other completes
       early.
     - serious
     - A slot is released only in the cycle in which the completion unit
       reads its sync entry.
     - ``+test=window``, message model (fault
       ``release_before_sync_read.patch``). In this RTL a sync-table write
       comes at least three edges after a release, so the fault shows only
       in ``EPOCH`` and ``STATUS.idle`` while retired syncs drain, which the
       window run reads against the model.
   * - R5
     - A wrong ack to a reopened word clears the fresh bit without a write,
       so every correct ack then adds to the old word, is dropped, and the
       hub stops. A bypass register loaded by a dropped ack corrupts the next
       ack.
     - serious
     - A dropped ack writes no word, clears no fresh bit, loads no bypass
       register and is never the earlier ack of a pair.
     - ``+test=errors`` (fault ``dropped_ack_side_effects.patch``),
       scoreboard pipeline model with wrong acks
   * - R6
     - A configuration bank gated by its write strobe gets no clock edge
       during reset, so a fabric reset leaves enables and limits unchanged,
       and after power-up ``ingN_ready`` is unknown.
     - serious
     - A gated bank with a reset value has the synchronous reset in its gate
       enable, and valid bits and control state run on the free clock.
     - ``+test=fabric_reset`` (fault ``config_gate_without_reset.patch``),
       four-state reset check on the netlist
   * - R7
     - With ``SKID_DEPTH`` 4 and the skids at the east edge, the east 30% of
       the core holds about 6,800 flops, 81% to 125% of its area free of
       macros before scan, clock tree and repair cells.
     - serious
     - The skids and credit counters move to the centre beside the fan-out
       logic, and each zone is held under 60% of its free area.
     - placement run's per-zone density report
   * - R8
     - Sizing by cell count alone picks a skid shorter than the free-entry
       loop, so a port with credits takes 2 messages in 3 cycles and the hub
       misses 15 per 16.
     - minor
     - The loop length is a hard lower bound on ``SKID_DEPTH``, and cell
       count chooses only between that bound and 6.
     - ``+test=workload`` at the chosen depth
   * - R9
     - After 15 invalidations a sync is alone in the next epoch, which
       retired a cycle after its predecessor, so ``cpl_valid`` came at cycle
       7 and two added stations would reach 9.
     - minor
     - The ack path keeps one spare station at most. Since the fix of R11
       the case completes at cycle 6, and the allowance stays.
     - ``+test=latency``, this case and a sync that shares its epoch
   * - R10
     - After an invalidation with no sync behind it the open epoch stays
       outstanding, so every enable write is refused, and a port whose agents
       stop acknowledging can never be disabled.
     - minor
     - None in the rule, because a port that joined in mid-epoch would never
       complete that epoch. Software reaches the idle state with a final
       sync, and a fabric reset recovers a silent port. Release 1.1 lets
       software isolate such a port instead (I1 to I4).
     - ``+test=enables``
   * - R11
     - Agents acknowledge epochs E2 to E10 first and E1 last. With one
       retirement a cycle the sync that closes E10 completes 15 cycles after
       the last ack, against a bound of 8.
     - serious
     - The retire pointer passes every closed and complete epoch up to the
       first that is not in one cycle, and retired syncs leave oldest first,
       one a cycle.
     - ``+test=latency`` with the oldest ack held back (fault
       ``retire_one_epoch_a_cycle.patch``), message model with acks out of
       epoch order
   * - R12
     - The 36 SRAM clock pins of about 25 fF miss the 60 ps clock-pin slew at
       typical when a BUFx4 drives one pin or a BUFx8 both pins of a macro,
       and the tree builder groups them with flops.
     - minor
     - Each macro gets its own BUFx16f leaf buffer on the register tree,
       which drives both of its clock pins.
     - sign-off's clocks check
   * - R13
     - Built as a plain chain, the scoreboard update takes about 1,011 ps at
       SS before 30 ps of uncertainty and about 45 ps of OCV.
     - minor
     - The new nibble is compared with the issued count less the ack's count
       in parallel with the add, the other 15 straight from the read word,
       and the loop may use LVT and SLVT within the 25% cap.
     - placed and signed-off setup timing
   * - S1
     - A port's enable or credit limit changes while credits are still out,
       so the messages sent before the change and those sent after it
       together overrun the agents' buffer.
     - serious
     - Every credit must have returned before a port's enable or limit
       changes, credits are still accepted while the port is disabled, and
       each port's outstanding credits are in status (Gossamer-IVH
       interface specification, sections 5 and 6). In release 1.1 a clear
       no longer waits for the credits, and a set still does (I5).
     - ``+test=credits``, ``+test=enables`` (fault
       ``enable_ignores_credits.patch``)
   * - S2
     - After a fabric reset alone the agents still return acks and credits
       for messages sent before it, and the hub counts them as new.
     - serious
     - Agents' interfaces must be reset or drained before a port is enabled,
       and acks and credits on a port not enabled since the reset are
       dropped and flagged (Gossamer-IVH interface specification, section
       7.1).
     - ``+test=fabric_reset``, ``+test=enables`` (fault
       ``disabled_port_counts_acks.patch``)
   * - C1
     - The six-entry skid's read multiplexer reads x at the two index codes
       that its pointers never reach, so the equivalence proof had to take
       an x of the RTL as any value, which passes a netlist that differs
       from the RTL wherever the RTL has an x.
     - serious
     - Every code selects a defined value (zero at codes 6 and 7), and the
       equivalence job is strict about x again.
     - testbench assertion that no skid pointer reaches 6 or 7, strict
       equivalence job and ``check-equiv-bad`` (one gate changed)
   * - C2
     - Three mutants survived the testbench: the queue SRAM's read enable
       stuck on, the reset of the acknowledge synchronizer, and the reset of
       one scoreboard's complete bits.
     - minor
     - None in the design. Each gets a better test or a proof that no port
       or register can show it (Gossamer-IVH specification, section 14.1).
     - sign-off's mutants check
   * - C3
     - The specification counted the flops at skid depth 4, the chains at
       1,315 flops, placed port registers in an east edge band that the
       layout did not have, and named a clock slew script that did not
       exist.
     - minor
     - Every figure and rule was read against the design and now names the
       run that gave it.
     - the Gossamer-IVH specification, sections 9, 10, 12 and 13
   * - C4
     - The multicast output registers sat up to 196 um from their pins,
       and one band along the whole east edge overflowed global routing
       over the southern scoreboard macros.
     - minor
     - One bound for each port slice, stacked between the scoreboard rows
       and sized from its registers' area (Gossamer-IVH specification,
       section 10.5).
     - global route of run record 07, port report
   * - C5
     - Six clusters of nine spare cells, one flop each, left registers up
       to 85 um from the nearest cluster, and 10% of them beyond 49 um (run
       record 06).
     - minor
     - One cluster of 13 cells with two flops in every tile of 31.5 x
       24.8 um that holds 40 registers or more, placed at the median of its
       registers (Gossamer-IVH specification, section 10.6).
     - spare report of the clock tree stage, run record 07
   * - C6
     - The fill held no decoupling capacitance at about 150 mW.
     - minor
     - Decap cells fill the rows ahead of detailed routing (Gossamer-IVH
       specification, section 11).
     - sign-off DRC and LVS of run record 07
   * - C7
     - Hold slack at FF was +7.3 ps, and flat timing of a die reads hold
       inside a block 4 to 6 ps worse.
     - minor
     - Hold repair aims at 15 ps, and the specification, section 12, gives
       the margin that die integration can rely on.
     - sign-off slack of run record 07
   * - I1
     - An isolated port that still holds messages keeps ``STATUS.idle`` at 0,
       so every later write that sets an agent port enable is refused until
       its skid drains. A port whose agents never return credits, or whose
       limit is 0, never drains, and then only a fabric reset lets any port be
       enabled again.
     - minor
     - None in the logic. It is a stated restriction of release 1.1
       (Gossamer-IVH interface specification, section 6.4).
     - ``+test=isolation``, an enable refused while the isolated skid holds
       messages
   * - I2
     - A credit limit written while an isolated port still sends from its skid
       meets a compare registered a cycle earlier, so the port sends past its
       new limit (the S1 failure). At a limit of 0 a new limit releases the
       six messages that the full skid held.
     - serious
     - A credit limit write is refused also while its port is busy, its skid
       holding a message or its output register valid (Gossamer-IVH interface
       specification, section 6.3, and specification, section 7.3).
     - ``+test=isolation``, a limit write to the isolated port while it is
       busy and once it is empty (fault
       ``limit_ignores_busy.patch``)
   * - I3
     - An isolated port's agents can owe acks for up to 64 epochs. Once the
       port is enabled again, an owed ack that arrives after its epoch number
       is reused is counted, and that epoch completes before the agent has
       performed its invalidations.
     - serious
     - The port's agents must be reset or drained after ``STATUS.idle`` reads
       1 and before the write that enables the port, as after a fabric reset
       (Gossamer-IVH interface specification, section 6.4). The fix is a rule
       for software, so no planted fault undoes it.
     - ``+test=isolation``, the agent models reset and the port enabled again
       once its credits have returned and the hub is idle, with traffic that
       reuses the scoreboard words that it held
   * - I4
     - No register names a port whose agents stop acknowledging. ``EPOCH``
       shows only the oldest epoch held, and ``CREDIT_OUT_P`` held at its
       limit names only a port that stops returning credits. Isolating a
       working port takes its 16 agents out of every later sync and leaves the
       held epochs held.
     - minor
     - The interface specification lists what software can see, in which
       ``EPOCH`` shows that a port holds the hub and ``CREDIT_OUT_P`` or a
       report outside the hub names it, and states the cost of a wrong
       choice (section 6.4).
     - ``+test=isolation``, ``STATUS``, ``EPOCH`` and ``CREDIT_OUT_P`` read
       against the model while the port holds the hub and after it is isolated
   * - I5
     - The enables run expects a clear of a port with credits out to be
       refused, which release 1.1 accepts, so the run fails on the patched
       RTL. Dropping that case would leave the planted fault of S1 uncaught in
       the configuration of release 1.1.
     - minor
     - In the release 1.1 configuration the enables run expects that clear to
       be accepted, a set with credits out to be refused and a set after the
       credits return to be accepted. The bench of release 1.0 stays as it is.
     - ``+test=enables`` of the release 1.1 configuration (faults
       ``clear_needs_idle.patch`` and, for S1 planted again,
       ``enable_ignores_credits.patch``)
   * - I6
     - A port cleared in traffic still sends what its skid holds, up to six
       messages after the write, and takes the message issued in the write's
       own cycle. A model that takes a disabled port as silent, as that of
       release 1.0 does, reports each as a multicast on a disabled port, and
       one that drops them loses messages that the agents did receive.
     - minor
     - The port receives every message issued up to and including the cycle of
       the write, in order and as credits allow, and no later one
       (Gossamer-IVH interface specification, section 5).
     - ``+test=isolation``, the clear in the cycle of an issue to the port
   * - I7
     - An ack that reached the ack register before the clear was judged
       against the enabled port and is counted a cycle after it, while one
       that arrives in the write's cycle is dropped. Without a stated cycle a
       checker cannot tell a right drop from a wrong one.
     - minor
     - An ack that arrives in the cycle of the write or later is dropped and
       flagged, and an earlier one follows the drop rules. A count on the
       isolated port changes nothing, because the port counts as complete.
       Credits are counted as on an enabled port (Gossamer-IVH interface
       specification, section 6.4).
     - ``+test=isolation``, the clear in the cycle of an ack and of a credit,
       and acks and credits from the isolated port afterwards (fault of S2,
       ``disabled_port_counts_acks``, also caught by ``+test=errors``)
   * - I8
     - The retire pointer reads the enables directly, so an epoch that waited
       only on the port retires in the cycle after the write, while one
       completed by its own last ack retires in the write's cycle. The first
       sync then completes before the write's ``reg_ack``, which a checker
       that waits for the acknowledge reports as too early.
     - minor
     - The port counts as complete from the cycle after the write, each epoch
       retires once and in order, and the first sync completes at most 8
       cycles after the write without contention (Gossamer-IVH interface
       specification, section 4.4).
     - ``+test=isolation``, the clear in the cycle of the retirement of the
       epoch that the port holds back (fault
       ``clear_needs_idle.patch``)
   * - I9
     - Software that isolates a stopped port and enables another in one write
       gets neither, since the set breaks its rule while the hub is busy and
       the write is refused whole. The stopped port keeps holding every sync.
     - minor
     - Such a write is refused whole with ``WRITE_ERROR`` set, and isolation
       is a write of its own that sets no enable (Gossamer-IVH interface
       specification, sections 6.3 and 6.4).
     - ``+test=isolation``, a clear and a set in one write while the hub is
       busy
   * - I10
     - With every agent port cleared in traffic, messages are still ordered
       and retired but reach no agent, and every sync completes as soon as its
       epoch closes. The reference model of release 1.0 reports a message
       ordered with no agent port enabled.
     - minor
     - The outcome is stated, and software takes no such completion as
       covering any agent (Gossamer-IVH interface specification, sections 4.4
       and 9).
     - ``+test=isolation``, every port cleared in traffic
   * - I11
     - A fabric reset while a port is isolated drops its held messages and
       credits, while its agents still hold messages and owe acks and credits
       from before. Enabled again at once, the port counts them as new, as in
       S2.
     - minor
     - It is a fabric reset as any other: every port is disabled, and the
       agents of every port, the isolated one included, are reset or drained
       before their port is enabled (Gossamer-IVH interface specification,
       section 7.1).
     - ``+test=isolation``, a fabric reset while a port is isolated

Review of the 1100 speed grade (release 2.0)
============================================

The plan of the 1.1 GHz grade and its limits were read against the
released design's specification, interface specification, integration
notes, bus plan, run records and RTL, and against the testbench to be
locked (G1 to G5). The port budget shares, the crossings at 0.909 ns, the
locked testbench and model at 0.909 ns, the west input registers within
about 20 um of their pins, scan shift and the management clock were found
sound. G6 was found in the placed timing of trial 2 of run record 10. The
cures and figures are those of the Gossamer-IVH specification, section 17.

.. list-table:: Findings of the 1100 grade
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The slow timing view of release 1.0 gives ``clk`` a minimum period of
       937.7 ps, so an internal path misses 0.909 ns before any port does,
       yet the plan's cure list held only classes with +97.7 ps or more. The
       two loops that the records name as tightest were missing: the agent
       port's credit loop (+54.5 ps after release 1.1's change, -57.4 ps
       before repair in an early placement) and the retire search (+3.6 ps
       in the first placement). Re-timed at 0.909 ns they read -22.0 ps and
       -28.7 ps (trial 1). A station on either changes a cycle count, the
       credit loop from T + 3 to T + 4, which software programs, or the sync
       latency, which has one cycle left.
     - serious
     - Both loops are classes of the grade, each with a cure inside its
       cycle. Release 1.0's layout was re-timed at 0.909 ns and every path
       under +91 ps listed by class before any change (specification,
       section 17.5).
     - path list of trial 1 (run record 10), ``+test=credits`` and
       ``+test=latency`` of the locked testbench
   * - G2
     - Block and die grid together keep 3% a rail. At 1.0 GHz the block
       read 2.59% on VDD and 2.36% on VSS, which left the die 0.41% and
       0.64%. With about 10% more current at 1.1 GHz the block reads near
       2.85% and 2.60% and still passes a block limit of 3%, while the die
       grid needs 0.45% and 0.70% and the sum reaches about 3.3%.
     - serious
     - The block is held to 2.55% on VDD, a locked limit, and 2.30% on VSS,
       the specification's bar, with 2.2 mW for each SRAM (specification,
       section 17.2). The Gossamer-IVH integration notes, section 12, give
       the die grid's share for each grade.
     - sign-off's IR check at 2.2 mW for each SRAM, and ``make
       check-ir-rails``, which reads its VSS figure against 2.30%
   * - G3
     - The plan asked for 10 ps of block hold slack, since flat timing of a
       die reads hold inside the block up to 6 ps worse, but the limits held
       only a slack of 0 ps or more after 8 ps of uncertainty. A layout at
       +2 ps would pass sign-off and read -4 ps in the die.
     - serious
     - A locked goal, ``hold_slack_ns`` at least 0.010 at every corner.
     - sign-off's goals check
   * - G4
     - With the isolation change written into the RTL, release 1.1's build
       patches a register unit that already holds it and the patch is
       rejected. Release 1.0's testbench expects a clear with credits out to
       be refused (I5), which the new RTL accepts, and release 1.1's edit
       list maps onto release 1.0's netlist, which the head no longer builds.
     - serious
     - The levels of releases 1.0 and 1.1 are retired at the head, and each
       release is rebuilt from a clean clone of its release commit, 1.0 from
       e3da2ae with ``make signoff`` and 1.1 from 821e7d5 with ``make
       signoff-isolation``. The head's ``make signoff`` signs off the 1100
       grade.
     - the release 2.0 run from a clean clone, and the rebuilds of releases
       1.0 and 1.1 in run records 08 and 09
   * - G5
     - The second of two syncs in a row reads 7 cycles in the latency run.
       Moving the complete-bit reduction out of the ack update cycle makes
       it 8, and a station on the way west as well makes it 9, over the
       bound of 8, which fails both the locked testbench and the goal on
       ``bench_max_sync_latency_cycles``.
     - serious
     - The path from the last ack to completion has one free cycle in all,
       for the reduction, the retire search's inputs or a west-bound station,
       whichever takes it. The grade takes none, and the sync latency stays
       7 cycles (specification, section 17.7).
     - ``+test=latency`` of the locked testbench on the RTL and the final
       netlist
   * - G6
     - The complete bits that the retire search reads passed a 6-to-64
       decoder of the written slot, and one flop, ``set_valid_q``, drove all
       64 merges. In the placement of trial 2 the path from
       ``g_port[7].u_scoreboard.set_valid_q`` to ``u_retire.retire_epoch[2]``
       read -30.2 ps, of which 260 ps were buffers for that fanout before the
       first gate. A station here would spend the free cycle of G5.
     - minor
     - The scoreboard keeps the written slot also decoded, in a 64-bit
       register (``written_decoded_q``) loaded from ``update_slot``, and the
       registered complete set in eight copies, one for each group of eight
       slots, so the bits pass no decoder and no copy drives more than eight
       merges. The cycle counts stay as they were.
     - placed timing of trial 3 (run record 10), ``+test=window``,
       ``+test=races`` and ``+test=latency``

Testbench of release 2.0.1
==========================

At 0.909 ns the testbench of release 2.0 caught 23 of the 30 mutants of
the release draw. The survivors were read one by one against the RTL and
the runs (run record 11), and each gap below was closed by stimulus and a
check aimed at its condition on every port, slot or phase where the fault
can sit. The RTL is unchanged, and no design fault was found.

.. list-table:: Findings of release 2.0.1
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - A scoreboard that marks one slot complete too early passes every
       run. Mutant 1 loads port 2's complete bit of slot 44 when the sync
       that closes an epoch opened by an invalidation is issued, and mutant
       21 sets port 2's slot 4 whenever another slot of the port completes.
       Either completes a sync before port 2's last ack, but only where
       port 2 is the last port to finish that epoch, and for mutant 21 while
       a later epoch completes on port 2. No run arranged that, and the
       random run that met it at 1.0 ns missed it at 0.909 ns.
     - serious
     - The latency run holds the last ack of one agent in every epoch of
       eight rounds of 64 epochs, so that every port is the last to finish
       in every slot once while the next epoch completes. The model fails
       a completion ahead of the held ack.
     - ``+test=latency``, mutants 1 and 21 of the release draw at 0.909
       and 1.0 ns
   * - T2
     - The fanout that does not see port 6's skid full keeps issuing and
       overwrites the skid (mutants 3 and 19). The credits run filled the
       skids of ports 2, 3 and 5 only.
     - serious
     - Each port in turn holds its credits at a limit of 1 to 3 until its
       skid is full. The held port must send exactly its limit and every
       other port must receive exactly the limit plus the skid depth, and
       every message then arrives in order.
     - ``+test=credits``, mutants 3 and 19 of the release draw at 0.909
       and 1.0 ns
   * - T3
     - A port that stalls one cycle after each credit that comes without a
       send (mutant 100, port 7) keeps every message in order and only
       loses rate. No run of the testbench judged the rate, and a separate
       testbench caught it only below T + 3.
     - serious
     - The credits run judges every port to the cycle from the credit
       loop of section 7.3 of the Gossamer-IVH specification. Three rounds
       give each port its own turnaround and a limit below, at and above
       T + 3, and hold each port's credits for 32 cycles in turn, so that a
       burst of credits meets a port at its limit with messages waiting.
     - ``+test=credits``, mutant 100 of the release draw in every round at
       0.909 and 1.0 ns
   * - T4
     - The interface specification allowed the register port no access in
       the first 15 ``clk`` cycles after a fabric reset, and the integration
       notes 16. From the RTL neither is exact: counting the edge at which
       the synchronizer takes the release as edge 1, no access is performed
       in the 17 cycles that begin at edges 1 to 17.
     - minor
     - The specification, the interface specification and the integration
       notes state the count from the synchronizer's edge. The fabric reset
       run places a ``CTRL`` write's request at edges 16, 17 and 18 and
       checks the cycle in which it takes effect. A holdoff one cycle
       shorter or longer fails it.
     - ``+test=fabric_reset``
   * - T5
     - The interface specification gave an access as about 3 ``clk`` and 6
       ``mgmt_clk`` cycles, so no run could check its timing, and the phase
       of ``mgmt_clk`` against ``clk`` at each access was whatever the
       seed and the period gave. At 1.0 ns a run met one phase only.
     - minor
     - The interface specification, section 6.1, gives the exact figures.
       The management reset run places 160 accesses at 16 phases of
       ``mgmt_clk`` against ``clk`` for both the request and the
       acknowledge, and checks data, error bits, the acknowledge's cycle and
       the cycle in which each access is performed.
     - ``+test=mgmt_reset``
   * - T6
     - The isolation run saw the cycle of a clearing write only through an
       ack's outcome, and the model left ``STATUS`` and the limit rule
       unchecked while an isolated skid's contents were unknown. A cleared
       port that stays in the issue decision one cycle longer passed it.
     - minor
     - The run checks the cycle of each clear on the head and on the
       messages the cleared port takes, and the model counts what an
       isolated skid holds, so ``STATUS`` and the limit rule are judged
       throughout. Port 4 is isolated while messages still enter its skid.
     - ``+test=isolation``
   * - T7
     - The simulator rounds each half period of ``+period_ns=0.909`` to
       1 ps, so ``clk`` runs at 0.910 ns. The testbench's task that keeps
       reset edges away from clock edges computes the phase from the
       nominal period and drifts by 1 ps a cycle, so late in a run a reset
       edge can fall on a clock edge.
     - minor
     - Not fixed, because a fix moves the existing reset stimulus of the
       reset runs. The new checks measure the period from the clock edges.
     - listed in the README's known weaknesses

Flush of release 2.1
====================

A review of the flush by reading found P1 to P4 before the RTL patch was
written, and the fix of each was decided with the change. P5 and P6 were
found while the patch and the ECO were made. A planted fault that undoes a
rule of the patch is a patch in ``eco/flush/faults``, planted in the patched
copy of the RTL.

.. list-table:: Findings of release 2.1
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Agents reset or drained before the flush can still be sent to. Each
       credit that a draining port returns lets its skid send one more held
       message, and after an agent reset the credits already in the hub's
       credit register release sends. The agents then hold a message and
       owe its credit when the flush zeroes the count, and the owed credit
       is later counted against a new send.
     - serious
     - The procedure of the Gossamer-IVH interface specification, section
       6.5, flushes the port at once after isolating it, and resets or
       drains the agents only after the flush. The skid sends nothing from
       the cycle after the write, so a drain ends, and every later credit
       is dropped and flagged.
     - ``+test=isolation`` (port 4 flushed at its limit, then 12 credits and
       the acks returned), fault ``flush_send_after``
   * - P2
     - The registers that the flush clears sit beside the fan-out and the
       register unit, and the multicast output register empties by itself.
       A flush carried to the east slices would add stations that the
       function does not need.
     - minor
     - The flush pulse is registered once, one flop a port, and each flop
       is a spare flop beside the registers that it clears, found from the
       placed database by the edit list's script. No station is added at
       the east slices (Gossamer-IVH specification, section 19.1).
     - edit list, check-flush-edits, changed paths at SS and FF
   * - P3
     - Each flop shifts from SI to QN, so one flop more on a chain flips the
       chain's output polarity, and a tester pattern of release 2.0.1 fails
       on release 2.1.
     - minor
     - Each flush flop joins its own chain, so the chains stay balanced, and
       the Gossamer-IVH integration notes, section 13.2, restate every
       chain's length and polarity from the ECO layout's scan trace.
     - check-scan on the ECO netlist
   * - P4
     - 0x0060 was unmapped, and release 2.0.1's error run writes all ones
       there while every port is enabled. With the flush that write is
       refused and sets ``WRITE_ERROR``.
     - minor
     - The interface specification states the newly mapped address
       (sections 6.2 and 9), and the reference model gives every write to
       it its new outcome.
     - ``+test=errors``, in the model
   * - P5
     - A message that the skid sends in the cycle of the write leaves on
       ``mcP_valid`` in the next cycle, after its count has been taken and
       just before the count is cleared. Its credit then returns to a count
       of 0 and sets ``CREDIT_ERROR``, also when software has done every
       step of the procedure right.
     - minor
     - Stated as the outcome in the interface specification, section 6.5:
       the message counts as sent and its credit is flagged. The procedure
       clears ``CREDIT_ERROR`` before the port is enabled again.
     - ``+test=isolation`` (a credit at W - 2 gives one message, in W + 1;
       one from W + 1 on sets ``CREDIT_ERROR``)
   * - P6
     - The compare below the limit loads the compare of a count of 0 when a
       flush is applied, which is a limit above 0. A flush registered in the
       cycle in which a fabric reset asserts would load that value in
       place of the reset's 0, if the load were made beside the reset term.
     - minor
     - The RTL gives the reset priority over the flush, and the ECO's AO22
       takes the limit's compare together with the synchronized reset. The
       equivalence proofs compare every register's next state under both.
     - equiv and the strict equivalence job on the ECO netlist, four-state
       reset simulation

Review of the low-power build (release 3.0)
===========================================

The plan of the low-power build was worked through by concrete cases and
its budgets recomputed, and the plan was fixed as below (L1 to L3). The
power figures, recomputed from the register file's Liberty, agree with the
Gossamer-IVH specification, section 20.2. L1 is fixed in the wrappers, but
a wrapper without its clock buffer behaves the same at every port, so no
planted fault can cover it, and the layout's clock checks do.

.. list-table:: Findings of release 3.0
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Each of the 36 gates drives one 25 fF macro clock pin. The tree
       builder leaves a clock net with one sink alone and repair skips
       clock nets, so nothing follows the gate. An ICGx1 gives 220 to
       246 ps of slew at TT and 357 to 399 ps at SS, against sign-off's
       60 ps clock-pin limit at typical and the macro's 227 ps maximum
       transition. It also delays the pin by 184 to 200 ps at SS against
       85 ps at FF, which comes off every enable's setup and spreads the
       macro's clock between corners, and the ack loop's read and write
       clocks on two weak branches take about 20 ps of OCV.
     - serious
     - Each gated stage in the wrapper is an ICGx1 followed by a
       BUFx12f_ASAP7_75t_R that drives the pin, expected at about 30 ps at
       TT and 55 ps at SS with about 50 ps of insertion delay, which leaves
       about 5 ps of OCV on the loop. Gate and buffer are kept from repair,
       placed in front of the macro's pin edge and tapped so that the pin
       arrives near the registers' mean less 10 ps (specification,
       sections 20.3 and 20.4).
     - sign-off's clocks and electrical checks; ``make
       check-macro-clocks``, which fails on a pin over 60 ps at TT or
       227 ps at any corner (layout lp-2: 22.6 ps TT, 32.7 ps SS); the
       slew and latency of the 36 macro clock pins at TT, SS and FF and the
       ack loop's slack at SS in run record 13
   * - L2
     - The plan had die integration take only new timing and power views.
       Scan chains are stitched again by location after the new placement,
       so each chain's order changes and its length can move within the 1%
       balance. A chain whose length changes parity flips its polarity
       (release 2.1's chain 7 has 1,696 flops and a true output), and a
       test program built from release 2.1's table fails on a good die. The
       bus plan of release 2.1 no longer matches a placed and routed
       layout, and the GDS, netlist and SPEF are new.
     - serious
     - Only the outline, the pins, the pin order and the LEF abstract stay
       release 2.0.1's. The GDS, netlist, SPEF, Liberty and SDC views, the
       scan chains with their table from release 3.0's own scan trace, and
       a bus plan rebuilt from its flat timing are handed over as new
       (specification, section 20.5; Gossamer-IVH integration notes,
       section 14).
     - the scan shift simulation (``make check-scan``) through every chain
       of the new layout and the chain table from its trace; ``make
       check-bus-plan`` on the new layout; ``make check-lef-same`` against
       release 2.0.1's abstract; sign-off's frozen check
   * - L3
     - Release 2.1's locked testbench catches 27 of 30 mutants, one above
       the bar of 26. A mutant that holds a gate open changes power alone,
       so the testbench cannot catch it, and the mutants check counts every
       survivor. Two such survivors from logic added for the gates give 25
       of 30 and fail the release. Falling back at the ingress to the
       buffer's non-empty state, high in about 80% of the workload, would
       also leave the block at 131 to 145 mW.
     - minor
     - Every gate's enable is the enable that its macro samples on that
       port (``write_enable``, ``read_enable``), so no logic exists only
       for a gate. The ingress gates take their exact enables, which the
       power derivation assumes, and the scoreboard's take ``accept`` and
       ``ack_valid_q`` (specification, section 20.3).
     - the mutants check at the release bars with the locked testbench
       alone (27 of 30 and 20 of 20, the survivors those of release 2.1);
       the gate list of run record 13 with each enable and its activity at
       the workload; the faults ``read_gate_misses_access`` and
       ``write_gate_misses_access``

Review of the compact build (release 4.0)
=========================================

The plan of the compact build was worked through against the macro extents
of release 3.0's floorplan, and its area figures recomputed, and the plan
was fixed as below (C1 to C4). The first placement found one more case
(C5): the placer does not see the rows of the channels and the edge
bounds, so its own utilization stood above every figure of C2.

.. list-table:: Findings of release 4.0
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The macro rows cannot narrow: the 12 um channels are the 10 um in
       front of each pin edge plus the facing halo, and the 4 um gaps two
       halos. With the macros where they stand the whole 38.88 um falls on
       the centre west and centre bands, whose free rows fall from about
       9,090 um2 to 5,300 to 5,770 um2 against about 4,290 um2 of cells,
       74 to 81%.
     - serious
     - The floorplan is laid out again from the macro extents. The ordered
       queue's pair stands in the middle band between the ingress rows,
       under the inner ingress pairs, and the scoreboard rows end 7.1 um
       from the core edge in place of 11.9 um. The zones are set from the
       macro extents (specification, section 21.3).
     - the floorplan check's zones at placement, 51.5, 59.6, 63.7 and
       55.5% (layout compact-2); global routing without overflow; the zone
       table of run record 14
   * - C2
     - Global placement ran at a target density of 0.55 with one site of
       padding a side. About 8,590 um2 of padded cells over about 14,280
       um2 of rows is 60%, so the target lies below the mean.
     - serious
     - The target is 0.70, between the placer's padded mean and the padded
       zone bound, derived in the specification, section 21.4 (with C5).
     - the flow through global placement in CI on the compact outline;
       the placer's log in run record 14
   * - C3
     - The floorplan check held the freeze area over the core to 46% within
       one point and every zone to 60%. In the compact core the freeze
       netlist reads 54.4%, so the rule fails, and a centre zone at 60 to
       65% fails too. Its bad case planted 55%, which a rule re-based to
       54.4% would pass.
     - serious
     - The specification states the compact outline requirement in place
       of the 46% sizing for this build (section 21.2). The check holds the
       die to the locked area goal and to the 103.68 um height, reports the
       starting utilization and holds each zone to 65%. Its bad case widens
       and raises the die, allows 26,606 um2 and 70% in the settings and
       moves the east zone's cells into the centre zone. The floorplan
       stage stops on a die one step wider than the slot.
     - ``make check-floorplan`` and ``make check-floorplan-bad`` in CI and
       in ``make signoff``; the bad input ``wide_outline`` of ``make
       check-flow-bad``
   * - C4
     - The integration notes gave the die release 3.0's decap, which fills
       the row gaps after routing, and 12 M9 straps a net. In the compact
       outline the gaps shrink, so the decap falls by about 40%, and the
       M9 straps fall to 10 a net, each carrying about 20% more current.
     - minor
     - The run record and the integration notes give the decap and the
       straps beside release 3.0's: 70.8 pF against 132.5 pF, and 10
       straps a net against 12 (Gossamer-IVH integration notes,
       section 15).
     - ``make decap-total`` on the final DEF with the capacitances of
       ``make decap-capacitance``; the abstract's supply pins
   * - C5
     - The placer counts neither the soft-blocked channels (2,063 um2)
       nor the edge bounds of the port registers (about 1,260 um2) as
       room for its cells. At the first placement it saw 7,991 um2 of
       padded cells on 10,846 um2, 73.7%, raised the target of 0.65 to
       0.74 on its own, and left the centre west and centre zones at 65.5
       and 69.6% (layout compact-1).
     - serious
     - During global placement each channel's blockage opens to half of
       its sites, which gives the placer 11,852 um2 and a padded mean of
       67.4%. The blockages close again before the database is saved, and
       legalization and repair may still use the channels. Channels opened
       whole balanced the zones (56 to 59%) but missed setup by 39.2 ps at
       global route (compact-3).
     - the placer's utilization in the global placement log and the
       floorplan check's zones, in CI and in run record 14

Review of the deep-ingress build (release 5.0)
==============================================

The plan of the deep-ingress build was worked through against the kit's
LEF and Liberty of both register files and the specification's sections on
release 3.0 and the compact build, and the plan was fixed as below (D1 to
D4). The pointers, wrap, the read of a word being written in a full
buffer, the head registers, the arbiter, the gate enables, reset and scan
at 128 entries, the 28.2 um band between the ingress rows and the zones'
densities were recomputed and agreed with the plan.

.. list-table:: Findings of release 5.0
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The plan sized the die from 11,531 um2 at 46.0%, which is release
       1.0's freeze netlist. Release 3.0's scan netlist reads 47.04% of its
       core, about 11,792 um2, and with the taller files about 12,197 um2,
       which needs 618 steps of core. The plan's 605-step core would read
       46.96%, and its first ceiling of 28,130 um2 lay 2 um2 above the 46%
       outline, so a netlist 6.3 um2 larger would have stopped the
       floorplan stage on the lock.
     - serious
     - The outline is sized from the deep RTL's own scan netlist at its
       freeze, 12,137.8 um2: 615 steps, a core of 265.680 x 99.360 um and
       a die of 270.000 x 103.680 um (27,994 um2), with the east edge
       13.392 um east (specification, section 22.2). The lock holds the
       die to 28,755 um2, the same height at 45%.
     - the floorplan check's outline line (46.0% at RTL freeze, within one
       point) and its bad case; the bad inputs ``wide_outline`` and
       ``tall_outline`` of ``make check-flow-bad``; sign-off's area goal
   * - D2
     - The plan stated IR drop at most 2.55% a rail, but VSS is held to
       2.30%, since the die grid takes 0.70% of VSS at 1.1 GHz. A block at
       2.40% on VSS would have met the plan's words and read 3.10% at the
       die.
     - minor
     - The specification states 2.55% on VDD and 2.30% on VSS for this
       build (section 22.8).
     - ``make check-ir-rails`` in ``make signoff`` on the deep-ingress
       layout, and its bad case
   * - D3
     - ``INGRESS_CAPACITY`` (66) and ``INGRESS_LEVEL_BITS`` (7) stood
       beside ``INGRESS_ENTRIES`` and were not derived from it. With only
       the depth set to 128, ready would still fall at 66 and the level
       stay 7 bits, so a port filled to 130 fails, and the bus plan's row
       for the ingress levels (4 x 7) fails its width check.
     - minor
     - The capacity (``INGRESS_ENTRIES + 2``, 130) and the level width
       (``$clog2(INGRESS_CAPACITY + 1)``, 8) are derived in the package;
       the bus plan's row is 4 x 8.
     - the fill case of the testbench and the planted fault
       ``ingress_ready_at_66``; ``make check-bus-plan``, which failed on
       the 4 x 7 row with the deep RTL (layout deep-1)
   * - D4
     - The plan argued the longer buses from release 3.0's worst path,
       +76 ps, a scoreboard loop beside its macro that does not lengthen.
       What the taller files move is the gate stage: the north row's
       clock pins sit 31.7 um up a 33.6 um file, so the gates and their
       enables move about 6 um from the middle band (release 3.0: +114.5
       and +124.5 ps).
     - minor
     - The specification argues the margin from the bus plan's segments
       and the gate slacks, measured on both releases by the same scripts
       (section 22.5).
     - ``make gate-slack`` and ``make gate-slack-release30``; the bus plan
       of layout deep-1; run record 15
