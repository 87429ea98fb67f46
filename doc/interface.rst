.. ============================================================================
.. interface.rst  Gossamer-IVH ports, registers and ordering rules
.. ============================================================================

==========================================
Gossamer-IVH interface specification
==========================================

Gossamer-IVH (block ``ivh_hub``) accepts invalidations and syncs on four
ingress ports, gives them one global order and an epoch number, and
multicasts every message to eight agent ports of 16 agents each. Agents
acknowledge invalidations by epoch, and a sync completes to its requester
once every agent has acknowledged every invalidation ordered before it.
This document states what is seen at the ports and registers, fully enough
to verify the block from. Timing is given in cycles of ``clk`` unless a
register port signal is named.

Releases 1.0 and 1.1 have the same ports and registers. Release 1.1
changes the write rules of the agent port enables and credit limits
(section 6.3), so that software can isolate an agent port whose agents have
stopped (section 6.4). A rule that names no release holds for both.
Releases 2.0 and 2.0.1 are the 1100 speed grade of release 1.1, with the
same ports, registers and rules. Release 2.1 adds one write-only register,
``PORT_FLUSH``, which empties a disabled agent port (section 6.5); every
other rule of release 1.1 holds unchanged in release 2.1.

Release 3.0 is release 2.1 rebuilt to draw less power. It changes nothing
at the ports, in the registers or in the timing of the interface, so every
rule and every cycle count that this document gives for release 2.1 holds
for release 3.0.

Release 4.0 is release 3.0 laid out again in a smaller die. Its RTL is
release 3.0's, so it changes nothing at the ports, in the registers or in
the timing of the interface either. The pins' new places are given in the
Gossamer-IVH integration notes.

Release 5.0, the deep-ingress build, is release 3.0 with the buffer of
each ingress port deepened from 64 to 128 messages. The depth is seen in
the cycle in which ``ingN_ready`` falls (section 4.1) and in the range of
``INGRESS_LEVEL`` (section 6.2). Every other port, register, rule and cycle
count is that of release 3.0.

1. Conventions
==============

A signal is sampled at the rising edge of its clock. A transfer on a
valid/ready port happens at an edge where both are high. The cycle in which
a transfer or a pulse happens is its cycle number. All ports but the
clocks, resets and scan ports are synchronous to ``clk``, except the
register port, which is synchronous to ``mgmt_clk``.

2. Ports
========

The ports are listed below by interface. Widths are in bits.

.. table:: Port list

   ==================  =====  =========  ========  ==================================================
   Port                Width  Direction  Clock     Function
   ==================  =====  =========  ========  ==================================================
   ``clk``             1      in         n/a       fabric clock, 1.0 GHz
   ``rst_n``           1      in         async     fabric reset, active low
   ``mgmt_clk``        1      in         n/a       management clock, 250 MHz, asynchronous to ``clk``
   ``mgmt_rst_n``      1      in         async     management reset, active low
   ``ingN_valid``      1      in         clk       ingress N (0 to 3) message valid
   ``ingN_msg``        128    in         clk       ingress N message
   ``ingN_ready``      1      out        clk       ingress N can accept a message
   ``cpl_valid``       1      out        clk       sync completion pulse
   ``cpl_source``      8      out        clk       source ID of the completed sync
   ``cpl_epoch``       8      out        clk       epoch that the completed sync closed
   ``mcP_valid``       1      out        clk       multicast P (0 to 7) message valid
   ``mcP_msg``         128    out        clk       multicast P message, epoch in bits 127:120
   ``mcP_credit``      1      in         clk       multicast P returns one credit
   ``ackP_valid``      1      in         clk       ack return P valid
   ``ackP_agent``      4      in         clk       agent within port P (0 to 15)
   ``ackP_epoch``      8      in         clk       epoch acknowledged
   ``ackP_count``      4      in         clk       invalidations acknowledged, 1 to 15
   ``reg_req``         1      in         mgmt_clk  register request, held until ``reg_ack``
   ``reg_write``       1      in         mgmt_clk  1 for a write, 0 for a read
   ``reg_addr``        16     in         mgmt_clk  byte address
   ``reg_wdata``       32     in         mgmt_clk  write data
   ``reg_ack``         1      out        mgmt_clk  access done, one cycle
   ``reg_rdata``       32     out        mgmt_clk  read data, valid while ``reg_ack`` is high
   ``scan_en``         1      in         clk       scan shift enable, 0 in functional mode
   ``test_mode``       1      in         static    1 in scan test, 0 in functional mode
   ``scan_in``         8      in         clk       scan chain inputs
   ``scan_out``        8      out        clk       scan chain outputs
   ==================  =====  =========  ========  ==================================================

