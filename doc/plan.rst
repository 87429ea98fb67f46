.. ============================================================================
.. plan.rst  Gossamer-IVH design, floorplan and verification plan
.. ============================================================================

==========================
Gossamer-IVH specification
==========================

Gossamer-IVH (block ``ivh_hub``) is the invalidation broadcast hub of a
128-core server processor's coherent interconnect. It puts the TLB and
instruction-cache invalidations and syncs of every core and system MMU into
one global order and delivers each message to 128 agents on eight agent
ports. Agents acknowledge invalidations by epoch, and a sync completes to its
requester once every agent has acknowledged every earlier invalidation. The
hub is one flat ASAP7 block with 18 SRAM macros and about 50,000 standard
cells. Its ports, registers and ordering rules are given in the
Gossamer-IVH interface specification and are not repeated here.

At this revision the hub is release 5.0.1, release 5.0 with its register
bridge mended. Release 5.0 is the deep-ingress build of release 3.0, the
low-power build of the 1100 speed grade, whose fabric clock runs at 1.1 GHz
(sections 17, 20, 22 and 23). Release 1.0 ran the same design at
1.0 GHz, and release 1.1 kept its layout and added the isolation of an
agent port through a metal-only change on spare cells (section 16). The
1100 grade has the function of release 1.1 in its RTL and the footprint of
release 1.0. Sections 1 to 16 give the design with the periods, budgets and
figures of the 1.0 GHz grade, and section 17 gives what the 1100 grade
changes. Release 2.1 adds the flush of an agent port as a functional ECO on
the routed layout of release 2.0.1 (section 19). Release 3.0 has release
2.1's function and footprint and clocks each register file clock pin only
in the cycles that access it, to draw less power (section 20). Release 4.0,
the compact build, is release 3.0 laid out again in a die of 85% of its
area (section 21). Release 5.0 deepens each ingress buffer of release 3.0
to 128 messages, in a die sized again for it (section 22). Release 5.0.1
performs a register access met by a fabric reset once after the release
(section 23).

1. Design
=========

1.1 Data flow
-------------

Messages flow from west to east. Each ingress port takes a message into an
input register at the west edge and then into a 64-entry buffer of two SRAMs
with a two-entry flop head, which is bypassed while the buffer is empty. The
arbiter grants one ingress head a cycle in round robin. The ordered queue
writes the epoch into bits 127:120, records the source of each sync in the
sync table and holds up to 130 messages, 128 of them in its two SRAMs and
the rest in its entry register and two-entry flop head. The queue head
issues to all eight agent ports at once when every enabled port has a free
skid entry, and each port drains its skid into a multicast output register
at the east edge while its credits allow.

The same issue reaches the epoch table and the eight scoreboards, which count
the agents' acks of each epoch. The retire pointer passes every epoch that is
closed and fully acknowledged, and its new value travels west to the
completion unit, which sends the syncs of retired epochs and releases their
window slots. The register port runs on ``mgmt_clk`` and reaches the
registers, which run on ``clk``, through a handshake crossing.

1.2 Units
---------

The RTL has one module per file, and section 9 lists the units with their
flops and zones. SRAMs, clock gates and synchronizers sit behind the
wrappers ``ivh_sram_64x64``, ``ivh_sram_128x64``, ``ivh_clock_gate``
(ICGx1), ``ivh_sync`` (two flops) and ``ivh_reset_sync``.

1.3 Memories
------------

All 18 macros are two-port register files of the ASAP7 platform, listed
below. A read is synchronous with one cycle of latency, and a read of the
address being written returns the old word. The kit's behavioural model has
the wrong ports, so the project uses its own with the LEF's pins, and
``wmask_in`` is tied high.

.. table:: Memories

   ===========================  ======================  =====  ============  ==========
   Use                          Macro                   Count  Size (um)     Area (um2)
   ===========================  ======================  =====  ============  ==========
   ingress buffers, 64 x 128    ``fakeregfile_64x64``   8      8.36 x 28.0   1,873
   ordered queue, 128 x 128     ``fakeregfile_128x64``  2      8.36 x 33.6   562
   scoreboards, 64 x 16 x 4     ``fakeregfile_64x64``   8      8.36 x 28.0   1,873
   total                                                18                   4,307
   ===========================  ======================  =====  ============  ==========

The macros have a typical Liberty view only, so they carry a 10% derate, and
every figure that rests on them is an estimate. Clock to read data is 218 ps,
and setup and hold are 50 ps.

2. Clocks, resets and modes
===========================

``clk`` runs at 1.0 GHz, one quarter of the DDR5-8000 memory clock, and
clocks everything but the front end of the register port. ``mgmt_clk`` runs
at 250 MHz, asynchronous to ``clk``, and clocks the register port and its
half of the crossing. The two modes are listed below.

.. table:: Modes

   =========  ======================  =====================================  ======================
   Mode       Constraints             Clocks                                 Case analysis
   =========  ======================  =====================================  ======================
   ``func``   ``ivh_hub_func.sdc``    ``clk`` 1.0 ns, ``mgmt_clk`` 4.0 ns,   ``scan_en`` = 0,
                                      asynchronous                           ``test_mode`` = 0
   ``shift``  ``ivh_hub_shift.sdc``   both 10.0 ns from one tester source    ``test_mode`` = 1,
                                      on the same edge                       ``scan_en`` timed
   =========  ======================  =====================================  ======================

``rst_n`` resets the fabric domain and ``mgmt_rst_n`` the management domain.
Each passes through its own ``ivh_reset_sync``, whose two stages assert
asynchronously and release on the domain's clock. With ``test_mode`` at 1
the synchronizer is bypassed and the tester drives the internal reset from
the pin. Every other register has a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. The internal reset also forces ``ingN_ready``,
``mcP_valid``, ``cpl_valid`` and ``reg_ack`` low and blocks the acceptance of
acks and credits, so no port accepts a transfer from the asserting edge on.

Every register bank with a load enable is clocked through ``ivh_clock_gate``
with its test enable on ``scan_en``, except the ordered queue's open and
close flags, two flops for each SRAM word, which hold by feedback because a
gate for every two flops would cost more than it saves. A gated bank with a
reset value has its domain's synchronous reset in the gate's enable, because
a gate that stays shut during reset would leave the bank unreset. Valid bits
and control state run on the free clock. The synthesis of run record 06 has
230 gates, 228 on ``clk`` and two on ``mgmt_clk``.

The register bridge crosses with a four-phase request and acknowledge, each
synchronized by an ``ivh_sync``, while the address, write data and read data
are held stable. A third ``ivh_sync`` lets the management side watch the
fabric's internal reset (section 8.1). Each crossing path and each path from
a reset pin is bounded to 1.0 ns with no hold check.

3. Epochs and the window
========================

Epochs are numbered with 8 bits, and an epoch closes at a sync or at its
15th invalidation (Gossamer-IVH interface specification, section 4.2), so it
holds 0 to 15 invalidations, which fits the 4-bit ack counts. Each epoch
occupies one slot, the low 6 bits of its number, in the epoch table, in every
scoreboard and in the sync table. The arbiter holds a message that would
open a 65th outstanding epoch, and every message behind it, until a slot is
released. The window is 64 epochs for three reasons:

- A scoreboard word holds one epoch's 16 nibbles, 64 bits, and the smallest
  platform register file with a 64-bit word is 64 words deep.
- At full rate an epoch opens every 16 cycles, so 64 epochs cover about
  1,024 cycles from opening to release. The hub takes about 40 of them (15 to
  issue the epoch, 4 from grant to ``mcP_valid``, 16 for one port's acks and
  5 from the last ack to the release), so agents may take up to about 980
  cycles from delivery to their last ack before the window lowers the rate.
- The epoch number is four times the window, so an ack for an epoch 64 apart
  from the one in its slot is dropped, not counted on the same word.

4. Scoreboard and retirement
============================

4.1 Issue
---------

An issue carries the epoch and whether the message opens the epoch, closes
it and is an invalidation. It reaches the epoch table and all eight
scoreboards through one station, and all of them apply it at the edge that
ends the cycle in which the station holds it. Opening moves the slot from
free to open, stores the epoch number, clears the issued count and sets the
slot's fresh and complete bits in every scoreboard. Each invalidation
increments the issued count and clears the complete bits, and the closing
message moves the slot to closed. A sync alone in its epoch opens and closes
it at one edge and leaves it complete.

4.2 Ack update
--------------

An ack spends one cycle in the ack register at the east edge, where the
scoreboard SRAM is read at its slot, and one cycle in the update. The update
takes the word from the bypass register if the previous cycle wrote the same
slot, else zero if the slot's fresh bit is set, else the SRAM's read data,
because the second of two back-to-back reads returns the word from before
the first write. It adds the count to the agent's nibble, writes the word
back, clears the fresh bit and loads the bypass register. Only an ack's
write clears a fresh bit, so a retired word needs no clearing write.

Acks are dropped in the cases of the Gossamer-IVH interface specification,
section 4.3. The epoch test reads the slot's state and stored epoch number
from the epoch table. The count test compares the count with the issued
count and then the old nibble with the issued count less the count, because
a 4-bit sum can wrap and pass a wrong ack. A dropped ack writes no word,
clears no fresh bit, loads no bypass register and is never the earlier ack
of a back-to-back pair.

The complete bit is set when all 16 nibbles of the new word equal the issued
count as it stands in the update cycle. An issue to the same epoch applied
at the closing edge of that cycle wins over the set.

The fresh-bit clear and the complete-bit set are registered with their slot
and applied one edge after the write, so that the update loop drives one
flop instead of 64. In the cycle between, a read of that slot sees the
pending clear and the retire pointer sees the pending set, so both act as
if applied at the write's edge.

4.3 Update loop timing
----------------------

The update is one cycle and cannot be pipelined, because the next ack to the
same slot needs its result. The new nibble is therefore compared with the
issued count less the ack's count, which is known early, in parallel with
the add, and the other 15 nibbles straight from the read word. The budget at
SS below uses the step estimates of the Gossamer-IVH design review, R13.

.. table:: Complete-bit path at SS

   ============================================  ==========  ============
   Step                                          Plain (ps)  Planned (ps)
   ============================================  ==========  ============
   SRAM clock to read data, with 10% derate      240         240
   fresh and bypass select                       55          55
   16:1 nibble select                            170         170
   4-bit add                                     205         0
   compare, 16-way AND, complete select          305         305
   setup                                         36          36
   total                                         1,011       806
   ============================================  ==========  ============

The period less 30 ps of uncertainty and about 45 ps of OCV leaves 925 ps, so
the planned path keeps about 120 ps in RVT. The write data still passes the
add and reaches the SRAM after about 710 ps, ahead of its derated 55 ps
setup. The loop may use LVT and SLVT cells within the 25% cap.

4.4 Retirement and release
--------------------------

An epoch retires when its slot is closed and complete at all eight ports, a
disabled port counting as complete, and retiring returns the slot to free at
the edge after the pointer passes it. In one cycle the retire pointer passes
every such epoch up to the first that is not, so a free or open slot stops
it, whatever an earlier epoch of the slot left behind. One retirement a
cycle would not do, because acks to older epochs may arrive last
(Gossamer-IVH design review, R11).

Release 1.1 lets a port's enable clear while epochs are outstanding
(section 16). The retire pointer reads the enables straight from the
register unit, so a cleared port counts as complete from the cycle after
the write, and the epochs that waited only on it retire in that cycle.
Every scoreboard applies every issue whether its port is enabled or not, so
a disabled port's fresh and complete bits stay current, and a port enabled
again at idle needs no clearing of its words. The acks that its agents
still owe are the one state that the hub cannot clear, which is why the
interface specification requires those agents to be reset or drained first
(Gossamer-IVH design review, I3).

The pointer reaches the completion unit through the west-bound station. In
each cycle the completion unit releases the retired epochs from the oldest
not yet released up to and including the first that holds a sync, whose
entry it reads into the completion register. Sync-less epochs are therefore
released in passing, and syncs leave oldest first, one a cycle. A slot is
released in the cycle in which its entry is read or passed over, so a new
epoch can never overwrite an entry that is still to be read.

5. Throughput
=============

Sustained throughput is set by the ack ports. An ack names one agent and one
epoch, so each agent sends at least one ack for each epoch with
invalidations, and a port carrying one ack a cycle for 16 agents needs at
least 16 cycles an epoch. An epoch holds at most 15 invalidations, so once
the window is full the hub orders at most 15 messages in 16 cycles, and
exactly that while the agents keep their ack ports busy. Until the window
fills, after 960 invalidations, it orders one message a cycle.

The target is exactly 15 per 16, so every other stage must run without a
bubble. The ingress head, the arbiter and the queue head each pass one
message a cycle. The issue continues at one a cycle while the skids are at
least as deep as the free-entry loop (section 7.1), and the ports drain at
one a cycle while the credit limit covers the credit loop (section 7.3). The
scoreboards take one ack a cycle on every port, and retirement and release
pass several epochs a cycle. The testbench measures the figure over whole
epochs closed by count, and it read 15.000 in the sign-off of run record 06.

6. Latency
==========

The uncontended ingress path is listed below by cycle, with credits
available and the window not full. Each row gives where the message is held
or what happens to it in that cycle.

.. table:: Ingress to multicast

   =====  ==============================================================
   Cycle  Message
   =====  ==============================================================
   0      on ``ingN_valid`` and ``ingN_msg``, accepted at the closing edge
   1      ingress input register
   2      ingress head, buffer bypassed, arbiter grant
   3      queue entry register with the epoch inserted, sync table written
   4      queue head, queue bypassed, issue decision
   5      skid entry in the centre, issue station in the east
   6      multicast output register, ``mcP_valid`` high
   =====  ==============================================================

The bound is 10 cycles, so the path keeps four spare stations. The issue is
applied at the end of cycle 5, before any agent sees the message, so an ack
can never reach a scoreboard ahead of the issue it answers. The latency run
of the testbench measured 6 cycles in the sign-off of run record 06.

The ack path is listed below for three uncontended cases: a sync that shares
epoch E with invalidations, a sync alone in E+1 after the 15th invalidation
closed E (Gossamer-IVH design review, R9), and epochs E1 to E10 with a sync
closing E10 and the last ack, at cycle 0, for E1 (R11).

.. table:: Ack to sync completion

   =====  ==========================  ==========================  ==========================
   Cycle  Sync shares E               Sync alone in E+1 (R9)      Oldest ack held back (R11)
   =====  ==========================  ==========================  ==========================
   0      last ack for E on ``ackP``  last ack for E              last ack for E1
   1      ack register, SRAM read     ack register, SRAM read     ack register, SRAM read
   2      word update, E complete     word update, E complete     word update, E1 complete
   3      pointer passes E            pointer passes E and E+1    pointer passes E1 to E10
   4      west-bound station          west-bound station          west-bound station
   5      E released, entry read,     E passed, E+1 released,     E1 to E9 passed, E10
          completion register         entry read                  released, entry read
   6      ``cpl_valid``               ``cpl_valid``               ``cpl_valid``
   =====  ==========================  ==========================  ==========================

Every case reaches ``cpl_valid`` at cycle 6. The Gossamer-IVH design review,
R9, counted the sync-alone case at cycle 7, when the pointer passed one epoch
a cycle, and the station budget keeps that allowance, so at most one station
may be added to this path. Syncs whose epochs retire together leave one a
cycle, so each further sync adds a cycle. The latency run measured at most
7 cycles in the sign-off of run record 06, which is the second of two syncs
in a row.

7. Skid and credits
===================

7.1 Skid depth
--------------

Each agent port has a skid of ``SKID_DEPTH`` entries beside the fan-out
logic, so a slow port stalls the queue head only once its skid is full. The
issue needs a free entry at every enabled port, and the free-entry loop is
two cycles. An entry written at the issue edge can leave for the multicast
output register at the next edge, and the issue decision sees it free in the
cycle after. A shorter skid throttles a draining port below one message a
cycle, so 2 is a hard lower bound on the depth, and 6 is the upper bound.

Within those bounds the depth is the one whose synthesized cell count lies
nearest 50,000. One entry adds 1,024 data flops, and in the trial synthesis
of section 7.2 one entry changed the design by about 1,040 registers and
1,570 cells, or 380 um2, on average between depths 2 and 6. The depth was
set after that synthesis, and the figures of section 9 use the chosen
depth of 6.

The entries are written and read by pointers that wrap at ``SKID_DEPTH``. At
depth 6 the 3-bit read pointer never takes the codes 6 and 7, and the read
multiplexer gives zero there, so that synthesis and simulation agree on a
defined value.

7.2 Skid depth selection
------------------------

The first synthesis of the full RTL was run at three depths. Every depth
from 2 to 6 keeps the free-entry loop of 2 cycles covered, so the cell
count alone decided. The counts below come from the synthesis step of the
flow (``make synth``) on the RTL of 23 December 2026, buffers included.

.. table:: Synthesized size by skid depth

   ==========  ==========  ==============
   Depth       Cells       Registers
   ==========  ==========  ==============
   2           32,223      8,923
   4           36,853      10,980
   6           38,514      13,067
   ==========  ==========  ==============

No depth within the bound reaches the planned 50,000 cells, and depth 6
comes nearest, so ``SKID_DEPTH`` is 6. The frozen RTL at depth 6
synthesizes to 38,144 cells and 13,003 registers (synthesis of run record
06), and with the skid read of section 7.1 to 38,281 cells and the same
registers (synthesis of 24 December 2026, 03:07 UTC). The estimate of
50,000 counted repair and clock buffers and scan, which the layout adds:
the placed design of run record 06 holds 45,243 cells and 5,036 taps, and
the routed one 50,992 cells without taps and fillers.

7.3 Credit limits
-----------------

A port sends while its outstanding count is below its credit limit
(Gossamer-IVH interface specification, section 5). The counter sits in the
centre and the credit input register at the east edge. The credit loop is
listed below, where T is the agent's turnaround in cycles from ``mcP_valid``
to the ``mcP_credit`` that returns it.

