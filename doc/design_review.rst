.. ============================================================================
.. design_review.rst  Gossamer-IVH design review findings and fixes
.. ============================================================================

==========================
Gossamer-IVH design review
==========================

The table below keeps the faults shown in the plan by concrete cases before
design work began (R1 to R13) and two later cases (S1 and S2). Each has its
failing case, its severity, the fix now in the Gossamer-IVH specification or
the Gossamer-IVH interface specification, or the reason for none, and the
test or run that covers it.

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
     - ``+test=window``, scoreboard pipeline model with a two-epoch window
       and wrap
   * - R2
     - The 15th invalidation marks its epoch closed one station before the
       scoreboards clear its complete bits, so an epoch whose first 14 are
       acknowledged retires before the 15th is.
     - serious
     - One issue station feeds the epoch table and every scoreboard, and all
       apply the issue at the same edge.
     - scoreboard pipeline model, ``+test=races``
   * - R3
     - An agent's last ack to an epoch reads an issued count of 14 in the
       cycle in which the 15th issues. Every nibble then equals 14, the
       complete bit is set and a later sync completes too early.
     - serious
     - The compare takes the issued count of the update cycle, and an issue
       to the same epoch at that edge wins over the set.
     - scoreboard pipeline model, ``+test=races``
   * - R4
     - With the window full, a waiting sync is granted in the cycle after the
       epoch in its slot retires and overwrites that epoch's sync entry
       before it is read. One sync never completes and the other completes
       early.
     - serious
     - A slot is released only in the cycle in which the completion unit
       reads its sync entry.
     - ``+test=window``, message model
   * - R5
     - A wrong ack to a reopened word clears the fresh bit without a write,
       so every correct ack then adds to the old word, is dropped, and the
       hub stops. A bypass register loaded by a dropped ack corrupts the next
       ack.
     - serious
     - A dropped ack writes no word, clears no fresh bit, loads no bypass
       register and is never the earlier ack of a pair.
     - ``+test=errors``, scoreboard pipeline model with wrong acks
   * - R6
     - A configuration bank gated by its write strobe gets no clock edge
       during reset, so a fabric reset leaves enables and limits unchanged,
       and after power-up ``ingN_ready`` is unknown.
     - serious
     - A gated bank with a reset value has the synchronous reset in its gate
       enable, and valid bits and control state run on the free clock.
     - ``+test=reset_fabric``, four-state reset check on the netlist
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
       sync, and a fabric reset recovers a silent port.
     - ``+test=enables``
   * - R11
     - Agents acknowledge epochs E2 to E10 first and E1 last. With one
       retirement a cycle the sync that closes E10 completes 15 cycles after
       the last ack, against a bound of 8.
     - serious
     - The retire pointer passes every closed and complete epoch up to the
       first that is not in one cycle, and retired syncs leave oldest first,
       one a cycle.
     - ``+test=latency`` with the oldest ack held back, message model with
       acks out of epoch order
   * - R12
     - The 36 SRAM clock pins of about 25 fF miss the 60 ps clock-pin slew at
       typical when a BUFx4 drives one pin or a BUFx8 both pins of a macro,
       and the tree builder groups them with flops.
     - minor
     - Each macro gets its own leaf buffer on the register tree, a BUFx16f or
       a BUFx12 for each pin.
     - sign-off's clocks check, clock slew script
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
       interface specification, sections 5 and 6).
     - ``+test=credits``, ``+test=enables``
   * - S2
     - After a fabric reset alone the agents still return acks and credits
       for messages sent before it, and the hub counts them as new.
     - serious
     - Agents' interfaces must be reset or drained before a port is enabled,
       and acks and credits on a port not enabled since the reset are
       dropped and flagged (Gossamer-IVH interface specification, section
       7.1).
     - ``+test=reset_fabric``