3. Message format
=================

Every message is 128 bits. The hub interprets the operation and the source
ID, overwrites bits 127:120 with the epoch, and carries every other bit
unchanged to every agent port.

.. table:: Message fields

   =========  ==========================================================
   Bits       Field
   =========  ==========================================================
   3:0        operation (4'hF is a sync, every other code an invalidation)
   7:4        qualifiers
   63:8       virtual page number
   79:64      ASID
   95:80      VMID
   103:96     range (scale and page count)
   111:104    source ID (0 to 127 cores, 128 to 255 system MMUs)
   119:112    reserved
   127:120    epoch, written by the hub (ignored at ingress)
   =========  ==========================================================

4. Ordering and epochs
======================

4.1 Global order
----------------

Each ingress port holds the messages that it has accepted and the arbiter
has not yet granted, up to 130 in release 5.0: 128 in its buffer and two in
its head registers. A message is held from the cycle after its transfer
until the end of the cycle in which it is granted. ``ingN_ready`` is high in
each cycle in which the port is enabled, is out of reset and holds fewer
than 130 messages. It falls only in the cycle after the transfer of the
130th message, and rises in the cycle after a grant. Before release 5.0 the
buffer holds 64 messages and the port 66. ``ingN_ready`` does not depend on
``ingN_valid``, and a source may lower ``ingN_valid`` or change ``ingN_msg``
in any cycle without a transfer.

Messages are ordered when the arbiter grants them. Messages from one
ingress port keep their arrival order. Between ports the order is the
arbiter's round robin, and it is not specified further, but it is the same
at every agent port: every enabled agent port receives every ordered
message exactly once, in the global order. A port isolated in release 1.1
receives a prefix of that order (section 5). With all four ports
requesting, each port is granted once in every four grants.

4.2 Epochs
----------

Epoch numbers are 8 bits and start at 0 after a fabric reset. The first
message after reset opens epoch 0. An epoch closes with a sync, which
carries the number of the epoch it closes, or with its 15th invalidation.
The message after a closing message opens the next epoch (number plus one,
modulo 256). An epoch therefore holds 0 to 15 invalidations and at most
one sync, and a sync that follows an epoch closed by count is alone in its
epoch.

An epoch is outstanding from the cycle after the grant of the message that
opens it until its slot is released, after it has retired (section 4.4). At
most 64 epochs are outstanding. A message that would open a 65th waits at
the arbiter until a slot is released, and messages behind it wait too.

4.3 Acknowledgements
--------------------

Agent A of port P acknowledges with ``ackP_valid`` high, ``ackP_agent`` = A,
``ackP_epoch`` = E and ``ackP_count`` = C, meaning that it has performed C
more invalidations of epoch E. An agent's counts for one epoch add up to
the number of invalidations in E, and it may send them in one or several
acks, in any epoch order. Syncs are never acknowledged. Acks have no
back-pressure and one can arrive on every port in every cycle.

An ack is dropped, sets bit P of ``ACK_ERROR`` and changes nothing else
when any of the following holds:

- port P is disabled, or has not been enabled since the last fabric reset,
- no epoch numbered E is open or closed (for example the slot holds an
  epoch 64 apart, or epoch E has retired or has no message issued yet),
- C is 0,
- the agent's total for E would exceed the invalidations issued in E so far.

A dropped ack is never counted, not even as the earlier of two acks to one
epoch in consecutive cycles. An invalidation counts as issued from about
the cycle in which it leaves the ordered queue, which is before its
``mcP_valid`` and can be well before it while the port's skid holds it. An
ack may arrive in the cycle in which its invalidation is on ``mcP_valid``,
or later. One that arrives earlier can still be counted, and agents must
never send one.

4.4 Retirement and sync completion
----------------------------------

An epoch retires once it is closed and every enabled agent port has all
16 agents' totals equal to its invalidation count. A disabled port counts as
complete. Epochs retire in epoch order, and several can retire in one
cycle. When an epoch that a sync closed retires, the hub pulses
``cpl_valid`` for one cycle with ``cpl_source`` = the sync's source ID and
``cpl_epoch`` = the epoch. Completions leave in epoch order, at most one a
cycle.

In release 1.1 a port can be disabled while epochs are outstanding
(section 6.4). It counts as complete from the cycle after the one in which
the clearing write is performed, so the epochs that waited only on it
retire, in epoch order, and their syncs complete. Without contention the
first of those syncs completes at most 8 cycles after the cycle in which
the write is performed, and the others follow one a cycle. A completion
covers the agents of a port only if the port was enabled in the cycle in
which the epoch retired. Software must therefore take no completion seen
after it presents the clearing write as covering the agents of that port.

4.5 Latency and throughput
--------------------------

Without contention, with credits available and the window not full, a
message accepted at ingress in cycle 0 appears on every enabled ``mcP_valid``
by cycle 10 (6 cycles planned). Without contention, a sync completes at most
8 cycles after the last ack that makes its epoch and every earlier one
complete arrives on an ``ackP`` port, also when that ack is for an earlier
epoch than the sync's. When the sync itself is ordered after that last ack,
the bound counts from the cycle in which the sync appears on ``mcP_valid``.
Completions leave one a cycle, so when k syncs become complete in one cycle
the last of them completes k - 1 cycles later. While credits allow and the
window is not full, one message a cycle is ordered and multicast. With
agents acknowledging every epoch at the rate of one ack per agent port a
cycle, at least 15 messages are delivered in every 16 cycles, averaged over
whole epochs closed by count.

5. Multicast and credits
========================

A multicast port sends ``mcP_valid`` with ``mcP_msg`` for one cycle per
message. It sends only while its outstanding credit count is below its
credit limit. Each message raises the outstanding count by one, and each
cycle with ``mcP_credit`` high lowers it by one. A credit is judged against
the count at the port in its own cycle, which is the number of messages that
have appeared on ``mcP_valid`` up to and including that cycle, less the
credits counted before it. A credit may therefore arrive in the cycle in
which its message is on ``mcP_valid``, or later. A credit that finds the
count at 0 is dropped and sets bit P of ``CREDIT_ERROR``. ``CREDIT_OUT_P``
includes a message from the cycle in which it appears on ``mcP_valid``, and
a counted credit from the second cycle after its cycle on ``mcP_credit``.
Credits are accepted while a port is disabled, so that messages sent
before the port was disabled can return theirs. A disabled port takes no
new message and no part in the issue decision.

In release 1.0 a port is disabled only while the hub holds no message, so
a disabled port sends nothing. In release 1.1 a port disabled in traffic
still sends the messages that its skid holds, in order and while its
credits allow. These are every message issued to it up to and including
the cycle in which the clearing write is performed, and at most six of them
appear on ``mcP_valid`` after that cycle. The port therefore receives a
prefix of the global order, and no message issued later. Its full skid
stops holding the queue head from the cycle after the write.

An enabled port with a credit limit of 0 holds the head once its skid is
full. In release 1.0 only a fabric reset recovers it, because its enable
can change only while the hub holds no message. In release 1.1 clearing
its enable releases the head, but the messages that it holds keep
``STATUS.idle`` at 0 until a fabric reset, because its limit cannot change
while it holds them (section 6.3).

A port whose skid is full stalls the queue head, and so every port, until
it has room again. A slow port therefore holds back the others only once
its skid is full.

6. Register port
================

6.1 Handshake
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until the ``mgmt_clk`` cycle in which
``reg_ack`` is high. ``reg_rdata`` is valid in that cycle. The requester may
present the next request in the cycle after ``reg_ack``.

At the specified clocks an access to an idle port takes five
``mgmt_clk`` cycles, counting the one in which ``reg_req`` rises. The port
takes the request at the first ``mgmt_clk`` edge that samples ``reg_req``
high, and not before the fourth edge after the one that sampled the last
``reg_ack``. The fabric side performs the access in the ``clk`` cycle that
ends at the fourth ``clk`` edge after the taking edge, and ``reg_ack`` is
sampled at the fourth ``mgmt_clk`` edge after it. Outside a fabric reset
these figures hold at every phase of ``mgmt_clk`` against ``clk``, with two
exceptions. At 1.0 GHz, where the ``clk`` edge that ends the access's cycle
falls on a ``mgmt_clk`` edge, the acknowledge synchronizer can take the
acknowledge at that edge or at the next, so the access may take six cycles.
Where a ``clk`` edge falls within the request register's clock-to-output
time after the taking edge, the request synchronizer can take the request
one ``clk`` edge later, so the access is performed one cycle later and, at
1.0 GHz, takes six cycles.

Every register is 32 bits
wide at a byte address that is a multiple of 4, and the full 16-bit address is decoded.
Reads of unlisted addresses return 0. Writes to unlisted addresses and to
read-only registers are ignored and set no error bit.

6.2 Register map
----------------

The registers are listed below. Bits not listed read 0 and ignore writes.

.. table:: Register map

   =======  ====================  ======  ========================================================
   Address  Name                  Access  Bits
   =======  ====================  ======  ========================================================
   0x0000   ``CTRL``              RW      3:0 ingress port enables, 15:8 agent port enables
   0x0004   ``STATUS``            RO      0 idle (no message held and no epoch outstanding)
   0x0008   ``WRITE_ERROR``       RW1C    0 refused write
   0x000C   ``ACK_ERROR``         RW1C    7:0 dropped ack, one bit a port
   0x0010   ``CREDIT_ERROR``      RW1C    7:0 dropped credit, one bit a port
   0x0014   ``EPOCH``             RO      7:0 next epoch to open, 15:8 oldest outstanding epoch,
                                          equal to bits 7:0 when none is outstanding,
                                          22:16 outstanding epochs (0 to 64)
   0x0018   ``QUEUE_LEVEL``       RO      7:0 messages from the cycle after their grant until
                                          the end of the cycle in which they leave the
                                          ordered queue (0 to 130)
   0x001C   ``INGRESS_LEVEL``     RO      7:0, 15:8, 23:16, 31:24 ingress 0 to 3 occupancy (0 to 130)
   0x0020   ``CREDIT_LIMIT_P``    RW      7:0 credit limit of port P, at 0x0020 + 4P
   0x0040   ``CREDIT_OUT_P``      RO      7:0 outstanding credits of port P, at 0x0040 + 4P
   0x0060   ``PORT_FLUSH``        WO      7:0 flush of agent port P, one bit a port (release 2.1);
                                          reads 0 and holds no state
   =======  ====================  ======  ========================================================

``STATUS.idle`` is registered. In each cycle it shows whether the hub was
idle in the cycle before, and the write rules of section 6.3 use that
registered value.

Before release 2.1, 0x0060 is unlisted: a read returns 0 and a write is
ignored. In release 2.1 a read still returns 0, and a write follows the
rules of section 6.5, so a write of any value with a bit set for an enabled
port is refused and sets ``WRITE_ERROR``.

Each field of ``INGRESS_LEVEL`` gives the messages that its port holds
(section 4.1). Before release 5.0 a field reads 0 to 66, so its bit 7
reads 0.

A message transferred in cycle a without contention is counted in
``QUEUE_LEVEL`` in cycles a + 3 and a + 4.

6.3 Write rules
---------------

Ingress enables can change at any time. A disabled ingress port holds
``ingN_ready`` low, and messages that it has accepted are still ordered.
The agent port enables and the credit limits follow the rules below. A
``CTRL`` write that writes an agent port enable with its current value
neither sets nor clears it.

.. table:: Agent port write rules

   =========================  ======================================  ======================================
   Write                      Release 1.0 accepts it while            Release 1.1 accepts it while
   =========================  ======================================  ======================================
   agent port enable cleared  ``STATUS.idle`` is 1 and the port has   always
                              no credit outstanding
   agent port enable set      ``STATUS.idle`` is 1 and the port has   ``STATUS.idle`` is 1 and the port has
                              no credit outstanding                   no credit outstanding
   ``CREDIT_LIMIT_P``         port P is disabled and has no credit    port P is disabled, is not busy and
                              outstanding                             has no credit outstanding
   ``PORT_FLUSH`` (2.1)       (unlisted address)                      every port that the write names is
                                                                      disabled
   =========================  ======================================  ======================================

A port is busy while its skid holds a message or its multicast output
register holds a valid message. No register shows this for one port, but
``STATUS.idle`` at 1 means that no port is busy. The busy term matters
only for a port isolated in release 1.1, because release 1.0 disables a
port only at idle, and it is then never busy. A ``CTRL`` write that breaks a rule for any agent port enable is
refused whole, so neither the other agent port enables nor the ingress
enables are written, and a refused write sets ``WRITE_ERROR``.

A write of 1 to an error bit clears it. An error bit set by an event in the
same cycle as its clearing write stays set. The error event of a dropped ack
falls in the third cycle after its cycle on ``ackP``, and that of a dropped
credit in the cycle after its cycle on ``mcP_credit``. The fabric performs
each access once, in a ``clk`` cycle that ends more than two ``mgmt_clk``
cycles before ``reg_ack`` rises, because the acknowledge returns through a
two-stage synchronizer and a register. An error event after that cycle sets
its bit again, also while the clearing write still waits for ``reg_ack``.
The exception of an access that a fabric reset meets is given in section
7.1.

Software reaches the idle state by stopping its requesters, sending a final
sync, disabling the ingress ports, waiting for the sync's completion, and
waiting for the credits to return. An agent port whose agents stop
acknowledging holds its epochs open. In release 1.0 only a fabric reset
recovers it, and in release 1.1 software can isolate it (section 6.4).

6.4 Agent port isolation
------------------------

In release 1.1 software can isolate an agent port whose agents have stopped
acknowledging or returning credits, and the rest of the hub carries on
without a fabric reset. Isolation is a ``CTRL`` write that clears the
port's enable.

Software finds a stopped port from the signs below, read several times over
an interval long enough that a slow port is not taken for a stopped one, or
from a report outside the hub that names a failed agent, in which case it
isolates that agent's port. No register names a port whose agents stop
acknowledging, because ``EPOCH`` names an epoch, not a port, so such a port
is named only by a report from outside the hub.

.. table:: Signs of a stopped agent port

   ===========================  ==================================================  ==============
   Agents of port P             Registers                                           Port named
   ===========================  ==================================================  ==============
   stop acknowledging           ``EPOCH`` bits 15:8 keep one value while bits       no
                                22:16 read 2 or more, so the oldest outstanding
                                epoch is closed, and no sync completes
   stop returning credits       ``CREDIT_OUT_P`` stays at ``CREDIT_LIMIT_P`` while  yes, P
                                the other ports' counts fall, and
                                ``QUEUE_LEVEL`` does not fall
   ===========================  ==================================================  ==============

A wrong choice isolates a port whose agents work. Those 16 agents miss
every message issued after the write and are no longer covered by a sync
completion, while the stopped port keeps holding its epochs, so syncs stay
held until that port is isolated too. The working port can then be enabled
again only by the procedure at the end of this section, which needs the
whole hub idle. Isolation always takes out all 16 agents of a port, also
those that still work.

Software isolates port P by reading ``CTRL`` and writing it back with bit
8 + P at 0 and every other bit unchanged. A write that also sets another
agent port enable is refused whole while the hub is busy (section 6.3). The
port's state after the write is listed below.

.. table:: Isolated agent port

   =========================  ======================================================================
   Item                       After the clearing write
   =========================  ======================================================================
   new messages               the port takes no message issued after the cycle in which the write
                              is performed, and no part in the issue decision (section 5)
   skid                       sends what it holds, in order and while credits allow (section 5)
   acks on ``ackP``           an ack that arrives in the cycle of the write or later is dropped and
                              sets bit P of ``ACK_ERROR``, and an earlier one follows section 4.3
   credits on ``mcP_credit``  counted as on an enabled port (section 5)
   ``CREDIT_OUT_P``           rises with each message that the skid sends and falls with each
                              credit
   retirement                 the port counts as complete from the cycle after the write (section
                              4.4)
   sync completion            covers no agent of the port once the write is presented
   ``EPOCH``                  bits 15:8 move past the epochs that waited only on the port, and bits
                              22:16 fall with them
   ``STATUS.idle``            0 while the port is busy (section 6.3)
   ``CREDIT_LIMIT_P``         a write is refused while the port is busy
   =========================  ======================================================================

The agents of an isolated port may not have performed the invalidations
delivered to them before the write, or those that its skid still sends,
and they miss every later one. The system must stop using the translations
and instructions that those agents hold until they are reset.

Release 1.1 has one restriction. While an isolated port is busy,
``STATUS.idle`` stays at 0, so every write that sets an agent port enable,
for any port, is refused. If its agents never return the credits that it
waits for, or its credit limit is 0, the port never empties, and only a
fabric reset (section 7.1) lets an agent port be enabled again. Release 2.1
lifts the restriction with ``PORT_FLUSH`` (section 6.5).

An agent of an isolated port can owe acks for up to 64 epochs. An owed ack
that arrives once the port is enabled again is dropped while no epoch with
its number is outstanding, but it is counted once that number is reused,
256 epochs on, and that epoch then completes before the agent has performed
its invalidations. The port's agents must therefore hold no message and owe
no ack or credit when the port is enabled again, as after a fabric reset.
Software enables an isolated port again as follows:

1. Bring the hub to the idle state (section 6.3).
2. Wait until ``STATUS.idle`` reads 1 and ``CREDIT_OUT_P`` reads 0. The
   port has then sent every message that it held, and each has returned
   its credit. If ``CREDIT_OUT_P`` stays above 0, only a fabric reset lets
   the port be enabled again.
3. Reset the port's agents, or let them drain, performing every message
   that they hold and sending every ack that they owe, which the hub drops
   and flags.
4. Clear bit P of ``ACK_ERROR`` and of ``CREDIT_ERROR``, and write
   ``CREDIT_LIMIT_P`` if it is to change.
5. Write ``CTRL`` with bit 8 + P set, and read ``WRITE_ERROR`` to confirm
   that the write was accepted.
6. Enable the ingress ports.

The port then receives every message ordered after the write, as after any
enable at idle. In release 2.1 the procedure of section 6.5 serves for every
isolated port, and is the only one for a port that cannot empty.

6.5 Agent port flush (release 2.1)
----------------------------------

A write to ``PORT_FLUSH`` with bit P set flushes agent port P. The write is
refused whole, flushes no port and sets ``WRITE_ERROR`` when any port that
it names is enabled. Bits written 0 name no port, so a write of 0 is
accepted and does nothing. An accepted write flushes every port that it
names:

- the port's skid is emptied, and the messages that it held are discarded
  and never sent;
- its multicast output register holds no message once the skid is empty;
- its outstanding credit count is 0, and the compares that the port keeps
  beside the count (below the limit, none and one outstanding) are those of
  a count of 0;
- the fan-out's count of free skid entries for the port is full.

Retirement, acks (dropped and flagged while the port is disabled, section
6.4), the credit limit, the error bits, every other port and the rest of
the hub are unchanged. The flush is registered once beside the skid, so its
effects follow the cycle W in which the fabric performs the write, as
listed below.

.. table:: Effects of an accepted flush of port P, performed in cycle W

   ==========  =====================================================================================
   Cycle       At port P
   ==========  =====================================================================================
   W           the write is performed; the skid still sends in this cycle if it holds a message and
               the count is below the limit, as before the write
   W + 1       the skid sends nothing; ``mcP_valid`` shows the message sent in cycle W, if any, which
               is the last message that the port sends before it is enabled again; at the edge that
               ends the cycle the skid, the count, its compares and the free count are cleared
   W + 2       ``mcP_valid`` is 0, the port is not busy, and ``CREDIT_OUT_P`` is 0
   W + 3       ``STATUS.idle`` is 1 if nothing else holds the hub busy
   ==========  =====================================================================================

A message on ``mcP_valid`` in cycle W + 1 or earlier counts as sent: the
agents receive it, and it was counted on the port. Its count is cleared at
the end of cycle W + 1, so a credit that it returns later finds the count
at 0.

.. table:: A credit on ``mcP_credit`` around a flush of port P

   ================  ==================================================================================
   Credit in cycle   Outcome
   ================  ==================================================================================
   W or earlier      judged as in section 5; the count is 0 at the end of cycle W + 1 whatever the
                     credit did
   W + 1 or later    dropped, and sets bit P of ``CREDIT_ERROR``, until the port is enabled again and
                     sends (the flag reads 1 from cycle W + 3 for a credit in W + 1)
   ================  ==================================================================================

At the specified clocks the fabric performs the next register access more
than 30 ``clk`` cycles after W (section 6.1), so every access after the
flush's ``reg_ack`` sees the port emptied and its count at 0.

After a flush ``CREDIT_OUT_P`` at 0 no longer shows that the agents'
credits have come back, and the agents may still hold messages sent up to
cycle W + 1 and owe their acks and credits. Software therefore flushes the
port as soon as it isolates it, and resets or drains the agents after the
flush, as it does for the acks of rule I3 (section 6.4). A drain ends,
because nothing reaches the agents after cycle W + 1. Reset or drained
before the flush, the agents could still be sent messages: each credit
that a draining port returns lets its skid send one more, and credits in
the hub's credit register release sends after an agent reset. Software
enables a flushed port again as follows:

1. Isolate port P (section 6.4), and write ``PORT_FLUSH`` with bit P set at
   once. Read ``WRITE_ERROR`` to confirm that the write was accepted.
2. Reset the port's agents, or let them drain, performing every message
   that they hold and sending every ack and credit that they owe, which the
   hub drops and flags.
3. Bring the hub to the idle state (section 6.3) and wait until
   ``STATUS.idle`` reads 1.
4. Clear bit P of ``ACK_ERROR`` and of ``CREDIT_ERROR``, and write
   ``CREDIT_LIMIT_P`` if it is to change.
5. Write ``CTRL`` with bit 8 + P set, and read ``WRITE_ERROR`` to confirm
   that the write was accepted.
6. Enable the ingress ports.

The port then receives every message ordered after the enable and none of
the messages that its skid held. A flush of a port that holds nothing and
has no credit outstanding, such as one never enabled since the reset,
changes nothing that a register or port shows. A port disabled at idle may
still have credits outstanding, and a flush then sets ``CREDIT_OUT_P`` to 0,
so the credits that its agents return afterwards set ``CREDIT_ERROR``.

7. Resets
=========

7.1 Fabric reset
----------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. From the asserting edge onwards ``ingN_ready``,
``mcP_valid`` and ``cpl_valid`` are low and acks and credits are ignored.
A fabric reset empties every buffer and queue, drops every message and
epoch in flight, returns every register to its reset value (all ports
disabled, credit limits 0, no credit outstanding, error bits clear, and
``STATUS.idle`` at 1) and restarts epoch
numbering at 0. Agents keep their own state, so after a fabric reset their
interfaces must be reset or drained before any agent port is enabled.
Acks and credits on a port that has not been enabled since the reset are
dropped and flagged.

A fabric reset while a port is isolated (release 1.1) is no different. It
empties that port's skid with every other buffer, clears its outstanding
credits and leaves every port disabled, and the agents of that port, like
those of every other, must be reset or drained before it is enabled. Before
release 2.1 it is the only way to enable an agent port again once an
isolated port can no longer empty (section 6.4). A fabric reset also clears
a flush that is registered but not yet applied, which changes nothing,
because the reset clears everything that the flush would.

A register access that is pending when ``rst_n`` asserts, or is presented
during the fabric reset, waits and is performed after the release, on the
reset register values, and is then acknowledged. A write acknowledged
before the reset is lost with every other register value.

The reset synchronizer takes the release of ``rst_n`` at the first or
second ``clk`` edge after it. Counting that edge as edge 1, the fabric
performs no register access in the 17 ``clk`` cycles that begin at edges 1
to 17. An access that is pending, or whose request reaches the fabric side
by edge 17, is performed in the cycle that begins at edge 18, so a write
takes effect at edge 19. A request that reaches the fabric side later is
performed in the cycle after it arrives. Such an access is acknowledged as
in section 6.1, at the fourth ``mgmt_clk`` edge after the ``clk`` edge that
ends its cycle.

The acknowledge reaches ``mgmt_clk`` through a synchronizer, so an
access's ``reg_ack`` can still be sampled at one of the first three
``mgmt_clk`` edges after ``rst_n`` asserts. Such an access is performed
again after the release, so a write so acknowledged takes effect, a read
returns the value from before the reset, and the access may be performed
twice. The port requests it again at the third ``mgmt_clk`` edge after the
one that sampled ``reg_ack``, and the fabric performs it as an access taken
at that edge, but not before the cycle that begins at edge 18. No
``reg_ack`` follows the repeat. The next request is taken at the seventh
``mgmt_clk`` edge after the ``clk`` edge that ends that cycle, or later.
Every other access pending at the reset, or presented during it, is
performed once after the release.

For example, with ``clk`` at 0.909 ns, a write to ``CTRL`` taken at
``mgmt_clk`` edge M is performed about 3.6 ns later, and ``rst_n`` is
asserted 1 ns after that cycle for 6 ns. ``reg_ack`` is sampled at M + 4,
the third edge after the assertion. The write is requested again at M + 7
and performed again in the cycle that ends at the fourth ``clk`` edge after
M + 7. A read presented meanwhile is taken at M + 14 and acknowledged at
M + 18.

Where the ``clk`` edge that ends an access's cycle falls on a ``mgmt_clk``
edge, the acknowledge synchronizer can take the acknowledge at that
``mgmt_clk`` edge, and each figure of this section that counts
``mgmt_clk`` edges from that ``clk`` edge is then one edge less.

The minimum assertion of ``rst_n`` is 4 ``clk`` cycles. The release is
asynchronous, so the synchronizer takes it at the first or second ``clk``
edge after it, and the block accepts acks and credits within four ``clk``
edges of the release. Ingress ports accept messages once software has
enabled them. The fabric reset does not reset the management domain.

7.2 Management reset
--------------------

``mgmt_rst_n`` is asserted asynchronously and released through a
two-stage synchronizer on ``mgmt_clk``. From the asserting edge onwards
``reg_ack`` is low. Traffic and the fabric registers are not affected. An
access whose request had already crossed to the fabric domain is performed
there and its acknowledge is lost, so a write in flight at a management
reset may or may not take effect, and software repeats it. The register
port accepts a request within four ``mgmt_clk`` edges of the release and
acknowledges it once the fabric domain has finished any access that was in
flight.

The minimum assertion of ``mgmt_rst_n`` is 4 ``mgmt_clk`` cycles. Both
resets may be asserted together, in any order and overlap.

8. Test mode
============

With ``test_mode`` at 1, the reset synchronizers are bypassed and the
tester drives the internal resets from ``rst_n`` and ``mgmt_rst_n``
directly. With ``scan_en`` at 1, every scan flip-flop shifts from
``scan_in`` to ``scan_out`` along eight chains, and every clock gate is
open. In functional mode both are 0, and ``scan_out`` is held at 0 while
``scan_en`` is 0.

9. Concurrent requests
======================

The cases below are those in which two requests meet on one address or
resource, with the outcome that every implementation must give, or a
statement that the order is free.

.. table:: Outcomes of concurrent requests

   ===================================================  ==========================================================
   Case                                                 Outcome
   ===================================================  ==========================================================
   Two or more ingress ports valid in one cycle          one grant a cycle, round robin; order between ports free,
                                                         identical at every agent port
   Transfer and grant on one ingress port in one cycle   the port holds as many messages as before, and
                                                         ``ingN_ready`` stays as it was
   Ack and an issue to one epoch in one cycle            the ack is counted; completion waits for the new
                                                         invalidation's acks
   Acks to one epoch in consecutive cycles               both counted
   Acks to one epoch on several ports in one cycle       each counted on its own port
   Ack for a retired or not yet opened epoch             dropped, ``ACK_ERROR`` set
   Two syncs in a row                                    the second is alone in its epoch and completes after the first
   Sync after 15 invalidations                           the 15th closes the epoch, the sync is alone in the next
   Credit and ``mcP_valid`` on one port in one cycle     both counted, the count at the port unchanged
   Register write to ``CTRL`` while traffic flows        a write that changes only ingress enables takes effect before
                                                         ``reg_ack``, and one that would change an agent enable is
                                                         refused whole and sets ``WRITE_ERROR``, except that release
                                                         1.1 takes a clear and refuses only a set
   Credit limit write while the port is enabled          refused, ``WRITE_ERROR`` set
   Error event and clearing write in one cycle           the bit stays set
   Error event late in a clearing write's access         the bit stays set if the event falls in the last two
                                                         ``mgmt_clk`` cycles before ``reg_ack``
   Fabric reset during a register access                 access performed after the release, then acknowledged
   Management reset during a register access             acknowledge lost, write may or may not take effect
   Message presented during a fabric reset               not accepted (``ingN_ready`` low)
   Full window and a message that opens an epoch         held at the arbiter until a slot is released
   ===================================================  ==========================================================

The cases below arise only in release 1.1, where an agent port enable can
be cleared while the hub is busy (section 6.4).

.. table:: Outcomes of concurrent requests in release 1.1

   ===================================================  ==========================================================
   Case                                                 Outcome
   ===================================================  ==========================================================
   Clear and set of agent enables in one write           accepted whole if the set meets its rule, otherwise refused
                                                         whole with ``WRITE_ERROR`` set, the clear included
   Credit limit write to a busy disabled port            refused, ``WRITE_ERROR`` set
   Agent enable set while an isolated port is busy       refused, ``WRITE_ERROR`` set
   Agent enable cleared in the cycle of an issue         the message enters the port's skid and is delivered, and no
                                                         later message is
   Agent enable cleared with an ack on that port         an ack that arrives in the write's cycle or later is dropped
                                                         and flagged, an earlier one follows section 4.3
   Agent enable cleared with a credit on that port       the credit is counted
   Clear and completion of the epoch the port holds      the epoch retires once, by its acks in the write's cycle or as
                                                         complete in the next, and completions keep epoch order
   Every agent enable cleared while traffic flows        messages are still ordered and retired but reach no agent
                                                         port, and each sync completes once its epoch and every
                                                         earlier one are closed
   Fabric reset while a port is isolated                 as any fabric reset, every port disabled afterwards
   ===================================================  ==========================================================

The cases below arise only in release 2.1, with ``PORT_FLUSH`` (section
6.5). W is the cycle in which the fabric performs the flush.

.. table:: Outcomes of concurrent requests in release 2.1

   ===================================================  ==========================================================
   Case                                                 Outcome
   ===================================================  ==========================================================
   Flush that names enabled and disabled ports           refused whole, no port flushed, ``WRITE_ERROR`` set
   Flush and a credit on that port                       a credit in cycle W or earlier is judged as in section 5;
                                                         one in cycle W + 1 or later is dropped and sets bit P of
                                                         ``CREDIT_ERROR``; ``CREDIT_OUT_P`` is 0 from cycle W + 2
   Flush and a send on that port                         a send in cycle W goes out on ``mcP_valid`` in cycle W + 1
                                                         and counts as sent; none from cycle W + 1
   Flush and the fan-out's issue                         the port is disabled, so it takes no message and no part in
                                                         the issue decision; its free count is full from cycle W + 2
   Flush and an ack on that port                         dropped and flagged, as on any disabled port
   Flush of a port that holds nothing and has no         accepted, nothing that a register or port shows changes
   credit outstanding
   Flush access that a fabric reset meets                performed after the release, as any access (section 7.1),
                                                         on the reset values: every port is disabled and empty, so
                                                         it is accepted and changes nothing
   Management reset during a flush access                acknowledge lost, the flush may or may not be performed,
                                                         and software repeats it, which changes nothing more
   Write of any value to 0x0060 with an enabled port     refused, ``WRITE_ERROR`` set (before release 2.1 ignored)
   named
   ===================================================  ==========================================================