.. table:: Credit loop

   ==========================================================  ======
   Step                                                        Cycles
   ==========================================================  ======
   send decision to the multicast output register              1
   agent turnaround                                            T
   ``mcP_credit`` to the credit input register                 1
   credit input register to the counter in the centre          1
   total, the lowest limit for one message a cycle             T + 3
   ==========================================================  ======

Software must program each port's limit to at least T + 3 for full rate,
and to no more than the agents' buffer. A lower limit gives the port limit /
(T + 3) messages a cycle. The counter takes a send one cycle before
``mcP_valid`` and a credit one cycle after ``mcP_credit``, so it never reads
below the count at the port.

The send decision reads a compare of the next outstanding count with the
limit, registered a cycle ahead so that the decision starts from flops, and
a new limit therefore reaches it one cycle after the write. Release 1.0
disables a port only at idle, so a port whose limit may change holds no
message and the old compare is never used. In release 1.1 a port cleared in
traffic can still hold messages, so its limit write is refused also while
its skid holds a message or its output register is valid. Without that term
the port could send one message past a lowered limit, and a port that held
six messages at a limit of 0 would send them all at a new limit
(Gossamer-IVH design review, I2).

8. Reset of one domain
======================

8.1 Fabric reset alone
----------------------

At its first clean edge a fabric reset empties every buffer, queue and skid
and returns every epoch state, counter, flag and configuration register to
its reset value (Gossamer-IVH interface specification, section 7.1). Data
registers and SRAMs keep their contents, because every entry is written
before it is read and the fresh bits mask old scoreboard words. Stale acks
and credits need no state of their own. A port that has not been enabled
since the reset is disabled and has sent nothing, so its acks are dropped as
on a disabled port and its credits as credits with none outstanding.

The management domain keeps its state, and an access in flight stays
requested and is performed after the release on the reset values. The
fabric side's holdoff counter ignores the request for 15 ``clk`` cycles
after the synchronized release, so no access is performed in the 17 cycles
that begin at the edge at which the synchronizer takes the release, and a
pending access is performed in the 18th (Gossamer-IVH interface
specification, section 7.1). The holdoff gives the management side time to
see the reset and settle the request before the fabric side samples it.

The management side watches the fabric reset through a two-stage
synchronizer on ``mgmt_clk`` and acts on what it has seen of the access's
acknowledge when the reset appears. An acknowledge raised before the reset
is seen no later than the reset, because the reset clears it within one
``clk`` cycle of the assertion and lasts longer than a ``mgmt_clk`` period
(section 8.3). The cases are listed below.

.. table:: Register access met by a fabric reset

   ==================================  ==========================================  =====================
   Acknowledge seen                    Bridge                                      Performed after the
                                                                                   release
   ==================================  ==========================================  =====================
   not yet                             keeps the request raised and clears its     once, at edge 18 if
                                       watch, and the acknowledge that follows     raised by then
                                       ends the access
   in the cycle in which the reset     lowers the request and raises it again      once, at edge 18
   appears                             once the acknowledge has fallen, since
                                       the fabric may have performed the access
                                       just before the reset
   up to 3 cycles before the reset     has raised ``reg_ack``, replays the         again, and the port
   appears                             access without a second ``reg_ack``         takes no new request
                                                                                   until then
   earlier                             has ended the access                        not at all
   ==================================  ==========================================  =====================

In the second case the reset and the acknowledge were sampled at one
``mgmt_clk`` edge, which lies within one ``clk`` cycle after the assertion,
and the replayed request is raised three edges later, within 13 ns of the
assertion. The fabric side performs at edge 18 a request that its
synchronizer samples high at edge 16, which comes at least 17.3 ns after
the assertion of a reset of the minimum length, so the replay too is
performed at edge 18.

8.2 Management reset alone
--------------------------

A management reset clears the request level, the bridge's management state
and its synchronizers, and holds ``reg_ack`` low, while traffic and the
fabric registers carry on. An access whose request had crossed is performed
in the fabric, which then sees the request fall and drops its acknowledge,
and the acknowledge is lost (Gossamer-IVH interface specification, section
7.2). After the release the port takes a new request only once the
synchronized acknowledge is low.

8.3 Minimum reset lengths
-------------------------

Each reset must give a clean synchronous-reset edge and must carry across
the register handshake. The lengths that the two need are listed below, and
the minimum is the larger.

.. table:: Minimum reset lengths

   ==========================================  ===========  ================
   Need                                        ``rst_n``    ``mgmt_rst_n``
   ==========================================  ===========  ================
   clean synchronous-reset edge                2 ``clk``    2 ``mgmt_clk``
   reset carried across the handshake          4 ``clk``    4 ``mgmt_clk``
   minimum length                              4 ``clk``    4 ``mgmt_clk``
   ==========================================  ===========  ================

The assertion is asynchronous and can fall just before an edge, so the first
edge is not counted. The internal reset reaches every register and gate
enable within the 1.0 ns bound, so the second edge is a clean reset edge.

In the fabric the handshake sets the length. The management side's watch is
a two-stage synchronizer on ``mgmt_clk``, which sees a low level reliably
only if it lasts longer than one 4 ns period plus its sampling window. The
internal fabric reset stays low for the assertion and one ``clk`` period
more, until the second stage of its synchronizer releases. A 4-cycle reset
gives 5 ns, while 3 cycles would give exactly 4 ns, which an edge can miss.

In the management domain the request level falls at the clean edge, 2
cycles after the assertion. Its fall crosses within 1.0 ns, passes the two
stages of the request synchronizer and the fabric's handshake register in 3
``clk`` cycles, and the acknowledge's fall crosses back within 1.0 ns, 5 ns
in all. Two more ``mgmt_clk`` periods cover that, so after a 4-cycle reset
the acknowledge of any access under way is low before the release, and the
port never takes a stale acknowledge for a new one.

Both domains accept transfers from the third edge of their clock after the
release, once both reset synchronizer stages have released. The resets may
be asserted together, in any order and overlap.

9. Sizes
========

The flops below are counted by unit in the synthesized netlist of run record
06, at ``SKID_DEPTH`` 6, with the zone of section 10.1 that holds each group.

.. table:: Flops by unit

   ==================================  ======  =================  ==============================================
   Unit                                Flops   Zone               Main registers
   ==================================  ======  =================  ==============================================
   ``ivh_ingress``, 4 copies           1,576   west edge, west    input register, two-entry head, pointers
   ``ivh_arbiter``                     2       centre west        round-robin pointer
   ``ivh_order_queue``                 700     centre west        entry register, two-entry head, 128 x 2 flags
   ``ivh_completion``                  618     centre west, edge  sync table (64 x 9), station, output register
   ``ivh_fanout``                      44      centre, east       free-entry counters, issue station
   ``ivh_agent_port``, 8 copies        7,344   centre, east edge  skid (6 x 128), credit counter, edge registers
   ``ivh_regs``, ``ivh_mgmt_bridge``   247     centre             configuration, status, both crossing halves
   ``ivh_epoch_table``                 516     east               64 x (state, upper epoch bits, issued count)
   ``ivh_scoreboard``, 8 copies        1,936   east               ack and update registers, bypass, bits
   ``ivh_retire``                      16      east               retire pointer and its previous value
   reset synchronizers                 4       south centre       out of the scan chains
   total                               13,003
   ==================================  ======  =================  ==============================================

The count is 22% above the first estimate of 10,700 flops, mainly because
the skids hold six entries, not four, and the ordered queue keeps the open
and close flags of its 128 words in flops. The first estimate gave the
outline below, at 46% starting utilization and an aspect ratio of 2.5, with
flops at the size of their scan twin, SDFHx1 at 0.36 um2. The frozen outline
comes from the scan-inserted netlist instead, as the end of this section
derives.

.. table:: Outline from the first estimate

   ===================================  ========  ==========
   Item                                 Count     Area (um2)
   ===================================  ========  ==========
   flops at 0.36 um2                    10,700    3,852
   other cells at 0.09 um2              40,000    3,600
   macros                               18        4,307
   total                                          11,759
   core at 46%                                    25,563
   ===================================  ========  ==========

At 2.5:1 that core is 252.8 x 101.1 um. The flow rounds the height to steps
of 2.16 um, a multiple of the row height and the M4 pitch, and the width to
steps of eight sites, which gives a core of 251.9 x 101.5 um at 46.0% and a
die of 256.2 x 105.8 um with a 2.16 um margin. The macros take 16.8% of the
core. Until RTL freeze the flow derived the outline from each synthesis at
46%.

The RTL is frozen at the content of commit d170e34, with ``SKID_DEPTH`` 6.
Its scan-inserted netlist holds 7,224.8 um2 of standard cells and
4,307.1 um2 of macros, 11,531.9 um2 in all (floorplan stage of run record
06), which at 46% asks for a core of 25,069 um2. At 2.5:1 with the same
rounding that is a core of 252.288 x 99.360 um (2.54:1, 46.0% starting
utilization) and a die of 256.608 x 103.680 um, and the macros take 17.2%
of the core. The flow's settings fix this outline from the freeze on, and
an RTL change after it needs a reason from a report, a review or a failing
test. The floorplan check holds the freeze's 11,531.9 um2 over the core to
46% within one point and reports the current netlist's starting
utilization beside it, since every later release keeps this outline: 46.8%
for releases 2.0 to 2.1 and 47.0% for release 3.0, whose zones stay under
60% at placement. Release 4.0 sets its outline by its die slot instead,
and its floorplan check holds the die to the area goal and its zones to 65%
(section 21). The one change before release 1.0, the defined zero of the skid read
(section 7.1), was made so that the equivalence proof need not take an
unknown read as any value. Release 1.1 changes the register unit after
release and keeps the released RTL as it is (section 16).

10. Floorplan
=============

10.1 Zones
----------

The floorplan follows the data flow from west to east. The zones are listed
below.

.. table:: Zones

   ======================  ==================================================================
   Zone (share of width)   Contents
   ======================  ==================================================================
   west edge band, 10 um   ingress input registers, completion output register
   west, 0 to 30%          8 ingress SRAMs, ports 0 and 1 flush with the north core edge and
                           3 and 2 flush with the south, each port's pair facing across a
                           channel that holds its buffer logic
   centre west, 30 to 50%  arbiter, ordered queue with its SRAMs as a facing pair in the
                           middle band, sync table, completion unit
   centre, 50 to 70%       issue logic, the eight skids and credit counters, registers and
                           bridge above the register pins
   east, 70 to 100%        8 scoreboard SRAMs, ports 0 to 3 flush north and 4 to 7 flush
                           south, epoch table, retire pointer, and at the east edge between
                           the SRAM rows one bound a port for its multicast output, credit
                           and ack registers (section 10.5)
   ======================  ==================================================================

The skids hold 6,144 of the 13,003 flops (47%), so the plan puts them in the
centre, where the queue head reaches them locally (Gossamer-IVH design
review, R7). Each zone's standard cells must stay under 60% of its free
area at placement, the area of the rows that the macros and their halos
leave. The table below gives each zone's free area in the frozen outline,
its flops by the zones of section 9, and the flops and density of the
stitched placement of run record 07, each cell counted in the zone that
holds its origin. The densities are those that the floorplan check reported.

.. table:: Zone density

   ===========  ==========  =============  ============  ==============
   Zone         Free (um2)  Flops by plan  Flops placed  Density placed
   ===========  ==========  =============  ============  ==============
   west         4,519       1,593          2,875         39.8%
   centre west  4,077       1,303          2,389         44.1%
   centre       5,014       6,587          4,465         49.6%
   east         4,519       3,520          3,274         41.8%
   ===========  ==========  =============  ============  ==============

The placed density counts every cell of the stitched placement, with the
scan flops, taps, ties, port buffers and the scan enable tree. Every zone
stays under 60%, the centre being the densest, so the zone boundaries stay
at 30%, 50% and 70% of the width. Had the east zone gone over 60%, they
would have moved to 30%, 45% and 65%.

10.2 Macros
-----------

Macros keep their pins on a vertical edge, in R0 or MY and never rotated,
sit on the manufacturing grid and keep a 2 um halo. Each pair faces across a
12 um channel, which leaves 10 um in front of each pin edge up to the facing
macro's halo, and 8 um between the two halos, for hold buffers. Pairs stand
about 4 um apart, and the channels carry soft placement blockages. Measured
from the die's west edge, the ingress pairs end at 75.4 um, 77.4 um with
their halo, just inside the west zone, which ends at 77.8 um. The scoreboard
pairs start at 181.0 um, east of the 70% line at 178.8 um, and end at
242.6 um, 11.9 um short of the core's east edge. The ordered queue's pair
spans 88.6 to 117.3 um, centred on the middle of the centre west zone. The
macros block M1 to M4, so signals cross them on M5 to M7.

10.3 Pins
---------

Pins are placed by script in the order below, alternating between two
layers on each edge.

.. table:: Pin order

   =====  ===================================================  =====  ======  ===========
   Edge   Order                                                Pins   Layers  Mean pitch
   =====  ===================================================  =====  ======  ===========
   west   north to south: ing0, ing1, completion, ing2, ing3   537    M4, M6  0.18 um
   east   north to south: one slice a port, mc0 to mc7, each   1,176  M4, M6  0.08 um
          with its message, valid, credit and ack pins
   south  west to east from the middle of the core: register   105    M5, M7  0.2, 0.4 um
          port, clocks and resets, test ports
   =====  ===================================================  =====  ======  ===========

The east edge drives the floorplan. A slice holds 129 multicast pins, the
credit and 17 ack pins, 147 in all, and eight slices make 1,176, about 1,200.
The frozen die edge is 103.68 um high, so with 2 um free at each corner a
slice is 12.46 um, or 11.46 um after the 1 um gap between slices. That gives
a pitch of 78 nm, one pin on each layer every 157 nm, which is every 3.3 M4
tracks of 48 nm and every 2.5 M6 tracks of 64 nm (routed design of run
record 06, 78.2 to 78.6 nm in each slice). This agrees with the plan of
about 147 pins in 12.5 um, and it holds only while the core stays about
100 um high. The scoreboards of ports 0 to 3 sit behind the northern slices
and those of 4 to 7 behind the southern ones, so no ack crosses another
port.

10.4 Buses
----------

Signals are routed on M2 to M7, within the M1 to M7 that the targets allow,
since M1 carries only the cells' own pins and the rails. M8 and M9 carry
power only. Every west-east bus has one station at its far end: the order
queue input for the ingress heads, the skid entry for the queue head, the
multicast output register for the eight multicast buses, the issue station,
the credit input register, the west-bound station for the retire pointer
and the completion register. The bus plan gives each bus's width, stations,
layers and repeater spacing, with each segment's slack from flat timing of
the routed design.

About 1,080 signals cross into the east zone. The scoreboard rows block M4
over 60 um of the 99.36 um core height, which leaves about 820 M4 tracks in
the middle band and about 1,335 M6 tracks over the whole height after the
straps, so the buses take about half of the horizontal tracks there.

10.5 Port registers
-------------------

The registers that take an east port straight in or drive one through at
most one gate, 145 for each agent port, are held during global placement
to a bound of their own port. The east edge is open to cells only between
the scoreboard rows, from 32.2 to 71.5 um, because beside the rows the
channel is 11.9 um wide and M6 is the only horizontal layer over the
macros. The eight bounds are stacked there in port order, port 0 at the
top, each 4.9 um high and 21.5 um wide, the area of its registers at half
density. A single 10 um band along the whole edge overflowed global
routing at 165% over the southern scoreboard macros and at the mouths of
the channel beside them (run record 07, which maps the overflow), because
the registers of ports 0, 1, 6 and 7 then sat beside the macros and their
wires to the port logic crossed them on M6. In releases 1.0 and 1.1 the
west ports keep no bound, since their registers sit beside the ingress
logic that they feed; the 1100 grade bounds them (section 17.6).

The table below gives, for each interface, the largest distance from a
pin to one of its registers and the worst slack of its port paths, from
the port report of run record 07 on the hand-off parasitics.

.. table:: Port registers

   =========  ====  =============  ===========  ===========
   Interface  Pins  Distance (um)  Setup at SS  Hold at FF
   =========  ====  =============  ===========  ===========
   ing0       130   104.7          +69.8 ps     +17.0 ps
   ing1       130   97.4           +112.1 ps    +17.1 ps
   ing2       130   89.2           +78.3 ps     +15.6 ps
   ing3       130   85.3           +38.9 ps     +17.8 ps
   cpl        17    17.3           +179.2 ps    +44.1 ps
   mc0        130   58.3           +60.1 ps     +55.0 ps
   mc1        130   47.2           +75.8 ps     +60.2 ps
   mc2        130   38.7           +78.9 ps     +49.0 ps
   mc3        130   32.1           +71.9 ps     +56.1 ps
   mc4        130   26.4           +80.8 ps     +51.7 ps
   mc5        130   38.1           +59.8 ps     +48.3 ps
   mc6        130   45.2           +57.5 ps     +49.7 ps
   mc7        130   51.7           +61.1 ps     +49.0 ps
   ack0       17    46.2           +270.0 ps    +20.8 ps
   ack1       17    37.5           +235.2 ps    +25.4 ps
   ack2       17    29.6           +248.5 ps    +22.8 ps
   ack3       17    25.7           +248.8 ps    +22.8 ps
   ack4       17    32.9           +229.9 ps    +25.6 ps
   ack5       17    40.7           +249.7 ps    +26.1 ps
   ack6       17    48.8           +261.1 ps    +25.1 ps
   ack7       17    56.0           +259.9 ps    +24.5 ps
   reg        83    48.6           +1,794.0 ps  +16.4 ps
   =========  ====  =============  ===========  ===========

The multicast and ack registers of the outer ports lie furthest from their
pins, up to 58.3 um for port 0, whose pins face the northern scoreboard
row. Without the bounds (run record 06) they lay up to 196 um from their
pins. The ingress input registers sit beside the ingress logic, up to
104.7 um from the west pins. Every port meets its budget at SS and FF.

10.6 Spare cells
----------------

Spare cells serve metal-only changes after release, such as a new register
bit with its load condition, or a changed condition in a scoreboard, an
agent port, the epoch table or an ingress port. Such a change takes one
flop and up to three gates of two to four inputs, and a compare or count
bit takes an XOR. A cluster serves two changes, so it holds two scan flops
(SDFHx1), two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, two INVx2 and
a BUFx2, with one TIELO that ties every input, 13 cells in all.

A change must find its cells within a short wire of the logic that it
changes, about 30 um, where a wire adds a few picoseconds at SS. The core
is divided into tiles of 31.5 x 24.8 um, and every tile with 40 registers
or more gets a cluster at the median position of its registers, placed by
query of the placed database before the clock tree. A further cluster on
``mgmt_clk`` sits at the median of the register bridge's registers. The
flops take their cluster's clock and are timed like every other register.
The clusters of run record 07 are listed below by unit, with the distance
from each unit's registers to the nearest cluster.

.. table:: Spare cell reach

   ============  =========  ==============  ==============
   Unit          Registers  90% within      All within
   ============  =========  ==============  ==============
   agent ports   7,344      19.0 um         28.5 um
   scoreboards   1,936      20.4 um         30.5 um
   ingress       1,576      19.0 um         26.1 um
   order queue   746        20.4 um         24.6 um
   epoch table   516        24.9 um         29.6 um
   completion    634        20.1 um         25.3 um
   registers     94         12.7 um         18.3 um
   bridge        153        20.4 um         26.5 um
   ============  =========  ==============  ==============

The layout holds 29 clusters of 377 cells, 58 of them flops, about 0.7% of
the cells. Release 1.1 is made on these spares (section 16).

11. Power grid
==============

The grid is listed below by layer. The block's supply pins are on M9, and
the macros' M4 supply pins join the M5 straps in a macro grid. The via
arrays between the M6, M7 and M8 straps keep a cut pitch that meets the V6
and V8 spacing.

.. table:: Power grid

   =====  ============  ==========  ==========  ===================
   Layer  Use           Width (um)  Pitch (um)  Signal tracks taken
   =====  ============  ==========  ==========  ===================
   M1     cell rails    0.018       0.54        rail tracks only
   M2     cell rails    0.018       0.54        rail tracks only
   M5     straps        0.12        5.4         7%
   M5     macro grid    0.12        1.512       over the macros only
   M6     straps        0.288       5.4         14%
   M7     straps        0.544       10.8        14%
   M8     straps        1.6         21.6        power only
   M9     straps, pins  1.6         21.6        power only
   =====  ============  ==========  ==========  ===================

Static IR drop is at most 3% of the supply on each rail, at the workload's
activity with 2 mW added for each SRAM. Sign-off adds the 2 mW to each
SRAM's own Liberty power, about 5.5 mW at the workload, so the 18 SRAMs
account for 135.3 mW of the block's 153.8 mW in run record 07, about
10.7 mA each at 0.7 V, drawn through their M4 pins and the macro grid.
These figures rest on the SRAMs' typical-only views and are estimates. The
block is flat, so the whole 3% belongs to it. At the core's M5 pitch each macro's
rails met only one or two straps of each net, and the drop read 3.34%, so
the macro grid has its own M5 pitch of 1.512 um, which gave 2.60% (run
record 06).

Every gap left in the rows after placement and repair is filled with the
kit's decap cells ahead of detailed routing, because they carry M1 shapes
that the router must see, and plain fillers close what the decap widths
leave. Run record 07 holds 46,592 decap cells of 8,732 um2, most of them
DECAPx10 and DECAPx2. Each cell's capacitance between the rails was
simulated from the kit's extracted netlist at TT, 0.7 V and 25 C
(``make decap-capacitance``), from 0.56 fF for DECAPx1 to 5.36 fF for
DECAPx10, and the decap of the block totals 136.9 pF. Their leakage is
about 25 pA a DECAPx10, and the Liberty views carry no decap cell, so the
power figure leaves them out.

12. Clock structure
===================

``clk`` enters on the south edge at about 59% of the core width, in the
group of clock and reset pins that starts at 58.5%, between the register
and test pins. Its tree is routed on M5 to M7. In run record 06 it has 850
buffers in nine levels and drives 12,928 registers, directly or through 228
clock gates, and the 36 SRAM clock pins (``rclk`` and ``wclk``, 25 fF each).
Each macro gets its own BUFx16f leaf buffer on the register tree, which
drives both of its clock pins, because a smaller driver misses the 60 ps
clock-pin slew at typical (Gossamer-IVH design review, R12). The buffer is
tapped so that the macro's clock arrives about 10 ps ahead of the
registers' mean at the slow corner, which eases the macros' 50 ps hold.

The 60 ps limit at typical is sign-off's own, and its clocks check measures
the slew at the registers' clock pins. The constraints set no slew limit on
clock paths, so the project has no slew script of its own. The tree builder
is given a leaf slew of 60 ps and a skew of 40 ps, and the routed tree of
run record 06 read 40.0 ps of clock-pin slew at typical and 24.2 ps from the
mean arrival at the port registers, within sign-off's window. ``mgmt_clk``
enters beside ``clk`` and drives a tree of 19 buffers to the 82 registers of
the management domain (the 79 scan flops of the bridge's management half,
the two stages of its reset synchronizer and the lockup latch) and to its
two clock gates.

Hold repair aims at 15 ps of slack at FF, once after the tree and again on
the global routes, because extraction takes a few picoseconds of it back.
The whole sign-off of run record 07 read +10.1 ps of hold slack at FF.
Flat timing of a die has read hold inside a block 4 to 6 ps worse than the
block alone, so die integration can rely on the block's signed-off hold
slack less 6 ps, +4.1 ps, and must repair any path that reads less.

13. Scan
========

Full scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
stitched by location after the first global placement and balanced within
1%. The stitch of run record 06 put the 12,999 scan flops into seven chains
of 1,625 and one of 1,624, which the floorplan check and the scan shift
simulation both read. Within 1% chains may differ by 16 flops, and a load
takes 1,625 shift cycles, 16.3 us at 100 MHz. The chain that holds the 79
management-domain flops (chain 3 in run record 06) starts with them and
crosses into the fabric domain once, through one DLLx1 lockup latch clocked
by ``mgmt_clk``, which holds the bit for half a shift period against the
skew between the two trees. Only the four reset synchronizer stages stay
out of the chains, because they have asynchronous resets. Each first stage
of an ``ivh_sync`` is followed in its chain by its own second stage, so no
chain ends on one, and it drives only that stage over a short wire to keep
its full settling time. ``scan_en`` gets its own buffer tree, of 1,093
buffers at the stitch of run record 06, and each ``scan_out`` pin is driven
through an AND with ``scan_en``, so it holds 0 outside shift.

14. Verification
================

14.1 Reference model and testbench
----------------------------------

The specification and a cycle-level reference model in SystemVerilog come
before the RTL. The self-checking top-level testbench is written from the
specification by someone other than the RTL's author. It runs agent models
with their own credit and ack timing and compares what every agent port
receives with the reference model. The order between ingress ports is free,
so every agent port must see the order of the first, with each ingress
port's own order kept. Latency and throughput are also checked by the
testbench's own assertions, so the netlist runs measure them too. The runs
are listed below.

.. table:: Testbench runs

   ========================  ====================================================  ========================================
   Run                       Stimulus                                              Checks and figures
   ========================  ====================================================  ========================================
   ``+test=workload``        1,200 messages on each ingress port, every agent      ``FIGURE messages_per_16_cycles`` at
                             port enabled with a credit limit of 48, acks held     least 15 over epochs 96 to 288, round
                             until the window is full                              robin, activity for power
   ``+test=latency``         no contention: a sync sharing its epoch, the          ``FIGURE ingress_latency_cycles`` at
                             sync-alone case (R9), two syncs in a row, the         most 10, ``FIGURE sync_latency_cycles``
                             oldest ack held back (R11), a sync from each          at most 8
                             ingress port
   ``+test=fabric_reset``    ``rst_n`` at 4 cycles from power-up, 12 times in      reset values, no ack or credit of the
                             mid-traffic swept over a register write and read,     reset counted, pending access performed
                             a read pending at the reset, an access right after    after the release
                             the release, then both resets in each order and
                             together
   ``+test=mgmt_reset``      ``mgmt_rst_n`` at 4 cycles, 24 times swept over a     traffic unchanged, first access after
                             register write or read, with traffic                  the release correct
   ``+test=errors``          wrong acks on a reopened word (R5), each drop rule    error flags, correct traffic unchanged
                             on every port, wrong acks in traffic, stray
                             credits, refused writes, an event racing its
                             clearing write, acks for a window from before a
                             fabric reset
   ``+test=credits``         a slow port with a limit of 2, its credits held, a    lag of 2 to 8 messages, head held by a
                             credit limit of 0, over 64 epochs then idle,          full skid, never more than the limit
                             traffic behind a port without credits                 outstanding, refused writes (S1),
                                                                                   recovery by fabric reset
   ``+test=window``          over 256 epochs with wrap, a full window with a       order, completions, ``EPOCH`` and
                             sync held at an ingress port, acks newest first,      ``STATUS`` while retired syncs drain
                             release one epoch at a time, most of a window         (R1, R4)
                             retiring at once past the slot wrap, 63 syncs
                             behind one held epoch
   ``+test=races``           the 15th invalidation issued as the last ack of 14    completions wait for every ack (R2,
                             arrives, a closing sync racing its last ack,          R3), bypass
                             back-to-back acks of count 1, partial acks out of
                             epoch order
   ``+test=enables``         acks on disabled ports, enable changes after a        refusals and ``WRITE_ERROR`` (R10, S1),
                             final sync, writes while an epoch is open or          stale acks and credits flagged
                             credits are out, ingress enables in traffic, stale
                             acks and credits after a fabric reset (S2)
   ``+test=isolation``       a port whose agents stop acking                       completions in order after the clear,
                             and returning credits isolated with a sync waiting,   refusals and ``WRITE_ERROR`` (I1, I2,
                             the clear in the cycle of an issue, an ack, a credit  I9), ``STATUS``, ``EPOCH``,
                             and a retirement, a clear and a set in one write,     ``CREDIT_OUT_P`` and error flags
                             enables and limit writes while the port is busy and   against the model, the port's
                             once it is empty, its acks and credits afterwards,    scoreboard words reused (I3)
                             its agents reset and the port enabled again, every
                             port cleared in traffic, a fabric reset while a
                             port is isolated
   ``+test=random``, twice   three phases of random port enables, credit limits    reference model, register values
                             from 2 to 40, partial acks, gaps and register reads
   ========================  ====================================================  ========================================

The runs from ``+test=fabric_reset`` on take the seeds 3 to 11 in turn, and
the two reset runs drive the resets at the minimum lengths of section 8.3.
The isolation run takes seed 12. Since release 1.1 the enables run expects
a clear of a port with credits out to be accepted, a set with credits out
to be refused and a set after the credits return to be accepted
(Gossamer-IVH design review, I5).
Sign-off repeats every run on the synthesized and the final netlist from
three random start states and from all ones. The runs stay under 40
seconds together, because sign-off repeats them on both netlists and for
every mutant, and they took 5.8 s on the RTL in the sign-off of run record
06. With the isolation run, the twelve runs of the release 1.1 configuration
took 11.6 s on the patched RTL (``make bench-isolation``, run record 09).

Release 2.0.1 added the stimulus and checks below, each at the end of its
run, so that every fault that the mutation check had left to the phase of
one random run is met by design, on every port, slot or phase where it can
sit. Nothing was removed, and each run keeps its name, its earlier stimulus
and its checks. The twelve runs took 13.6 s together on the RTL, against 9.4 s before
(run record 11).

.. table:: Additions of release 2.0.1

   ========================  ===================================================  ==================================================
   Run                       Added stimulus                                       Added or stricter check
   ========================  ===================================================  ==================================================
   ``+test=latency``         eight rounds of 64 epochs, each an invalidation      a sync must not complete before its held ack, so a
                             closed by a sync, in which one agent of one port     scoreboard that marks a slot complete early fails
                             acks epoch n only after epoch n + 1 is acked; over   (added); every held ack's sync within 8 cycles
                             the rounds every port holds the last ack in every
                             one of the 64 slots
   ``+test=credits``         each port in turn holds its credits at a limit of    the held port sends exactly its limit and every
                             1 to 3 until its skid is full; three rounds in       other port receives exactly the limit plus the
                             which every port has its own turnaround T and a      skid depth (added); a port sends in cycle N only if
                             limit below, at and above T + 3, with each port's    sends to N - 1 less credits to N - 3 are under its
                             credits held for 32 cycles in turn                   limit, and must send then when it is behind
                                                                                  another port (stricter than the model's count)
   ``+test=mgmt_reset``      160 register accesses at 16 phases of ``mgmt_clk``   read data, error bits, ``reg_ack`` in the fifth
                             against ``clk``, both for the request and for the    ``mgmt_clk`` cycle, and the ``clk`` cycle in which
                             acknowledge's return: accepted, refused and          each access is performed, seen on ``ing3_ready``
                             clearing writes and reads of known values            (added; section 6.1 of the interface specification)
   ``+test=fabric_reset``    three fabric resets, with a ``CTRL`` write whose     ``ing0_ready`` first high at edge 19, 19 and 20,
                             request reaches the fabric side at edge 16, 17 and   that is no access in the 17 cycles from the
                             18 after the synchronizer takes the release          synchronizer's edge (added; section 8.1)
   ``+test=isolation``       port 4 isolated at its limit while messages still    the cycle of each clearing write seen directly: the
                             enter its skid, ``STATUS`` and a refused limit       head moves and the cleared port takes exactly the
                             write before each credit that drains it              messages issued up to that cycle (added); the model
                                                                                  counts an isolated skid's contents, so ``STATUS``
                                                                                  and the limit rule are judged throughout and a
                                                                                  port that sends past the count fails (stricter than
                                                                                  the bound of 7 late messages)
   ========================  ===================================================  ==================================================

Release 2.1's testbench (``eco/flush/tb.patch`` and ``eco/flush/model.patch``)
keeps every run of release 2.0.1 with its stimulus and checks and adds the
flush at the end of the isolation run, since sign-off takes at most twelve
runs. After every step the run reads ``STATUS``, ``EPOCH``,
``CREDIT_OUT_P``, ``WRITE_ERROR``, ``ACK_ERROR`` and ``CREDIT_ERROR``
against the model.

.. table:: Additions of release 2.1 to the isolation run

   =========================  ==================================================  ==================================================
   Case                       Stimulus                                            Check
   =========================  ==================================================  ==================================================
   full skid at limit 0       port 5 isolated with a full skid; a flush naming    the refused flush sets ``WRITE_ERROR`` and flushes
                              ports 2, 5 and 7 while port 2 carries traffic,      nothing; ``STATUS.idle`` reaches 1 after the
                              a limit write, then the flush of port 5; port 7     flush; port 5 receives only messages ordered
                              enabled, port 5's agents reset and it is enabled    after its enable and none of its old skid
                              again
   agents that hold credits   port 4 at a limit of 12 isolated and flushed at     every credit and ack is dropped and flagged, and
   (P1)                       once; its agents then return 12 credits and their   ``CREDIT_OUT_4`` reads 0; port 4 is enabled again
                              acks
   flush against a credit     one port for each offset of a credit from W - 2     a credit at W - 2 gives one message on
   and a send                 to W + 5, each at a limit of 2 with a full skid     ``mcP_valid``, in W + 1; none from W - 1 on; a
                                                                                  credit in W is counted, one from W + 1 on sets
                                                                                  ``CREDIT_ERROR``; every other port receives
                                                                                  exactly the limit plus six, so the free counts of
                                                                                  ports flushed before were refilled
   flushes that change        port 7 disabled at idle, a write of 0 and one of    nothing changes; each enabled port named with
   nothing                    0xFFFFFF00 during traffic, then each enabled        port 7 is refused whole with ``WRITE_ERROR`` set
                              port named together with disabled port 7
   fabric reset               three fabric resets meeting a flush that names      performed again after the release on the reset
                              enabled port 0 and port 7; a flush of every port    values, so ``WRITE_ERROR`` stays clear; no
                              after a reset                                       register changes
   management reset           three management resets during a flush of a         the write may or may not be performed, and the
                              port at limit 0 with a full skid, once also         repeated write gives the same state
                              naming an enabled port
   errors run (P4)            the write of all ones to 0x0060 with every port     refused, ``WRITE_ERROR`` set, in the model
                              enabled
   =========================  ==================================================  ==================================================

The register port's figures place W about four ``clk`` cycles ahead of the
bench's view of the access, so the model is told W before it happens and
the bench never looks inside the design. No register read can fall within
30 cycles of W, so the cycles W + 2 and W + 3 of section 6.5 of the
interface specification are judged through the credit outcomes and
``mcP_valid`` to the cycle, and through ``CREDIT_OUT_P`` and ``STATUS``
only at the next reads. On release 2.0.1's RTL the flush run fails with
42 errors, the first a refused flush whose ``WRITE_ERROR`` reads 0 (run
record 12).

The bench derives the cycle in which each register access is performed from
the ports alone, using the figures of section 6.1 of the Gossamer-IVH
interface specification, and the isolation run uses it for the clear. A
release that adds a station on the register path or between issue and
``mcP_valid`` changes these figures in the interface specification and the
testbench together.

The errors run sweeps an ack error event across the whole access of its
clearing write, and the model holds set every bit whose event falls in the
last 12 ``clk`` cycles before the acknowledge is sampled, three
management periods (Gossamer-IVH interface specification, section 6.1).
The run must place at least 4 events there, and it places 13. This rule
catches a bridge that performs an access more than once or too close to
its acknowledge, which the mutation check planted in the bridge's state
register. A testbench may not reach inside the design, so the assertion
that no skid pointer reaches the codes 6 and 7 at ``SKID_DEPTH`` 6 stands
in the RTL's own checks, which every run of the testbench executes. It was
seen to fail, in every run, on a copy whose write pointer wrapped at 6.

Three mutants of the release draw survive the testbench, 27 of 30 in the
whole group and 20 of 20 in the control group being caught at 0.909 ns
with the testbench alone (run record 11), as at 1.0 ns in run record 07. No
port or register shows them under the conditions that this specification
sets, for the reasons below, but no formal run has proved it: equivalence
runs of the order queue with its SRAM model, of the whole hub and of the
register bridge, and a model check of the bridge at the specified clock
ratio and reset lengths, ended without an answer within 8 to 15 minutes.

Release 5.0 answers these survivors anew (section 22.6.1).

.. table:: Surviving mutants

   ===================================  ============================================================
   Mutant                               Why no port or register shows it
   ===================================  ============================================================
   queue SRAM read enable stuck at 1    the queue uses the read word only in the cycle after a read
                                        that it asked for, when both designs read the same word; the
                                        extra reads cost power only
   acknowledge synchronizer not reset   at the minimum reset lengths of section 8.3 the acknowledge
                                        is low before the management reset releases
   complete bits of one scoreboard not  every slot's complete bit is written by the issue that opens
   reset                                the slot, and retirement reads it only while the slot is
                                        closed
   ===================================  ============================================================

14.2 Protocol models
--------------------

Ordering, epochs and completion are the block's main job, so two Murphi
models check the protocol ahead of the RTL. ``make model`` runs both with
Rumur outside CI. Each model has switches that turn one fix off, and with
each switch it must fail on the property named for that fix.

The message model has two ingress ports, two agent ports, epochs closed at
2 invalidations and a window of 2 epochs numbered modulo 4, and its agents
acknowledge in any epoch order and in partial counts. It checks per-port and
global order, epochs, that a sync completes to its requester, in order, only
after every earlier invalidation is acknowledged, that no sync entry is
overwritten, that the window holds, and that every sync completes. It leaves
out cycle timing, credits, resets, wrong acks and enables.

The scoreboard pipeline model follows one agent port with two agents cycle
by cycle through the ack register, the SRAM read, the bypass register, the
fresh and complete bits, the epoch table, the retire pointer, the west-bound
station and the completion unit, with the same epoch sizes and ack counts up
to 3, so that wrong acks can overrun. It checks that only closed and fully
acknowledged epochs retire, that the complete bits and words match the acks
taken, that each drop decision matches the reference and that a sync
completes within its bound. The decisions below were taken in the models and
are part of this specification:

- the drop test compares the old nibble with the issued count less the
  ack's count (section 4.2),
- the epoch table keeps each slot's epoch number for the drop test,
- sync-less epochs are released in passing (section 4.4),
- a slot is released at the read of its sync entry, never at retirement.

14.3 Protocol model results
---------------------------

Both models pass under ``make model`` (rumur 2025.02.02, four threads).
The message model explores 3,595,776 states in about 108 s, and the
scoreboard pipeline model 691,555 states in about 23 s. The sizes are
the smallest at which requests collide: two requesters on two ingress
ports, one agent on each of two agent ports, an epoch closed at 2
invalidations and a window of 2 epochs with epoch numbers wrapping at 4.
The pipeline model covers one agent port with two agents and at most one
wrong ack a run. It checks deadlock, the complete bits and the latency
bound, but not the liveness of every sync, whose pass alone took 180 s of
a 208 s run.

Both models cover the agent port isolation of release 1.1. In the message
model either agent port can be disabled at any step and enabled again at
idle. A disabled port takes no new message and counts as complete for
retirement, its skid sends what it held, and the hub drops its agent's
acks. The model checks that an epoch retires only once every enabled port
has acknowledged it, that syncs still complete in order and only after
every earlier invalidation is acknowledged on the enabled ports, and that
every sync completes. It also checks that a port enabled again receives no
ack that its agent owed from before the clear, which holds only because
its agents are reset or drained first (Gossamer-IVH design review, I3).
In the pipeline model the enable of its one port can be cleared in any
cycle, together with an issue, an ack or a retirement, and set again at
idle in a cycle without an issue, while the other seven ports are taken as
complete. It checks that an ack which arrives in the cycle of the clearing
write or later is never counted, that an earlier ack still follows the
drop rules of an enabled port, that a closed epoch never holds the retire
pointer once the port is disabled, and that a sync held only by the port
completes within the same bound as after a last ack. A word that no ack
can reach, and the reference counts of a disabled port, are left
undefined, so that any read of one fails the run, which shows that a port
enabled again at idle needs no clearing of its words.

Neither model covers credits, the credit limit rule of a busy port, the
write rules and error flags of the register unit, the one-cycle lag of
``STATUS.idle``, the register port or resets, which the testbench covers.
The message model sends a disabled port's held messages in the step that
disables it, and its agent then owes nothing, so the timing of those
messages and of the dropped acks is left out. The pipeline model follows
one port, and its agents send no ack after the cycle of the clearing
write. The count of an owed ack once its epoch number is reused follows
from the failing switch, not from the drop rules of the hub, which the
message model does not contain.

``make model-bugs`` turns each review fix off in turn (R1, R2, R3, R4, R5
twice, R11 and serial completion), and three more switches enable a port
again while its agent owes acks, keep retirement waiting on a disabled
port and count an ack on a disabled port. Each must fail its named
property, and all eleven do. The models settled the following points,
which this specification states in its sections on the scoreboard and
completion.

- Completion releases every retired epoch up to and including the first
  that holds a sync in one cycle. Handling one epoch a cycle made a sync
  behind k epochs without syncs k - 1 cycles late.
- With that completion the sync-alone case of design review R9 completes
  in the same cycle as a sync that shares its epoch, one cycle inside the
  plan's budget.
- The epoch table keeps the upper bits of each slot's epoch number, since
  otherwise an ack for epoch e + 64 is counted against epoch e.
- The fresh bit is taken as it stands in the update cycle, not as at the
  SRAM read, and the drop test never uses the 4-bit sum, which wraps. The
  RTL reads the bit in the read cycle together with an open of the same
  epoch and a pending clear of the same slot at the edge that ends it,
  which gives the same value.
- Pointers carry one bit more than the slot index, because a whole window
  can retire in one cycle.
- An ack that breaks an agent's own count but passes the drop rules is
  counted, and its epoch then never completes. Only a fabric reset
  recovers the hub, which the interface specification states.

14.4 Project checks
-------------------

The sign-off command covers the testbench on the RTL and both netlists,
coverage, mutants, equivalence, crossings, timing, the clock-pin slew, the
layout and IR drop. The project's own scripts cover the rest: a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, the SLVT share, the floorplan and
scan rules on the placed design, and the bus plan against the routed
design. Release 3.0 adds the slew and latency of every register file clock
pin at each corner, the power by group at the workload, the fold's byte
comparison and the abstract against release 2.0.1's (section 20). Each
script is seen to fail once on a bad input from ``tests/cases``.

15. Sign-off targets
====================

The targets below come from the requirements and the locked sign-off
limits of each grade. Timing is signed off at SS, 0.63 V and 100 C with 5%
OCV, hold also at FF, with the 10% derate on the SRAMs. The fabric port
budgets are shares of the fabric period, and section 17.2 gives them in
picoseconds for both grades.

.. table:: Sign-off targets

   ====================  ======================================================  ====================================
   Target                Value                                                   Judged by
   ====================  ======================================================  ====================================
   fabric clock          1.1 GHz (0.909 ns) in the 1100 grade, 1.0 GHz in        sign-off timing
                         releases 1.0 and 1.1, setup uncertainty 30 ps, hold
                         8 ps
   management clock      250 MHz, setup uncertainty 100 ps, hold 8 ps            sign-off timing
   scan shift            100 MHz on both clock pins, ports at 30% of the period  sign-off timing, ``shift``
   ingress ports         50% of the fabric period in, and out for                sign-off timing
                         ``ingN_ready``
   ack returns           45% of the fabric period in                             sign-off timing
   multicast ports       55% of the fabric period out, 50% in for                sign-off timing
                         ``mcP_credit``
   sync completion       40% of the fabric period out                            sign-off timing
   scan pins, ``func``   30% of the fabric period in and out                     sign-off timing
   register port         1.6 ns in and out, on ``mgmt_clk``                      sign-off timing
   port drive and load   BUFx2_ASAP7_75t_R, 5 fF                                 sign-off timing
   crossings             at most one fabric period, no hold check                sign-off timing
   hold slack            at least 10 ps at every corner in the 1100 grade, at    sign-off goals, sign-off timing
                         least 0 ps in releases 1.0 and 1.1, after the 8 ps
                         uncertainty
   clock-pin slew        60 ps at typical, sign-off's limit                      sign-off clocks
   SLVT cells            at most 25% of cells, for the server power budget       SLVT share script
   static IR drop        1100 grade: at most 2.55% on VDD and 2.30% on VSS,      sign-off IR, and ``make
                         2.2 mW for each SRAM. Releases 1.0 and 1.1: at most     check-ir-rails`` for VSS
                         3% per rail, 2 mW for each SRAM
   routing               signals on M1 to M7, M8 and M9 power only               sign-off routing, floorplan check
   size                  about 50,000 cells, synthesized cells at most 1.5       sign-off
                         times the locked size of 100,000
   throughput            at least 15 messages in 16 cycles                       ``bench_messages_per_16_cycles``
   ingress latency       at most 10 cycles                                       ``bench_max_ingress_latency_cycles``
   sync latency          at most 8 cycles                                        ``bench_max_sync_latency_cycles``
   utilization           46% at RTL freeze, each zone under 60% at placement     floorplan check
   scan                  eight chains within 1%, one lockup latch                floorplan check, scan simulation
   die area              at most 26,606 um2, the frozen outline                  sign-off goals
   footprint             1100 grade: outline, pins and pin order of release      sign-off's frozen check
                         1.0
   ====================  ======================================================  ====================================

Releases 1.0 and 1.1 were signed off against the targets of the 1.0 GHz
grade, release 1.1 in a configuration of its own (section 16.3). Releases
2.0 to 2.1 were signed off against the locked limits of the 1100 grade
(section 17.1), and release 3.0 against those of its low-power build,
which add a power goal (section 20).

16. Release 1.1
===============

16.1 Change
-----------

Release 1.1 lets software isolate an agent port whose agents have stopped,
without a fabric reset (Gossamer-IVH interface specification, section 6.4).
It changes two rules of the register unit, ``ivh_regs``. A ``CTRL`` write is
refused only for an agent port enable that it sets, so a clear is taken at
any time, and a credit limit write is refused also while its port is busy.
The other units already treat a disabled port as isolation needs:

- the fan-out leaves it out of the issue decision and writes nothing to its
  skid,
- its skid still sends what it holds as credits return,
- its scoreboard drops its acks and keeps applying every issue,
- the retire pointer counts it as complete (section 4.4),
- its busy signal, which the register unit already takes for
  ``STATUS.idle``, keeps the hub from idle while it holds a message.

The RTL of release 1.0 stays as released, so that release 1.0 still builds
and signs off from the same checkout. The change is a patch of ``ivh_regs``
in ``eco/isolation/``, applied into a build folder of its own for
synthesis, the testbench, equivalence and sign-off.

16.2 Metal-only change
----------------------

Release 1.1 keeps every instance of release 1.0 in place, with its fill,
decap and M8 and M9 power straps, and changes only metal and via
connections. The scripted stage ``make eco-isolation`` starts from the
routed database of release 1.0 that ``make final`` rebuilds from the
committed files, applies the committed edit list, routes the touched nets
again and stops if any cell was added, removed, moved or resized. The edit
list is written by a script from the release netlist, its DEF and the
setup slack of each port enable's branches, and ``make
check-isolation-edits`` writes it again from the rebuilt layout and
requires it to be the same.

The clear rule needs no gate. Each port's term of the ``CTRL`` check is an
AO332 whose product of the enable and its data bit, with both high, accepts
an unchanged enable. Moving that product's data-bit pins onto the enable
makes it accept every write that leaves the enable set or clears it, which
is the rule of section 16.1. The busy term takes two spare gates a port: a
NAND of the port's empty-skid test and its idle output register, in a
cluster beside the port's registers, and a NOR of that with the enable, in
a cluster beside the register unit. The NOR's output replaces the disabled
enable in the limit gate's enable and in the next state of the write error
flag. Port 7 has no net that holds its whole empty-skid test, so it takes
three gates. The port's state is taken from the branches that run to the
idle test, because the registers' own outputs drive the ``mc`` ports, and
the enable from the branch of its tree with the most setup slack. On those
outputs a first mapping lost 168 ps on ``mc1_valid``, and on the tightest
enable branch it lost 38 ps on the port enable bus. The spare use is
listed below, from ``make report-isolation`` on the layout of run record
09.

.. table:: Spare use of release 1.1

   ================================  ==============================================================
   Item                              Release 1.1
   ================================  ==============================================================
   spare gates used                  17 (9 NAND2, 8 NOR2) in 8 clusters, tiles 2_0 to 5_0 in the
                                     centre of the core
   pins of existing gates moved      25 (15 for the clear rule, 10 for the busy term)
   spares left                       331 of 348, and in each cluster that served at least one
                                     NAND2 or NOR2, the AOI21, OAI21, XOR2, both inverters, the
                                     buffer and both flops
   nets rerouted                     71, 17 of them new
   masks changed                     M1 to M7 and V1 to V6; M8, M9 and the base layers unchanged
   ================================  ==============================================================

The changed paths must keep a setup slack of zero or more at SS and a hold
slack of 10 ps or more at FF, with the uncertainties of the locked limits,
so that the margin that section 12 gives die integration still stands. The
worst slacks of both releases are listed below, those of release 1.0 from
run record 07 and those of release 1.1 from run record 09. The changed
paths are every path through a used spare, a moved pin or the driver of a
net that gained a load.

.. table:: Slack of both releases

   ============================  ===========  ===========
   Path                          Release 1.0  Release 1.1
   ============================  ===========  ===========
   worst setup at SS, ``func``   +38.6 ps     +38.8 ps
   worst hold at FF              +10.1 ps     +11.4 ps
   changed paths, setup at SS    n/a          +54.5 ps
   changed paths, hold at FF     n/a          +42.3 ps
   ============================  ===========  ===========

16.3 Sign-off
-------------

Release 1.1 has a sign-off configuration of its own. It includes the locked
limits of release 1.0, is frozen against the routed database of release
1.0, and keeps its placement, base layers, pins, pin order and outline. It
proves the changed netlist equivalent to a synthesis of the patched RTL, in
the strict equivalence job too, and runs the testbench with the isolation
run on that netlist. Its planted faults undo the clear rule and the busy
term of the limit rule (Gossamer-IVH design review, I2 and I5), and those
of release 1.0 are planted again in it. Mutation and coverage run on the
patched RTL at the bars of release 1.0, and the hand-off views, the LEF
pins and the bus plan are checked on the changed layout as for release 1.0.

17. Speed grade 1100 (release 2.0)
==================================

17.1 Grade
----------

The 1100 speed grade runs the fabric clock at 1.1 GHz, a period of
0.909 ns, which is one quarter of the 4,400 MHz memory clock of DDR5-8800
systems. It is release 2.0 and the level ``ivh_hub_1100``, with the
sign-off configuration ``signoff/ivh_hub_1100.toml`` and the locked limits
``signoff/ivh_hub_1100.limits.toml``. ``clk`` keeps 30 ps of setup and
8 ps of hold uncertainty, ``mgmt_clk`` stays at 4.0 ns and scan shift at
10 ns, and every crossing and reset path is bounded to one fabric period.
The targets stand in section 15, and the sections below derive those that
change with the period.

From release 2.0 on, ``make signoff`` signs off the 1100 grade, and the
levels of releases 1.0 and 1.1 are retired. The isolation change is in the RTL,
so release 1.1's patch of the register unit no longer applies, release
1.0's enables run fails on the new clear rule, and release 1.1's edit list
maps onto release 1.0's netlist, which this revision no longer builds
(Gossamer-IVH design review, G4). Release 1.0 is rebuilt from a clean
clone of its release commit e3da2ae with ``make signoff``, and release 1.1
from one of 821e7d5 with ``make signoff-isolation`` (run records 08 and
09).

17.2 Budgets
------------

The fabric port budgets keep the 1.0 GHz grade's share of the period,
because the request concentrators and the agent distribution tree run on
the same faster clock. The register port runs on ``mgmt_clk`` and keeps
its 1.6 ns. Each budget is listed below with its derivation.

.. table:: Budgets of both grades

   ===================================  =======================  =============  ==========
   Budget                               Share                    1.0 GHz grade  1100 grade
   ===================================  =======================  =============  ==========
   ``ingN_valid``, ``ingN_msg`` in      50% of the period        500 ps         454.5 ps
   ``ingN_ready`` out                   50% of the period        500 ps         454.5 ps
   ``ackP_*`` in                        45% of the period        450 ps         409.1 ps
   ``mcP_credit`` in                    50% of the period        500 ps         454.5 ps
   ``mcP_valid``, ``mcP_msg`` out       55% of the period        550 ps         500.0 ps
   ``cpl_*`` out                        40% of the period        400 ps         363.6 ps
   scan pins in ``func``                30% of the period        300 ps         272.7 ps
   register port in and out             fixed, on ``mgmt_clk``   1.6 ns         1.6 ns
   crossings and reset paths            one period               1.0 ns         0.909 ns
   every port in ``shift``              30% of 10 ns             3.0 ns         3.0 ns
   SRAM power for the IR check          scaled with the clock    2 mW each      2.2 mW each
   ===================================  =======================  =============  ==========

Block and die grid together keep 3% a rail, since their drops add. At
1.0 GHz the block read 2.59% on VDD and 2.36% on VSS (run record 07),
which left the die grid 0.41% and 0.64%. At 1.1 GHz every current grows by
about 10%, so the die grid needs 0.45% and 0.70%, and the block keeps the
rest, as listed below.

.. table:: IR drop shares

   =====  ===================  ===================  =================================
   Rail   Die grid at 1.0 GHz  Die grid at 1.1 GHz  Block limit of the 1100 grade
   =====  ===================  ===================  =================================
   VDD    0.41%                0.45%                2.55%, locked
   VSS    0.64%                0.70%                2.30%, this specification's bar
   =====  ===================  ===================  =================================

Release 1.0's block with 10% more current would read about 2.85% on VDD
and 2.60% on VSS (Gossamer-IVH design review, G2), above both limits, so
the grade must take about 0.3% off each rail inside the block. The closure
reads 1.95% on VDD and 1.56% on VSS, after the M8 straps were put at half
the M9 pitch (section 17.6, run record 10).

Hold slack of the block must be at least 10 ps at every corner, a locked
goal, because flat timing of a die reads hold inside a block up to 6 ps
worse than the block alone (section 12). The die can then rely on at least
4 ps.

17.3 Unchanged from release 1.1
-------------------------------

The function is exactly that of release 1.1, with the isolation of an
agent port (Gossamer-IVH interface specification, section 6.4) written into
the register unit's RTL (``rtl/ivh_regs.sv``) instead of a patch. The 18
macros, both modes, both clocks, the port names, the eight scan chains and
the units of sections 1 to 14 stay as they are, apart from the changes of
section 17.6. Every latency keeps its count in cycles (section 6), and the
credit loop keeps its T + 3 cycles (section 7.3), so software programs the
same limits in cycles. Throughput stays at least 15 messages in 16 cycles,
and SLVT cells stay at most 25%.

At release 2.0 the testbench and reference model were locked as they stood
at release 1.1 and ran at the design file's period of 0.909 ns, and all 12
runs passed on the RTL. Release 2.0.1 adds to them (section 18).

17.4 Footprint
--------------

The footprint is that of release 1.0: a die of 256.608 x 103.680 um with
the same outline, and every pin on the same edge, layer and place, in the
same order (section 10.3). The macro keeps the name ``ivh_hub``, so the die
takes either grade's views without a new floorplan. Sign-off's frozen check
holds pins, pin order and outline against release 1.0's layout, which
``make release10-layout`` rebuilds from its release commit e3da2ae. Inside
the outline the floorplan and placement are the grade's own.

17.5 Where each cycle goes
--------------------------

Release 1.0 signed off with +38.6 ps at SS, but repair stops once a path
meets its target, so many paths have less than 91 ps of slack, the
difference between the two periods, and fail at 0.909 ns. Two trials of run record 10
found them by class. Trial 1 re-timed release 1.0's routed layout under
the grade's constraints at SS, with its own slow-corner parasitics and
propagated clocks. It read -28.7 ps worst, with 34 endpoints below 0 ps,
where the same layout at 1.0 GHz reads +33.9 ps worst with 65 endpoints
under +91 ps. Trial 2 synthesized the RTL with the isolation change and
none of the cures at 0.909 ns, to 38,887 cells and 13,003 registers, and
timed its placement at SS with scan flops, clock gates, OCV and
uncertainty on ideal clocks. It read -30.2 ps worst and -166.0 ps in
total, with 9 endpoints failing, 7 in the retire search and 2 in the
scoreboard update. Carried on through the whole flow for reference, it
routed at +31.7 ps of setup and +12.4 ps of hold slack.

The classes are listed below. The 1.0 GHz and trial 1 figures are trial
1's worst slack of the class at each period, with the endpoints below 0 ps
in parentheses. Trial 2 gives the placed slack, and a class marked met had
no failing endpoint there. Internal paths lose 91 ps from the first figure
to the second, and port paths only their share of it.

.. table:: Where each cycle goes

   ===============  ==========================================  ========  ==========  =========  ================================  =================
   Class            Worst path                                  1.0 GHz   Trial 1     Trial 2    Cure                              Cycles kept
                                                                (ps)      (ps)        (ps)
   ===============  ==========================================  ========  ==========  =========  ================================  =================
   ingress input    ``ing3_valid`` to                           +33.9     -11.6 (2)   met        count neighbours formed from its  ingress 6 of 10
                    ``g_ingress[3].u_ingress.occupancy[5]``                                      register, west bounds
   retire search    ``g_port[7].u_scoreboard.set_valid_q`` to   +62.3     -28.7 (6)   -30.2 (7)  written slot kept decoded, eight  sync 7 of 8
                    ``u_retire.retire_epoch[2]``                                                 copies of the complete set
   ack update       ``ack_epoch_q`` to ``update_issued_q``      +63.6     -27.4 (21)  -25.9 (2)  none, the flow's repair           one cycle
                    through the epoch table read                                                                                   (section 4.3)
   credit loop      ``g_port[5].u_agent_port.output_valid`` to  +69.0     -22.0 (3)   met        next counts and compares formed   T + 3
                    ``below_limit``                                                              from the count and the limit
   reset to bridge  synchronized fabric reset to the register   +67.9     -23.1 (1)   met        none                              reset lengths
                    bridge's request synchronizer                                                                                  (section 8.3)
   port to valid    agent port to ``mcP_valid``                 +64.7     +23.8       met        none                              ingress 6 of 10
   port to message  agent port to ``mcP_msg``                   +76.5     +35.6       met        none                              ingress 6 of 10
   retire pointer   retire pointer loop                         +88.7     -2.3 (1)    met        none of its own                   sync 7 of 8
   issue to epochs  fan-out to the epoch table                  over +91  +40.0       met        none                              one issue station
   completion       inside the completion unit                  over +91  +13.4       met        none                              sync 7 of 8
   issue to boards  fan-out to the scoreboards                  over +91  +6.7        met        none                              one issue station
   ===============  ==========================================  ========  ==========  =========  ================================  =================

The ack update had 21 endpoints under +91 ps at 1.0 GHz, and the credit
loop 11. The ack update's path in the table is that of trial 2. At
0.909 ns the period leaves about 834 ps after the uncertainty and OCV of
section 4.3, so the planned complete-bit path of 806 ps keeps about 28 ps.
With the cures, trial 3 placed at +14.1 ps with no failing endpoint.

17.6 RTL and floorplan changes
------------------------------

Each change below cures one class of section 17.5, and none changes a
cycle count. The registers that they add or load differently are listed
below, with their flops in each copy of the unit.

.. table:: Changed registers

   ======================  =========================  =====  ==========================================
   Unit                    Register                   Flops  Change
   ======================  =========================  =====  ==========================================
   ``ivh_scoreboard``      ``written_decoded_q``      64     new, the written slot decoded
   ``ivh_scoreboard``      ``set_valid_q``            8      eight copies instead of one
   ``ivh_agent_port``      ``below_limit``,           3      loaded from compares formed ahead
                           ``none_outstanding``,             compares
                           ``one_outstanding``
   ======================  =========================  =====  ==========================================

Retire search. The scoreboard keeps the written slot also decoded, in a
64-bit register (``written_decoded_q``) loaded from ``update_slot``, the
update register that the loop starts with. It keeps its registered
complete set in eight copies (``set_valid_q``), one for each group of
eight slots. The complete bits that the retire search reads then pass no
6-to-64 decoder, and no copy drives more than eight merges. The bits still
act as if set at the write's edge (section 4.2). In trial 2 the worst path,
``g_port[7].u_scoreboard.set_valid_q`` to ``u_retire.retire_epoch[2]`` at
-30.2 ps, spent 260 ps buffering the fanout of 64 of ``set_valid_q``
before its first gate. Synthesis keeps every register, so the eight
copies are not merged again.

Credit loop. The agent port forms the three counts that a cycle can end
with (one more, one less and unchanged) and their compares
(``below_limit``, ``none_outstanding``, ``one_outstanding``) from the
count register and the limit alone. The credit test, which starts at the
east-edge registers ``output_valid`` and ``credit_q``, then passes only a
select. The loop stays T + 3 cycles, and a new limit still reaches the
compare one cycle after its write (section 7.3). Trial 1 read
``g_port[5].u_agent_port.output_valid`` to ``below_limit`` at -22.0 ps.

Ingress. The ingress port forms ``occupancy`` + 1 and ``occupancy`` - 1 from
the count register alone, so the port's valid passes only the select.
Every west port register is also held within about 20 um of its pins. The
floorplan gives each west pin group (ing0, ing1, the completion port, ing2,
ing3) a placement bound along the west edge, as tall as the group's pins
and 0.4 um more at each end, which is under half the 1 um gap between
groups so that no two bounds overlap. Each bound is as wide as its
registers need at half density. It holds the registers that take one of
the group's pins straight in or drive one through at most one gate, and
the ingress ``input_valid``, ``ready_q`` and ``occupancy`` registers that
the port's valid reaches through one select. Release 1.0 left these
registers unbounded, up to 104.7 um from their pins (section 10.5), and
trial 1 read ``ing3_valid`` to ``g_ingress[3].u_ingress.occupancy[5]`` at
-11.6 ps.

Scoreboard ack update. The update with its bypass stays one cycle and is
not pipelined (section 4.3). The RTL does not change, and the flow's
repair closes the -25.9 ps of trial 2's placement, from ``ack_epoch_q`` to
``update_issued_q`` through the epoch table read.

Completion. The path back west gets no station, since it read +13.4 ps in
trial 1, and the free cycle of section 17.7 stays unspent.

Power grid. Trial 3, with the cures and release 1.0's grid, read 2.85% of
static drop on VDD and 2.59% on VSS at 2.2 mW for each register file, as
the design review's G2 predicts. The worst points lie in the macro bands
along the north and south edges, 2.2% for the cells there, so most of the
drop is in the M7 and M8 runs to the nearest M8 strap rather than in the
macros' own M5 straps. M8 carries no signal, so its straps now run at
10.8 um pitch and 2.0 um wide, half the M9 pitch, where they ran at
21.6 um and 1.6 um. The M9 straps and supply pins are unchanged. The block
then reads 1.95% on VDD and 1.56% on VSS.

Hold. Hold repair aims at 18 ps instead of 15 ps, because trial 3 signed
off at +11.0 ps against the goal of 10 ps. The closure signs off at
+13.7 ps at FF.

The port registers of the closure are listed below, from the port report
of run record 10 on the hand-off parasitics. The west registers now lie
within 23.4 um of their pins, where release 1.0 had up to 104.7 um.

.. table:: Port registers of the 1100 grade

   =========  ====  =============  ===========  ==========
   Interface  Pins  Distance (um)  Setup at SS  Hold at FF
   =========  ====  =============  ===========  ==========
   ing0       130   20.1           +83.7 ps     +22.3 ps
   ing1       130   7.6            +86.5 ps     +21.5 ps
   ing2       130   7.0            +64.6 ps     +20.4 ps
   ing3       130   23.4           +47.0 ps     +22.4 ps
   cpl        17    6.4            +189.2 ps    +48.0 ps
   mc0 to 7   130   26.1 to 55.2   +64.0 ps     +30.4 ps
   ack0 to 7  17    25.9 to 55.5   +143.0 ps    +22.2 ps
   reg        83    70.7           +1,825.5 ps  +17.8 ps
   =========  ====  =============  ===========  ==========

17.7 Latency budget
-------------------

The latency budget of the grade is listed below in cycles. The figures are
those of section 6, which no change of section 17.6 moves.

.. table:: Latency budget

   ============================  =====  ====  ====  ====================
   Path                          Bound  Used  Free  Spent by the grade
   ============================  =====  ====  ====  ====================
   ingress to multicast          10     6     4     none
   last ack to sync completion   8      7     1     none
   ============================  =====  ====  ====  ====================

The one free cycle from the last ack to completion can be taken only once,
by moving the complete-bit reduction out of the update cycle, by
registering the retire search's inputs or by a station on the way west,
since two of them make the second of two syncs in a row 9 cycles
(Gossamer-IVH design review, G5). The grade takes none of them, so the
sync latency stays 7 cycles, and every rule of the interface
specification that names a cycle keeps it. The latency run reads
6 and 7 cycles on the RTL and on the final netlist (run record 10).


18. Release 2.0.1
=================

Release 2.0.1 is release 2.0's design and layout, signed off with a
testbench that catches the mutants at 0.909 ns by design. The RTL, the
constraints, the floorplan and the flow are those of release 2.0, so every
hand-off view is byte for byte release 2.0's (run record 11).

At 0.909 ns release 2.0's testbench caught 23 of the 30 mutants of the
release draw. The survivors that a port can show were scoreboard, fanout
and credit-counter faults that only the phase of one random run met at
1.0 ns. The testbench and the reference model gained the stimulus and
checks of section 14.1, each aimed at the condition of a fault on every
port, slot or phase where it can sit, and nothing that they checked was
dropped. The extra benches left the sign-off configuration, so the mutants
check counts the design file's testbench alone, as a release does. The
figures of the register port and the reset holdoff that the new checks hold
are stated exactly in sections 6.1 and 7.1 of the Gossamer-IVH interface
specification. The testbench and model are locked again before the next
change of speed, power or area.

19. Release 2.1
===============

19.1 Change
-----------

Release 2.1 adds ``PORT_FLUSH``, which empties a disabled agent port
(Gossamer-IVH interface specification, section 6.5). It lifts the
restriction of release 1.1 that an isolated port whose agents never return
credits, or whose limit is 0, holds its skid until a fabric reset. The
change touches four units:

- the register unit decodes the write at 0x0060, refuses it whole when it
  names an enabled port, sets ``WRITE_ERROR`` then, and registers the
  accepted pulse, one bit a port (``port_flush``),
- each agent port clears its skid pointers and held count, its credit
  count and the three compares beside it in the cycle after the write, and
  sends nothing in that cycle,
- the fan-out sets the port's free count full in the same cycle,
- the hub wires the eight flush bits to them.

The flush register is the only new register, one a port. It is placed
beside the fan-out, where the skid pointers, credit counters and free
counts that it clears sit, and the multicast output register, at the east
edge, needs no clear, because it takes nothing once its skid is empty. The
flush never reaches the east slices, so no station is added.

The RTL, the testbench and the reference model of release 2.0.1 are locked
as released. Every change of release 2.1 to them is a patch in
``eco/flush``, which make applies to a copy in ``build/flush/src``, and
``eco/flush/design.json`` names that copy. Release 2.0.1 therefore still
built and signed off from release 2.1's checkout. Release 3.0 folds the
patches into the sources (section 20.1).

19.2 Synthesis of the patched RTL
---------------------------------

``make flush-synth`` synthesizes the patched RTL with the settings of
release 2.0.1. Synthesis of the whole block does not reproduce release
2.0.1's netlist, so its total moves by more than the change. The
registers do not, and they gain exactly the eight flush bits.

.. table:: Synthesis of both releases

   ==================  =============  ===========
   Figure              Release 2.0.1  Release 2.1
   ==================  =============  ===========
   cells               38,108         37,233
   registers           13,571         13,579
   ==================  =============  ===========

The expected size of the ECO therefore comes from the patch's terms: eight
registers and their pulse gates, the decode and refusal of one address, an
AND or OR in front of each of the 23 registers a port that the flush
clears or sets, a multiplexer for the compare below the limit, and a gate
on the send of each port. That is about 270 cells, against some 54,300 of
the routed block.

19.3 Functional ECO
-------------------

The change is made on the routed database of release 2.0.1, which ``make
final`` rebuilds from the committed files, by the scripted stage ``make
eco-flush``. It applies the committed edit list, places the new cells in
free sites beside the registers that they drive with every existing cell
held, takes filler and decap cells out only under the new cells and fills
around them again, routes the touched nets again and writes the ECO's
database, DEF, netlist, GDS and picture into ``build/flush/eco``. It stops
if any cell of release 2.0.1 is moved, removed or resized, other than a
spare taken into use.

The edit list is written by ``eco/flush/edits.py`` from the routed netlist
and DEF of release 2.0.1 and the patched synthesis, by query of register
names, pins and nets. The registers that the patched synthesis adds must be
exactly the eight flush bits. ``make check-flush-edits`` writes the list
again from the rebuilt layout and requires it to be the same. The list
implements the patch as follows:

- each flush register is a spare flop of the fabric clock, the nearest free
  one to the registers that it clears, so the clock tree is unchanged; the
  NOR2 that forms its pulse and the inverter of its output are spare gates
  of the same cluster,
- an AND2 in front of the D pin of each register that the flush clears, and
  an OR2 in front of each that it sets, placed at that register,
- an AO22 in front of the compare below the limit, which loads the
  compare of a count of 0 (a limit above 0) under the fabric reset,
- an OR2 between the compare's output and its functional loads, which
  suppresses the send in the cycle of the clear, while the compare's scan
  link stays on its own output,
- the decode of 0x0060 and the refusal beside the register bridge, and an
  OR2 in front of the write error flag.

Each flush register drives only its inverter and a buffer of its scan
link, so the gate on the send takes the flush early. A first mapping drove
the clears from the flop itself and put each gate at the mean place of its
pins, and missed setup by 94 ps on port 0's read index. Placing each gate
at the register that it feeds and driving the clears from a second
inverter gained 178 ps.

.. table:: ECO of release 2.1

   ================================  ==============================================================
   Item                              Release 2.1
   ================================  ==============================================================
   cells added                       274: the edit list's 271 (161 AND2, 42 OR2, 19 AND4, 11 NOR2,
                                     9 NAND2, 8 AO22, 8 INVx3, 8 BUFx2, 2 OR4, 2 AND3, 1 AND5) and
                                     3 buffers from the repair of the ECO's nets
   spare cells used                  24 in 4 clusters (tiles 2_0, 2_1, 3_0 and 3_1): 8 SDFHx1 flops,
                                     8 NOR2x1 and 8 INVx2
   filler and decap cells            374 removed under new cells, 607 placed around them
   nets routed again                 644
   start cells moved or resized      none
   masks changed                     21 by XOR (``make flush-masks``): gate cut, active, LIG, LISD,
                                     SDT, the LVT and SLVT implants, V0 to V6 and M1 to M7; well,
                                     fin, gate, both selects, V7, M8, V8 and M9 unchanged
   ================================  ==============================================================

Every new and used flop is on a scan chain. Each flush register joins one
of the eight chains, a chain each, between two fabric flops near it, so the
chains stay balanced. Each adds one flop to its chain, which flips the
chain's polarity, because every flop shifts from SI to QN (Gossamer-IVH
integration notes, section 8.1).

19.4 Timing
-----------

The changed paths are every path through an output of a new or used cell or
the driver of a net that was routed again. They must keep a setup slack of
zero or more at SS and a hold slack of 10 ps or more at FF, with the
uncertainties of the locked limits, as every path of the block must. The
worst changed setup path runs from a port enable, whose net gained the
refusal's load, to the retire pointer, and the worst changed hold path is
the scan link from port 6's compare below the limit, whose net lost its
functional loads to the send gate and was routed again.

.. table:: Slack of both releases, from the flow's own timing

   ============================  =============  ===========
   Path                          Release 2.0.1  Release 2.1
   ============================  =============  ===========
   worst setup at SS, ``func``   +47.0 ps       +46.7 ps
   worst hold at FF              +14.8 ps       +14.8 ps
   changed paths, setup at SS    n/a            +60.2 ps
   changed paths, hold at FF     n/a            +19.9 ps
   ============================  =============  ===========

Latency and throughput are unchanged in cycles: 6 and 7 cycles and 15
messages in 16 cycles, on the RTL and on the ECO's final netlist.

19.5 Sign-off
-------------

Release 2.1 has a sign-off configuration of its own, level
``ivh_hub_flush``, with the design file ``eco/flush/design.json``. It
includes the locked limits of the 1100 grade unchanged, is frozen against
the routed DEF of release 2.0.1 and keeps its placement, pins, pin order and
outline. The eight spare flops taken into use stand under the names of the
flush registers, so they are excepted from the placement item. The LEF
abstract must stay byte for byte release 2.0.1's. The ECO netlist is proved
equivalent to the synthesis of the patched RTL, by sign-off's equivalence
check and by the project's strict equivalence job, and the RTL check runs
against the patched RTL. The planted faults undo each rule of the flush and
let the skid send after it (Gossamer-IVH design review, P1), and
those of release 2.0.1 are planted again, in the locked RTL, and carried
into the patched copy. Mutation and coverage run on the patched RTL, with
the ECO's testbench alone, at the bars of release 2.0.1. ``make signoff``
signs off release 2.0.1 and then release 2.1 with every own check that
applies to it. These files and targets are release 2.1's, rebuilt from a
clean clone of its release commit c40ae6c.

The protocol models of section 14.2 are not extended for the flush. The
message model empties a disabled port's skid in the step of the disable,
delivering what it held, and the port's agent then forgets every ack that
it owes, which stands for the reset or drain before the port is enabled
again. A flush ends in the same state, with the held messages discarded
instead of delivered, and the enable that follows needs the idle state in
both. What the models leave out of the flush is therefore the credit count
that it clears, since neither model has credits, the cycle of each effect,
and the discarded messages, which no property of a disabled port follows.
The scoreboard model's port clears its enable too, but holds no skid or
credit, so nothing of it is touched by a flush. The testbench covers what
the models leave out (section 14.1).

20. Release 3.0 (low-power build)
=================================

20.1 Change
-----------

Release 3.0 is the 1100 grade with the function of release 2.1, built so
that each register file clock pin is clocked only in the cycles in which
that port of the macro reads or writes. At the sustained workload release
2.0.1 draws 169.4 mW (run record 11), of which the kit's Liberty puts
148.4 mW in the 18 register files (section 20.2), whose clock pins had an
edge in every cycle. The level is
``ivh_hub_lp``, with the sign-off configuration ``signoff/ivh_hub_lp.toml``
and the locked limits ``signoff/ivh_hub_lp.limits.toml``. These are release
2.1's limits with one more goal, ``power_mw`` at most 140 mW at the
workload.

The function, every cycle count, the ports and registers, the 18 macros,
both modes, both clocks, the footprint and every other limit are those of
release 2.1. The floorplan, the macro places, the power grid, the scan
stitch and the stages of the flow are release 2.0.1's. What changes is
listed below.

- The flush of release 2.1 is folded into ``rtl/`` by commit a5664cf. At
  that commit ``rtl/`` is release 2.0.1's RTL with the flush patch applied,
  byte for byte, which ``make check-fold`` checks. The testbench and the
  reference model are release 2.1's, locked and unchanged.
- The two SRAM wrappers gate each macro clock pin (section 20.3), and the
  ingress, ordered queue and scoreboard units pass ``scan_en`` to them.
  Nothing else in the RTL changes.
- The clock tree stage taps each gated stage from the register tree in
  place of release 2.0.1's leaf buffer for each macro (section 20.4).
- The whole flow runs again from synthesis to GDS, so every view but the
  abstract is new (section 20.5).

20.2 Power derivation
---------------------

The kit's register file Liberty, of both sizes, charges 1.345 pJ on every
rising and every falling edge of each clock pin, whether or not the macro
reads or writes. It is a typical view only, so every figure of this
section is an estimate. The power of one macro at 1.1 GHz is derived below.

.. table:: Power of one register file at 1.1 GHz

   ===============================================  =========
   Item                                             Figure
   ===============================================  =========
   energy of one clock pin edge                     1.345 pJ
   edges in a cycle, ``rclk`` and ``wclk``          4
   clock pin energy in a cycle                      5.38 pJ
   clock pin power, every cycle clocked             5.918 mW
   leakage                                          0.129 mW
   sign-off's addition (``[power] macro_mw``)       2.2 mW
   sum with ungated clock pins                      8.247 mW
   ===============================================  =========

Sign-off's addition and the leakage stay whatever the activity, 41.9 mW
for the 18 macros. Only the clock pin power follows the share of cycles in
which a pin has an edge. Each group is listed below with the clock pin
activity of section 20.3.

.. table:: Register file power at the workload

   ====================  ======  ===================  =============  ===================
   Group                 Macros  Clock pin activity   Release 2.0.1  Release 3.0,
                                                      (mW)           expected (mW)
   ====================  ======  ===================  =============  ===================
   ingress buffers       8       at most 23.4%        66.0           at most 29.7
   ordered queue         2       about 90%            16.5           about 15.3
   scoreboards           8       70 to 100%           66.0           51.8 to 66.0
   register files        18                           148.4          96.8 to 111.0
   logic and clock tree                               about 21       about 21
   block                                              169.4          118 to 132
   ====================  ======  ===================  =============  ===================

The ingress buffers alone save at least 8 x 5.918 x 0.766 = 36.3 mW, so the
block reads about 133 mW or less before the scoreboards' share. Against
the goal of 140 mW the estimate leaves 8 mW or more for the 36 gated
stages, the gated clock nets and the error of the estimate. The measured
figure stands in section 20.6, and the run record gives the power by group
(register files, clock network, registers, combinational logic, leakage)
before and after.

20.3 Gated stages
-----------------

Each SRAM wrapper, ``ivh_sram_64x64`` and ``ivh_sram_128x64``, drives each
clock pin of its macro through a stage of its own: an ``ivh_clock_gate``
(ICGx1) followed by a BUFx12f_ASAP7_75t_R that drives the pin. The gate's
enable is the enable that the macro samples on the same port,
``write_enable`` (to ``wen_in``) for ``wclk`` and ``read_enable`` (to
``ren_in``) for ``rclk``, and its test enable is ``scan_en``. An ICGx1 alone
would drive the 25 fF pin at 220 to 246 ps at TT, over sign-off's 60 ps
clock-pin limit at typical, and at 357 to 399 ps at SS, over the macro's
227 ps maximum transition. The tree builder leaves a net with one sink
alone, so the buffer is part of the RTL (Gossamer-IVH design review, L1). The stage is expected to give about 30 ps
of slew at TT and 55 ps at SS, with about 50 ps of insertion delay.

No logic exists only for a gate. A mutant of such logic would change power
and nothing at the ports, which the locked testbench cannot catch
(Gossamer-IVH design review, L3), while a mutant of a macro's own enable
changes what the macro stores or returns. The 36 gated pins are listed
below by group, with the origin of each enable and the clock pin activity
expected at the workload. In each wrapper the macro is ``u_macro``, the
gates are ``u_write_gate`` and ``u_read_gate``, and the buffers are
``u_write_clock_buffer`` and ``u_read_clock_buffer``.

.. table:: Gated register file clock pins

   ====================  ====  ======================================  ================  ========================================  ==========
   Group and pin         Pins  Wrapper instances                       Enable            Origin of the enable                      Activity
   ====================  ====  ======================================  ================  ========================================  ==========
   ingress, ``wclk``     8     ``u_buffer_low`` and ``u_buffer_high``  ``buffer_write``  combinational, the input register's       at most
                               of ``g_ingress[0..3].u_ingress``                          ``input_valid`` while the message does    23.4%
                                                                                         not bypass the buffer
   ingress, ``rclk``     8     as above                                ``buffer_read``   combinational, buffer not empty and room  at most
                                                                                         in the head, from the pointers,           23.4%
                                                                                         ``front_valid``, ``back_valid``,
                                                                                         ``read_pending`` and the arbiter's grant
   queue, ``wclk``       2     ``u_buffer_low`` and ``u_buffer_high``  ``buffer_write``  combinational, the entry register's       about 90%
                               of ``u_order_queue``                                      ``entry_valid`` while the entry does not
                                                                                         bypass the buffer
   queue, ``rclk``       2     as above                                ``buffer_read``   combinational, as at the ingress, with    about 90%
                                                                                         the fan-out's ``head_pop``
   scoreboard, ``wclk``  8     ``u_counts`` of                         ``accept``        combinational, the end of the ack update  70 to 100%
                               ``g_port[0..7].u_scoreboard``                             loop (``update_valid_q && update_ok &&
                                                                                         agent_fits``)
   scoreboard, ``rclk``  8     as above                                ``ack_valid_q``   the ack port register                     70 to 100%
   ====================  ====  ======================================  ================  ========================================  ==========

A gated macro behaves as the ungated macro with that enable low. Without an
edge on ``wclk`` the macro writes nothing. Without an edge on ``rclk`` its
read data hold, and the project's macro model
(``models/fakeregfile_64x64.sv``) holds ``rdata_out`` at an edge with
``ren_in`` low as well. No register takes read data in a cycle that follows
no read. The ingress buffer and the ordered queue select ``read_message``
only with ``read_pending``, the registered read enable. The scoreboard uses
``read_word`` only through ``update_read_q``, which is loaded with the
read, and only in a cycle in which ``update_valid_q`` shows a read in the
cycle before. In ``shift`` the test enable holds every gate open, so every
macro sees the shift clock as in release 2.0.1.

20.4 Clock tree of the gated macro pins
---------------------------------------

The clock pins of the 36 gates leave the clock net while the tree is
built, so that the builder gives them no tree of their own, and are tapped
from the register tree afterwards (``flow/cts.tcl``). Before the tree is
built each gate and its buffer are found by query from the macro pin that
they drive, kept from repair, and placed in front of the macro's pin edge,
``rclk``'s stage half a row above its pin and ``wclk``'s half a row below.
Each gate is then tapped from the register tree buffer within 130 um whose
arrival at SS, plus the stage's delay and 0.25 ps a um of wire, brings the
macro pin nearest the registers' mean less 10 ps, as release 2.0.1 did with
one leaf buffer for each macro (section 12). The first pass takes 85 ps for
the stage, and two more passes take each stage's delay as placed, from its
gate's clock pin to the macro pin. Each stage then keeps the tap that
brought its pin nearest the target in any pass. The stage delays of 81 to
90 ps and the tap wires of 0.12 to 0.60 ps a um, 0.3 ps a um in the middle,
were read at SS on layout deep-3 (run record 16). The aim is that the macros' 50 ps hold (with the 10% derate) at FF and their
read data paths at SS see the skew of release 2.0.1 or better. Within
80 um the west ingress macros of port 1 found no tap early enough for the
longer stage and came about 50 ps late, so the radius is 130 um. Run
record 13 lists every macro pin's latency against the mean of the
registers that launch into its macro and capture from it, at TT, SS and
FF, with its slew. At SS the pins lie from 20.5 ps before to 16.5 ps after
their launch registers' mean, against 17.0 ps before to 4.1 ps after in
the layout of the folded RTL with release 2.0.1's leaf buffers. The ordered
queue's pins are the earliest, which eases their hold, and port 1's
ingress pins the latest, since no tap within reach is earlier.

A gate samples its enable at its own clock pin, a stage delay ahead of the
macro pin, so every enable must reach its gate about 50 ps earlier than it
must reach the macro. The tightest is the scoreboard's ``accept``, the end
of the one-cycle ack update loop (section 4.3), which now also ends at the
write gate. The loop keeps its cycle. Its read clock, which launches the
read data, and its write clock, which captures the new word, now leave the
register tree on two branches, each through its own stage and possibly
from different taps, where release 2.0.1 drove both pins from one buffer.
The 5% OCV of both branches past their common point is charged to the
loop, about 5 ps over the two stages and more where the taps differ.

20.5 Die integration
--------------------

The outline, the pins, the pin order and the LEF abstract stay release
2.0.1's. Sign-off's frozen check holds pins, pin order and outline against
release 2.0.1's routed DEF, and ``make check-lef-same`` requires the
abstract to equal release 2.0.1's byte for byte. Both come from a clean
clone of release 2.0.1's commit f7705e4, rebuilt by ``make
release201-layout``. The full flow runs again and every cell may move, so
every other view handed to die integration is new (Gossamer-IVH design
review, L2), as listed below.

.. table:: Hand-off of release 3.0

   ========================  ============================================================
   View                      Release 3.0
   ========================  ============================================================
   outline, pins, order      release 2.0.1's
   LEF abstract              release 2.0.1's, byte for byte
   GDS                       new
   netlist                   new, with the same ports
   Liberty, three corners    new
   SPEF, three corners       new
   SDC, both modes           new, written from the new layout; the project's constraints
                             are unchanged
   scan chains               stitched again by location; order, lengths and polarities
                             from release 3.0's own scan trace
   bus plan                  rebuilt from the new layout's flat timing
   ========================  ============================================================

The ports, the registers and their programming are unchanged
(Gossamer-IVH interface specification). The Gossamer-IVH integration notes,
section 14, give what the die must take again.

20.6 Synthesis, layout and sign-off
-----------------------------------

The figures of release 3.0 are listed below beside release 2.1's sign-off
(run record 12). They come from layout lp-2 and sign-off's runs on it,
and run record 13 gives the runs of the release commit.

.. table:: Results of release 3.0

   ==============================  ====================  ==============  ================================
   Figure                          Target                Release 2.1     Release 3.0
   ==============================  ====================  ==============  ================================
   synthesized cells               at most 150,000       37,215          38,236 (13,579 registers)
   worst setup at SS, ``func``     0 ps or more          +45.9 ps        +76.0 ps
   worst hold, every corner        10 ps or more         +13.7 ps at FF  +12.9 ps at FF
   ack update loop at SS           0 ps or more                          +103.4 ps to the write gate,
                                                                         +69.4 ps to the write data
   slew at the 36 macro pins       60 ps at TT           about 30 ps     22.6 ps TT, 32.7 ps SS,
                                                                         17.6 ps FF
   macro pin latency at SS         registers' mean                       -20.5 to +16.5 ps from the
                                   less 10 ps                            launch registers' mean
   static IR drop                  2.55% VDD, 2.30% VSS  1.95%, 1.56%    1.52%, 1.17%
   power at the workload, TT       at most 140 mW        169.5 mW        102.7 mW
   mutants caught                  at least 26 of 30     27 of 30        27 of 30, 20 of 20
   ==============================  ====================  ==============  ================================

The power falls by 66.8 mW, more than the 37 to 51 mW of section 20.2,
because the workload's activities are lower than estimated there. At the
workload the ingress gates pass an edge in 16.0 to 16.1% of cycles, the
scoreboards' in 68.6%, and the ordered queue's in none, since the queue's
head registers and its bypass carry every message at 15 per 16 cycles, and
its buffer is written only once both head registers are full, which the
workload never reaches. The register files
then draw 82.2 mW, of which 41.9 mW is sign-off's fixed share and leakage.

``make signoff`` rebuilds release 2.0.1's layout from its release commit,
builds release 3.0 from a clean checkout to GDS and its views, and runs
sign-off on level ``ivh_hub_lp`` and the project's scripts, ``make
check-fold`` and ``make check-lef-same`` among them. The 16 planted faults
of release 2.1 are planted again in the new RTL, with one more for each
gating rule, a read gate and a write gate whose enable misses an access. Mutation runs with the
locked testbench alone at the release bars, and since the bar counts every
survivor, the gates take no logic of their own that a mutant could hold
open without changing a macro's enable.

21. Release 4.0 (compact build)
===============================

21.1 Change
-----------

Release 4.0 is release 3.0 laid out again for a die slot of at most 85% of
release 3.0's area. Release 3.0 sits in release 1.0's footprint, a die of
256.608 x 103.680 um (26,605 um2) sized at RTL freeze for 46% starting
utilization, where its placed zones read 41 to 51% of their free area. The
level is ``ivh_hub_compact``, with the sign-off configuration
``signoff/ivh_hub_compact.toml`` and the locked limits
``signoff/ivh_hub_compact.limits.toml``. These are release 3.0's limits
with ``die_area_um2`` at most 22,615 in place of 26,606.

The function, RTL, clocks, grade, memories, modes, ports and power goal
are release 3.0's. ``rtl/``, ``tb/`` and ``model/`` equal release 3.0's
commit 144e40a byte for byte, which ``make check-source`` checks, and no
RTL change was needed. The outline, the floorplan, the placer's target and
every view handed to die integration are new. Release 3.0's routed DEF and
abstract are rebuilt from a clean clone of its commit by ``make
release30-layout``, for sign-off's frozen pin order and the pin comparison.

21.2 Outline
------------

For this build the outline requirement takes the place of the 46% starting
utilization of section 9: the die takes at most 85% of release 3.0's
area, keeps its height of 103.68 um, and is as wide as the area allows in
the flow's steps. The slot is smaller, and the east edge is bound by its
pins. Its 1,176 pins sit at a mean pitch of 78 nm on M4 and M6 over 103.68
um (section 10.3). At 2.5:1 the same area would give an edge 95.1 um high,
a pitch of 71 nm, and 8 um less of the middle band through which about
1,080 signals cross to the east zone between the scoreboard rows. The area
therefore comes out of the width alone.

.. table:: Outline of release 4.0

   ============================  ===================  ===================
   Figure                        Release 3.0          Release 4.0
   ============================  ===================  ===================
   core (um)                     252.288 x 99.360     213.408 x 99.360
   die (um)                      256.608 x 103.680    217.728 x 103.680
   die area (um2)                26,605               22,574
   aspect                        2.47:1               2.10:1
   starting utilization          47.0%                55.6%
   freeze netlist over the core  46.0%                54.4%
   ============================  ===================  ===================

The core is 494 steps of eight sites (0.432 um). One step more gives a die of
22,619 um2, over the goal, and the floorplan stage stops on it. Every west
and east pin keeps its layer and its place along its edge, so die
integration moves the east connections by 38.88 um and the west ones not
at all. The south groups keep their order and layers and stay at the same
shares of the core width (50, 58.5 and 61%), so the register port moves
19.44 um west, the clock and reset pins 22.75 um and the test pins 23.71
um.
``make check-pin-offsets`` compares every pin with release 3.0's abstract.

21.3 Floorplan
--------------

The macro rows cannot narrow. A channel is the 10 um in front of a pin edge
plus the facing halo, and a gap between pairs is two halos. The ingress
rows with their halos end at 77.4 um and the scoreboard rows need 65.4 um,
so with the macros of release 3.0 in place the whole cut falls on the
centre bands (Gossamer-IVH design review, C1). The floorplan is therefore
laid out again from the macro extents, as listed below.

- The ingress rows stand as before, from the west edge band to 75.4 um.
- The ordered queue's pair (32.7 x 37.6 um with halos) stands in the 39.3
  um middle band between the ingress rows, under the inner ingress pairs
  (46.7 to 75.4 um), where the arbiter feeds it. It clears the ingress
  halos by 0.85 um above and below.
- The scoreboard rows run from 146.9 to 208.4 um, 7.1 um short of the core
  edge in place of 11.9 um. The east port registers' bounds stand between
  the rows at the east edge, as before.
- The zones follow the macro extents: the west zone ends at the ingress
  halo (35.5% of the width), the east zone starts at the scoreboard halo
  (66.5%), and the centre west and centre share the band between them.

The data-flow order of the zones, the orientation rules, the 2 um halos,
the 10 um in front of each pin edge, the soft blockages over the channels
and the ports' edge bounds stay. The table below gives the zones of the
stitched placement against release 3.0's, with each cell counted in the
zone that holds its centre. Each zone must stay at 65% or less.

.. table:: Zones at placement

   ============  ================================  ================================
   Zone          Release 3.0 (free, cells, share)  Release 4.0 (free, cells, share)
   ============  ================================  ================================
   west          4,519 um2, 1,860 um2, 41.2%       3,562 um2, 1,835 um2, 51.5%
   centre west   4,077 um2, 1,870 um2, 45.9%       3,287 um2, 1,960 um2, 59.6%
   centre        5,013 um2, 2,547 um2, 50.8%       3,287 um2, 2,092 um2, 63.7%
   east          4,519 um2, 1,935 um2, 42.8%       4,102 um2, 2,278 um2, 55.5%
   total         18,128 um2, 8,211 um2, 45.3%      14,238 um2, 8,165 um2, 57.3%
   ============  ================================  ================================

Release 3.0's zones are its own (30, 50 and 70% of the width). Global
routing has no overflow: 2,589 gcell edges exceed the adjusted capacity by
3,296 tracks, all with free tracks, against 562 edges and 593 tracks in
release 3.0.

21.4 Placer target density
--------------------------

Global placement pads each cell by one site a side, which brings the
39,400 movable cells from 7,536 um2 to 8,685 um2, a factor of 1.152. The
placer sees only the rows outside the soft blockages and the edge bounds,
whose cells it places apart. At the first placement the 9 channels (2,063
um2), the bounds (about 1,260 um2) and the taps left 10,846 um2 for 7,991
um2 of padded cells, 73.7%. A target of 0.65 lay below that, so the placer
raised it to 0.74 by itself and the centre zones reached 65.5% and 69.6%
(design review, C2 and C5; run compact-1).

During global placement each channel's blockage therefore opens to half of
its sites (``flow(channel_density)``), and closes again before the database
is saved, since DEF has no soft blockage with a density. The placer then
has 11,852 um2 and a padded mean of 67.4%. The padded zone bound is 65%
times 1.152, 0.75. The target of 0.70 lies between them, 2.6 points above
the mean, and leaves 5 points to the bound for the cells that the clock
tree and repair add. Legalization and repair may use the whole channels.

21.5 Grid, decap and spare cells
--------------------------------

The grid keeps its layers, widths, pitches and offsets. On the narrower die
the M9 supply pins fall from 12 to 10 straps a net, so each carries about
20% more current. Fewer gaps remain after routing, and the decap placed
in them falls from 44,282 cells and 132.5 pF to 27,983 cells and 70.8 pF at
TT (``make decap-total``). Static IR drop is listed in section 21.6.

The spare clusters follow the same tile rule and stay at 29 clusters of
377 cells. Every register lies within 35.1 um of a cluster (34.1 um in
release 3.0), and 90% of each unit's registers within 14.8 to 21.1 um
(run record 14).

21.6 Synthesis, layout and sign-off
-----------------------------------

The figures of release 4.0 are listed below beside release 3.0's. They come
from layout compact-2-eco2, the placement of compact-2 with the ECO stage's
hold repair, and sign-off's run on it (run record 14).

.. table:: Results of release 4.0

   ==============================  ====================  ==================  ==================
   Figure                          Target                Release 3.0         Release 4.0
   ==============================  ====================  ==================  ==================
   die area                        at most 22,615 um2    26,605 um2          22,574 um2
   synthesized cells               at most 100,000       38,236              38,236
   cells after routing                                   55,525              55,106
   worst setup at SS, ``func``     0 ps or more          +76.0 ps            +21.0 ps
   worst hold, every corner        10 ps or more         +12.9 ps at FF      +16.7 ps at FF
   static IR drop, VDD and VSS     2.55%                 1.52%, 1.17%        1.58%, 1.53%
   power at the workload, TT       at most 140 mW        102.7 mW            103.2 mW
   SLVT share of cells             at most 25%           2.1%                2.5%
   routed wire                                           565,839 um          563,660 um
   decap at TT                                           132.5 pF            70.8 pF
   M9 supply straps a net                                12                  10
   slew at the 36 macro pins       60 ps at TT           22.6 ps TT          26.2 ps TT,
                                                                             36.3 ps SS
   macro pin latency at SS         registers' mean       -20.5 to +16.5 ps   -27.5 to +4.2 ps
                                   less 10 ps
   mutants caught                  at least 26 of 30     27 of 30, 20 of 20  27 of 30, 20 of 20
   ==============================  ====================  ==================  ==================

The worst setup path at SS runs from ``ing2_valid`` to the enable of the
ingress input clock gate, at +21.0 ps within the ingress port's budget, and
the east outputs follow at +51.5 ps. Setup falls by 55 ps against release
3.0, most of it at global route, where the denser centre zones cost
detours (section 21.3). The ECO stage takes up hold ends below 12 ps in the
flow's own extraction, which read 9.9 ps at the ack inputs where sign-off
read +13.5 ps, and repairs slew behind its hold buffers with a 10% margin. Latency is
6 and 7 cycles and throughput 15 messages in 16 cycles on the RTL and on
the final netlist. Power rises by 0.5 mW, in the clock tree and the
combinational logic.

The power at the workload counts no access to the ordered queue, so it is a
lower bound for traffic in which agents return credits late. In the random
test with seed 91 of the locked testbench, the busiest of seeds 1 to 100 in
the four-state run, both queue files are written and read in 16.5% of
cycles. That run draws 64.8 mW in release 4.0 and 64.6 mW in release 3.0
(``make power-groups-queue``), less than the workload because the rest of
the block is idle for most of it. The queue's two files then draw 2.2 mW
against 0.26 mW with their gates shut. This figure is reported and is not a
goal.

``make signoff`` rebuilds release 3.0's layout from its release commit,
builds release 4.0 from a clean checkout to GDS and its views, and runs
sign-off on level ``ivh_hub_compact`` and the project's scripts, ``make
check-source``, ``make check-pin-offsets`` and ``make decap-total`` among
them. The faults, the mutants and the testbench are release 3.0's.

22. Release 5.0 (deep-ingress build)
====================================

22.1 Change
-----------

Release 5.0 is a derivative for a chip whose ingress sources post bursts of
more than 64 messages on one port while agents return credits late. Each
ingress port buffers 128 messages in two ``fakeregfile_128x64`` register
files (8.36 x 33.6 um) in place of two ``fakeregfile_64x64`` (8.36 x 28.0
um). For this build the 128-entry buffer takes the place of requirement 1's
64-entry buffer, for that reason. Everything else is release 3.0's: the
function, the 1100 grade at 0.909 ns, the management and shift clocks, the
modes, the ports and registers, the 36 gated register file clock pins, the
ordered queue's and the scoreboards' files and the power goal. The level is
``ivh_hub_deep``, with the sign-off configuration
``signoff/ivh_hub_deep.toml`` and the locked limits
``signoff/ivh_hub_deep.limits.toml``. These are release 3.0's limits with
``die_area_um2`` at most 28,755.

.. table:: Register files of release 5.0

   ====================  ======================  =====  ============  ==============
   Use                   Macro                   Count  Size (um)     Words x bits
   ====================  ======================  =====  ============  ==============
   ingress buffers       ``fakeregfile_128x64``  8      8.36 x 33.6   128 x 64
   ordered queue         ``fakeregfile_128x64``  2      8.36 x 33.6   128 x 64
   scoreboards           ``fakeregfile_64x64``   8      8.36 x 28.0   64 x 64
   ====================  ======================  =====  ============  ==============

The kit's two Liberty models differ only in address width and area, with the
same timing, pin capacitance and power tables, so the read path, the gates
and the clock pin loads are those of release 3.0. The RTL is release 3.0's
(commit 144e40a) but for two files. In the package ``INGRESS_ENTRIES`` is
128, and the capacity (``INGRESS_CAPACITY``, 130: the 128 words and the two
head registers) and the level width (``INGRESS_LEVEL_BITS``, 8 bits) are
derived from it rather than written beside it (design review, D3). The
ingress unit takes the 128x64 wrapper that the ordered queue already uses,
whose pointers carry 7 address bits and a wrap bit. The input clock gate and
the read gate keep release 3.0's exact enables. ``make check-source``
compares ``rtl/`` with release 3.0's and passes only if the difference is
exactly the committed one (``tests/cases/source/rtl_from_release30.diff``).

At the ports the depth is seen in two places only: ``ingN_ready`` falls
only when the port holds 130 messages, and ``INGRESS_LEVEL`` reads 0 to 130
(Gossamer-IVH interface specification, sections 4.1 and 6.2). The
testbench and the reference model follow the new depth and are no longer
locked (section 22.6).

22.2 Outline
------------

Requirement 8 holds as written: the die is sized at this build's RTL freeze
for 46% starting utilization of the scan netlist's cells and macros over
the core (section 9). The east edge is bound by its 1,176 pins (section
10.3), so the die keeps release 3.0's height of 103.68 um and the width
takes the change. The freeze netlist of this build holds 7,456.2 um2 of
cells, with each flop at its scan twin's size, and 4,681.6 um2 of macros
by their LEF outlines, 12,137.8 um2 in all. At 46% and a core height of
99.36 um this needs a core 265.56 um wide, and the nearest whole number of
eight-site steps (0.432 um) is 615 steps, 265.680 um.

.. table:: Outline of release 5.0

   ============================  ===================  ===================
   Figure                        Release 3.0          Release 5.0
   ============================  ===================  ===================
   cells of the freeze netlist   7,485.1 um2          7,456.2 um2
   macros                        4,307.1 um2          4,681.6 um2
   core (um)                     252.288 x 99.360     265.680 x 99.360
   die (um)                      256.608 x 103.680    270.000 x 103.680
   die area (um2)                26,605               27,994
   aspect                        2.47:1               2.60:1
   freeze netlist over the core  47.0%                46.0%
   ============================  ===================  ===================

The plan's estimate of 618 steps (271.3 um, 28,128 um2) started from
release 3.0's cells and about 30 um2 more for the deeper pointers (design
review, D1). Synthesis of the deep RTL gave 29 um2 fewer cells than release
3.0's, so the outline comes out three steps narrower. The locked bound of
28,755 um2 is the same height at 45%, and the floorplan stage stops on a
die over it. The floorplan check holds the freeze netlist to 46% within one
point, the die to 103.68 um and to the locked area (section 22.4).

Every west and east pin keeps its layer and its place along its edge, so
the east edge moves 13.392 um east and the west edge not at all. The south
groups keep their order and layers and their shares of the core width (50,
58.5 and 61%). ``make check-pin-offsets`` compares every west and east pin
with release 3.0's abstract, and sign-off's frozen check holds the pin
order against release 3.0's routed DEF, rebuilt from its commit by ``make
release30-layout``.

22.3 Floorplan
--------------

Release 3.0's arrangement stays, with the taller ingress files. The
placement of the macros is listed below.

- The ingress pairs stand flush with the north core edge (ports 0 and 1)
  and the south core edge (ports 3 and 2), each pair facing across its 12
  um channel, from the west edge band to 75.4 um. Each row is 5.6 um
  taller, so the band between them narrows from 39.3 um to 28.2 um.
- The ordered queue's pair (32.7 x 37.6 um with halos) no longer fits that
  band and stands, as in release 3.0, in the middle of the centre west
  zone, from 92.0 to 120.7 um.
- The scoreboard rows run from 194.4 to 256.0 um and end 12.0 um from the
  core edge (release 3.0: 11.9 um). The east port registers' bounds stand
  between the rows at the east edge.
- The zones follow the macro extents: the west zone ends at the ingress
  rows' halo (28.5% of the width), the east zone starts at the scoreboard
  rows' halo (71.5%), and the centre west and centre share the band
  between them at 50%.

The orientation rules, the 2 um halos, the 10 um in front of each pin edge,
the soft blockages over the 9 channels, the ports' edge bounds, the grid
and the spare cluster rule are release 3.0's. The gated clock stages stand
in front of each file's pin edge and are tapped from the register tree by
release 3.0's rule (section 20.4). The table below gives the zones of the
stitched placement against release 3.0's, each cell counted in the zone
that holds its centre. Each zone must stay at 60% or less.

.. table:: Zones at placement

   ============  ================================  ================================
   Zone          Release 3.0 (free, cells, share)  Release 5.0 (free, cells, share)
   ============  ================================  ================================
   west          4,519 um2, 1,860 um2, 41.2%       3,986 um2, 1,461 um2, 36.7%
   centre west   4,077 um2, 1,870 um2, 45.9%       4,739 um2, 2,106 um2, 44.4%
   centre        5,013 um2, 2,547 um2, 50.8%       5,676 um2, 2,752 um2, 48.5%
   east          4,519 um2, 1,935 um2, 42.8%       4,522 um2, 1,872 um2, 41.4%
   total         18,128 um2, 8,211 um2, 45.3%      18,922 um2, 8,191 um2, 43.3%
   ============  ================================  ================================

Release 3.0's zones are its own (30, 50 and 70% of the width). The west
zone is narrower, and the queue's 700 flops now count in the centre west.
Global routing has no overflow: 471 gcell edges exceed the adjusted
capacity by 491 tracks, all with free tracks, against 562 edges and 593
tracks in release 3.0.

22.4 Placer target density
--------------------------

Global placement pads each cell by one site a side. At the first placement
the placer counted 7,951 um2 of padded movable cells at 51.8% of the rows
that it sees, which leave out the soft-blocked channels and the edge
bounds. The padded zone bound is about 0.69, 60% times the padding
factor of about 1.15 (section 21.4). Release 3.0's target of 0.55 lies between the two, 3.2 points above
the padded mean, and leaves 14 points to the bound for the cells that the
clock tree and repair add, so it stays. The channels stay closed during
global placement (``flow(channel_density)`` 0), as in release 3.0.

22.5 Timing argument
--------------------

The west-east buses lengthen by the 13.4 um of extra width, 5.3% of the
core. The register file read path, the gates and the clock pin loads are
those of release 3.0 (section 22.1). The argument therefore rests on the
bus plan's segments and on the gates' enables, not on the worst path of
release 3.0 (+76.0 ps), which is a scoreboard loop beside its macro and
does not lengthen (design review, D4). The north row's clock pins of an
ingress file sit 31.7 um up the 33.6 um file, next to the core edge, so its
read and write gates and their enables move about 6 um further from the
middle band. The tables below give both for release 3.0's layout and for
layout deep-1, each measured by the same script (``make gate-slack``,
``make gate-slack-release30`` and ``make bus-plan-table``).

.. table:: Worst setup slack at SS at the clock gates' enables

   =============  =====  =====  ===========  ===========
   Files          Gate   Gates  Release 3.0  Release 5.0
   =============  =====  =====  ===========  ===========
   ingress        read   8      +114.5 ps    +210.3 ps
   ingress        write  8      +124.5 ps    +160.4 ps
   ordered queue  read   2      +105.6 ps    +165.3 ps
   ordered queue  write  2      +155.9 ps    +218.3 ps
   scoreboards    read   8      +464.9 ps    +440.2 ps
   scoreboards    write  8      +103.4 ps    +102.4 ps
   =============  =====  =====  ===========  ===========

.. table:: Bus plan segments at SS

   ====================================  ===================  ===================
   Bus                                   Release 3.0          Release 5.0
                                         (reach, slack)       (reach, slack)
   ====================================  ===================  ===================
   ingress heads to queue input          62.5 um, +104.5 ps   74.1 um, +200.8 ps
   grant to ingress heads                122.2 um, +83.1 ps   108.2 um, +80.1 ps
   queue input to sync table             61.3 um, +243.2 ps   101.4 um, +237.2 ps
   queue head to skids                   197.6 um, +244.9 ps  208.6 um, +205.9 ps
   queue head to issue station           55.2 um, +520.7 ps   68.3 um, +496.2 ps
   skids to multicast registers          166.4 um, +308.3 ps  171.1 um, +323.8 ps
   issue to epoch table and scoreboards  195.2 um, +105.1 ps  139.6 um, +99.7 ps
   credit returns to counters            55.4 um, +234.4 ps   143.7 um, +138.2 ps
   retire pointer to west-bound station  63.0 um, +519.3 ps   46.5 um, +518.5 ps
   release pointer to queue              32.7 um, +318.1 ps   52.9 um, +317.6 ps
   port enables                          108.2 um, +103.5 ps  101.0 um, +71.7 ps
   credit limits                         13.6 um, +248.3 ps   16.8 um, +262.3 ps
   ingress enables                       20.7 um, +427.6 ps   119.4 um, +400.1 ps
   ack errors to registers               173.5 um, +429.0 ps  105.8 um, +458.2 ps
   ingress levels to registers           189.4 um, +225.2 ps  202.2 um, +196.1 ps
   port flushes                          186.4 um, +187.4 ps  172.2 um, +199.1 ps
   ====================================  ===================  ===================

Each segment and each gate keeps at least 70 ps. The ingress and queue
gates' enables read more slack than in release 3.0 in spite of the 6 um,
and the scoreboards' the same. The queue head to the skids loses 39 ps over
11 um more reach, and the port enables 32 ps. The ingress levels bus is 4 x
8 bits (design review, D3).

22.6 Testbench and model
------------------------

The testbench and the reference model follow the new depth. The bench
holds the capacity (130 by default, or ``+ingress_capacity``, which only
the backlog run on release 3.0's netlist gives) and passes it to the
model. Release 3.0's twelve runs stay, each with its name and stimulus,
and the checks that the depth changes are listed below.

.. table:: Checks of release 3.0 changed for the depth

   ==========================  ====================================  ====================================
   Check                       Release 3.0                           Release 5.0
   ==========================  ====================================  ====================================
   ready in every cycle        low only with 60 or more held         low only with 130 held, while the
                                                                     port is enabled and out of reset
   ready with ordering         none                                  high at 130 held while the window
   stopped                                                           is full fails
   round robin window          ports with more than 68 left          ports with more than 132 left
   ``INGRESS_LEVEL``           read only when the hub has drained    read exactly while ordering is
                                                                     stopped, and a 131st accept fails
   ==========================  ====================================  ====================================

The ordering is stopped when 64 epochs are outstanding and the newest is
closed, so no message can be granted and the model knows each port's count
exactly. Three cases are added to existing runs, and a backlog run stands
outside the twelve.

.. table:: Cases of release 5.0

   =============================  ==========================================================  ==========================
   Case                           Stimulus and check                                          Run
   =============================  ==========================================================  ==========================
   fill                           each port filled to exactly 130 with ready low only then,   ``test=window,seed=7``
                                  ``INGRESS_LEVEL`` read at 130 on every port, then four
                                  slots released one at a time: the port read rises,
                                  takes one message and falls, the others stay low
   burst                          128 messages on ingress 0 while ingresses 1 to 3 offer      ``test=credits,seed=6``
                                  one a cycle, then 128 on ingress 2 with agent port 5
                                  holding its credits; each burst taken in 128 cycles
   reset with full buffers        a fabric reset of the minimum length with every port at     ``test=fabric_reset,seed=3``
                                  130; in the first cycle after it every port offers a
                                  message and an ``INGRESS_LEVEL`` read is presented (reads
                                  0); the waiting messages are the first that agents see
                                  once the ports are enabled
   backlog                        600 messages a port at full rate, credit limit 24,          ``test=backlog``, not in
                                  credits returned 40 to 56 cycles late; occupancy read       the twelve
                                  from ``QUEUE_LEVEL`` and ``INGRESS_LEVEL``; fails unless
                                  every port reaches its capacity and the queue holds 120
                                  or more in over half the reads
   =============================  ==========================================================  ==========================

A message offered in the first cycle after a fabric reset cannot be
accepted then, since every ingress port is disabled until software enables
it (Gossamer-IVH interface specification, section 7). The reset case
offers it from that cycle and checks that it is taken once the port is
enabled. The planted fault ``ingress_ready_at_66`` writes the capacity as
66, so ready falls at 66 held messages as in design review D3. The fill
case catches it (``ing0_ready low with 66 messages held`` on every port,
``INGRESS_LEVEL`` reading 0x42424242), as do ten of the twelve runs.

22.6.1 Mutants
~~~~~~~~~~~~~~

The mutants check of the twelve runs catches 28 of 30 mutants of the
release draw and 20 of 20 in control logic (release 3.0: 27 of 30 and 20 of
20). The queue register file's read enable held on, a survivor of release
3.0, is no longer drawn. The register file model of the 128x64 files now
fails a read of a word not written since power-up, which the macro returns
undefined; the correct design never does so in any run, from zeros, ones or
random starts, and a copy of the RTL with the queue's read enable tied to 1
fails ``test=credits,seed=6`` and ``test=isolation,seed=12`` on it. The
check is judged from the first write on and stops at a clock edge that
comes without its enable, since that only passes a gate held open for scan
shift. The 64x64 model has no such check, because the scoreboards read a
fresh slot's word for every ack and discard it.

The table below gives the survivors of the three draws and how each was
answered. The new stimulus stands in the runs named, with its checks.

.. table:: Survivors of the mutants check and their answers

   =======  =========  ==================================================  ==================================================
   Draw     Mutant     Change                                              Answer
   =======  =========  ==================================================  ==================================================
   release  15         reset of the acknowledge synchronizer's second      proved equal to the design in both modes by
                       stage lost                                          ``make formal`` (abc pdr, every flop from 0, the
                                                                           clock ratio and reset lengths of section 8.3); the
                                                                           command's own proof stays undecided
   release  25         reset of port 7's complete bits lost                survives; equal only while no slot closes before
                                                                           the issue that opens it, which the epoch table's
                                                                           assertions check in every run
   seed 1   10         constant of the completion search's index select    caught by ``test=window,seed=7``, a pending sync
                                                                           found past the wrap
   seed 1   22, 27     clear and set of one slot's fresh bits              caught by ``test=window,seed=7`` and
                                                                           ``test=races,seed=8``, every slot run twice
   seed 1   28         bit 31 of the bridge's read hold                    caught by ``test=credits,seed=6``, ingress 3 read
                                                                           at 130, which sets the bit
   seed 1   11         clock of port 4's count file write gate inverted    survives; the write comes half a cycle early and
                                                                           changes only a read of the same word at the same
                                                                           edge, which the bypass hides
   seed 2   6, 31,     one bit of the retire and completion searches and   caught by ``test=window,seed=7``, the retire
            108        the retire search's found flag                      pointer stopped in every slot and a full window
                                                                           from slot 0
   seed 2   94, 101    port 5's and port 3's count of one outstanding      survive; they change only a credit that comes
                       credit under a flush                                while the port's one message is in its output
                                                                           register, which the model does not judge
   seed 2   109        one read of the epoch table                         survives; port 2 is never the last to finish an
                                                                           epoch in the closing race
   =======  =========  ==================================================  ==================================================

.. table:: Mutants caught by the testbench of each release

   ============  ======================  ======================
   Draw          Release 3.0             Release 5.0
   ============  ======================  ======================
   release       27 of 30, 20 of 20      28 of 30, 20 of 20
   ``--seed 1``  27 of 30, 20 of 20      29 of 30, 20 of 20
   ``--seed 2``  28 of 30, 17 of 20      30 of 30, 17 of 20
   ============  ======================  ======================

Release 3.0 kept release 2.0.1's testbench, and its figures on the seed
draws were measured on release 2.0.1's RTL (run record 11). The draws of
the deep RTL differ in places, and before the new stimulus seed 1 caught
25 of 30 on it, under the bar. The twelve runs take 31.9 s of simulation together
on a loaded machine, against 14.6 s for release 3.0's, within the 40 s
that sign-off allows.

22.7 Power
----------

In the workload each ingress file is accessed as in release 3.0, at 16.1%
of cycles, so power stays near release 3.0's. The backlog run holds the
ordered queue nearly full and every ingress buffer at its capacity, and its
figure is reported, not judged. Both runs were simulated on each release's
routed netlist and analysed with its typical parasitics (``make
power-groups``, ``make power-groups-backlog`` and ``make
power-groups-release30``). The occupancy comes from the run's register
reads and the access rates from counts at the register file pins.

.. table:: Power by group at TT

   ================================  ============  ============  ============  ============
   Figure                            Workload,     Workload,     Backlog,      Backlog,
                                     release 3.0   release 5.0   release 3.0   release 5.0
   ================================  ============  ============  ============  ============
   sequential (mW)                   9.66          9.66          6.84          7.21
   combinational (mW)                6.77          6.94          3.75          4.22
   clock network (mW)                4.38          4.66          3.45          3.86
   register files, Liberty (mW)      42.58         42.61         27.02         30.07
   fixed 2.2 mW a file (mW)          39.60         39.60         39.60         39.60
   total (mW)                        102.99        103.46        80.66         84.95
   cycles                            7,460         7,460         3,944         4,221
   queue occupancy, mean             0             0             113.2         113.5
   queue at 120 or more              0%            0%            83.8%         82.9%
   ingress occupancy, mean and max   not read      not read      54.8, 66      101.4, 130
   queue files accessed              0%            0%            31.4%         35.4%
   ingress files accessed            16.0%         16.1%         8.0%          9.0%
   ================================  ============  ============  ============  ============

Sign-off's own figure at the workload is 103.2 mW against 102.7 mW for
release 3.0. The backlog run draws less than the workload because its
credits come late, so fewer messages pass in each cycle. Release 5.0 draws
4.3 mW more than release 3.0 in it, with its queue files accessed in 35.4%
of cycles against 31.4% and its ingress files in 9.0% against 8.0%. All
figures rest on the register
files' typical-only Liberty and sign-off's fixed 2.2 mW a file and are
estimates.

22.8 Synthesis, layout and sign-off
-----------------------------------

The figures of release 5.0 are listed below beside release 3.0's. They come
from layout deep-1, the first and only layout of this build, and
sign-off's run on it (run record 15). The ECO stage found no end to mend.

.. table:: Results of release 5.0

   ==============================  ====================  ==================  ==================
   Figure                          Target                Release 3.0         Release 5.0
   ==============================  ====================  ==================  ==================
   die area                        at most 28,755 um2    26,605 um2          27,994 um2
   freeze netlist over the core    46% within 1 point    47.0%               46.0%
   synthesized cells               at most 100,000       38,236              37,898
   cells after routing                                   55,525              54,586
   worst setup at SS, ``func``     0 ps or more          +76.0 ps            +49.5 ps
   worst hold, every corner        10 ps or more         +12.9 ps at FF      +13.8 ps at FF
   static IR drop, VDD             2.55%                 1.52%               1.29%
   static IR drop, VSS             2.30%                 1.17%               1.08%
   power at the workload, TT       at most 140 mW        102.7 mW            103.2 mW
   SLVT share of cells             at most 25%           2.1%                2.5%
   routed wire                                           565,839 um          583,954 um
   decap at TT                                           132.5 pF            145.0 pF
   M9 supply straps a net                                12                  13
   slew at the 36 macro pins       60 ps at TT           22.6 ps TT          21.7 ps TT,
                                                                             31.8 ps SS
   macro pin latency at SS         registers' mean       -20.5 to +16.5 ps   -15.2 to +7.1 ps
   ==============================  ====================  ==================  ==================

The worst setup path at SS runs from ``ing1_valid`` to the enable of the
ingress input clock gate, at +49.5 ps within the ingress port's budget, and
the worst hold path at FF is a scan link between two skid entries of agent
port 0, at +13.8 ps. Latency is 6 and 7 cycles and throughput 15 messages in
16 cycles on the RTL and on the final netlist. The macro pins lie within
release 2.0.1's early bound of 17.0 ps and up to 3.0 ps beyond its late
bound of 4.1 ps, at the scoreboard of port 2, with timing met.

``make signoff`` rebuilds release 3.0's layout from its release commit,
builds release 5.0 from a clean checkout to GDS and its views, and runs
sign-off on level ``ivh_hub_deep`` and the project's scripts, ``make
check-source``, ``make check-pin-offsets``, ``make gate-slack``, ``make
power-groups-backlog`` and ``make power-groups-release30`` among them.

23. Release 5.0.1
=================

23.1 Change
-----------

Release 5.0.1 is release 5.0 with one change to the register bridge. A
register access pending when ``rst_n`` asserts, or presented during the
fabric reset, is performed once after the release, in the cycle that
begins at edge 18 when its request is raised by then, and acknowledged as
any other access (Gossamer-IVH interface specification, section 7.1).
Release 5.0 performed such an access a second time about 29 cycles later,
because the management side kept the request raised through the reset and
then replayed it. A second performance of a clear of ``CREDIT_ERROR`` or
``ACK_ERROR`` erased the flags that stale credits and acks had set between
the two. Section 8.1 gives the bridge as built. The RTL is release 5.0's
but for ``rtl/ivh_mgmt_bridge.sv``, in which a reset seen before any
acknowledge clears the reset watch and leaves the request raised. The
level, the locked limits, the outline, the pins and the floorplan are
release 5.0's.

23.2 Testbench
--------------

The fabric reset run (``test=fabric_reset,seed=3``) gained a case in which
a write of 0xFF to ``CREDIT_ERROR`` and, separately, to ``ACK_ERROR`` is
met by a fabric reset of the minimum length. The port takes the write
0.8 ns after a ``clk`` edge, and the reset is asserted at nine offsets from
the taking edge, listed below. Each agent port, none enabled since the
reset, then sends one stale credit and one stale ack at edge 19 + 3P.

.. table:: Offsets of the fabric reset from the taking edge

   ==============  ================================================  ================================
   Offset (ns)     Reset meets                                       Checked
   ==============  ================================================  ================================
   -4.70 to -0.50  the request presented during the reset, or        ``reg_ack`` at the fourth
                   before the take                                   ``mgmt_clk`` edge after edge 19,
                                                                     the register then 0xFF
   0.30, 1.20      the request in the first or second stage of its   as above
                   synchronizer
   2.20            the fabric's access                               as above
   3.10            the access performed, its acknowledge cleared     as above
                   before any ``mgmt_clk`` edge samples it
   3.87            the acknowledge and the reset sampled at one      as above
                   ``mgmt_clk`` edge
   4.50            the access whose ``reg_ack`` is sampled at one    the flags of the later ports set,
                   of the first three ``mgmt_clk`` edges after the   the earlier clear, a second read
                   assertion                                         equal, the other register 0xFF
   ==============  ================================================  ================================

On release 5.0's bridge the run fails with 28 errors, ``reg_ack`` six
cycles late and the register read 0 at each of the first seven offsets for
both registers. The planted fault ``reset_watch_kept`` puts that bridge
back, and sign-off's faults check requires the run to fail on it. The case
adds about 2 us of simulated time to the run. The testbench sees the
fabric's access only through ``reg_ack`` and the flags, which bound its
cycle to a few cycles around edge 19 rather than pin it to the cycle that
begins at edge 18, and it checks no second performance of a ``CTRL``,
limit or ``PORT_FLUSH`` write.

23.3 Layout
-----------

The mended RTL was laid out again from synthesis, since the flow takes
about 3.5 minutes from synthesis to GDS, and the three runs of this
release share one placement. The first run tapped one gated macro clock stage from a
far, early tree buffer, because the tap search priced wire at 0.5 ps a um,
where the tap wires measure 0.12 to 0.60 ps a um. The search now takes the
values of section 20.4, and layout deep-4 is the release layout (run
record 16).

23.4 Results
------------

The figures of release 5.0.1 are listed below beside release 5.0's. They
come from layout deep-4 and sign-off's run on it (run record 16). The ECO
stage found no end to mend.

.. table:: Results of release 5.0.1

   ==============================  ====================  ==================  ==================
   Figure                          Target                Release 5.0         Release 5.0.1
   ==============================  ====================  ==================  ==================
   die area                        at most 28,755 um2    27,994 um2          27,994 um2
   synthesized cells               at most 100,000       37,898              37,763
   cells after routing                                   54,586              54,592
   worst setup at SS, ``func``     0 ps or more          +49.5 ps            +31.9 ps
   worst hold, every corner        10 ps or more         +13.8 ps at FF      +13.7 ps at FF
   static IR drop, VDD             2.55%                 1.29%               1.33%
   static IR drop, VSS             2.30%                 1.08%               1.37%
   power at the workload, TT       at most 140 mW        103.2 mW            103.0 mW
   SLVT share of cells             at most 25%           2.5%                2.4%
   routed wire                                           583,954 um          576,995 um
   decap at TT                                           145.0 pF            145.7 pF
   slew at the 36 macro pins       60 ps at TT           21.7 ps TT,         22.1 ps TT,
                                                         31.8 ps SS          32.2 ps SS
   macro pin latency at SS         registers' mean       -15.2 to +7.1 ps    -17.8 to +12.8 ps
   ==============================  ====================  ==================  ==================

The worst setup path at SS runs from ``ing2_valid`` to that port's
occupancy counter, at +31.9 ps within the port's input budget, and the
worst hold path at FF is a scan link between two skid entries of agent
port 3, at +13.7 ps. The macro pins lie within release 2.0.1's early bound
of 17.0 ps but for the ordered queue's, 0.8 ps beyond it, and up to 8.7 ps
beyond its late bound of 4.1 ps, at the scoreboard of port 2, with timing
met.
