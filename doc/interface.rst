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

Messages are ordered when the arbiter grants them. Messages from one
ingress port keep their arrival order. Between ports the order is the
arbiter's round robin, and it is not specified further, but it is the same
at every agent port: every enabled agent port receives every ordered
message exactly once, in the global order. With all four ports requesting,
each port is granted once in every four grants.

4.2 Epochs
----------

Epoch numbers are 8 bits and start at 0 after a fabric reset. The first
message after reset opens epoch 0. An epoch closes with a sync, which
carries the number of the epoch it closes, or with its 15th invalidation.
The message after a closing message opens the next epoch (number plus one,
modulo 256). An epoch therefore holds 0 to 15 invalidations and at most
one sync, and a sync that follows an epoch closed by count is alone in its
epoch.

An epoch is outstanding from the grant of the message that opens it until
its slot is released, after it has retired (section 4.4). At most 64 epochs
are outstanding. A message that would open a 65th waits at the arbiter
until a slot is released, and messages behind it wait too.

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
ack that arrives ahead of its invalidation's delivery can therefore be
counted, and agents must never send one.

4.4 Retirement and sync completion
----------------------------------

An epoch retires once it is closed and every enabled agent port has all
16 agents' totals equal to its invalidation count. A disabled port counts as
complete. Epochs retire in epoch order, and several can retire in one
cycle. When an epoch that a sync closed retires, the hub pulses
``cpl_valid`` for one cycle with ``cpl_source`` = the sync's source ID and
``cpl_epoch`` = the epoch. Completions leave in epoch order, at most one a
cycle.

4.5 Latency and throughput
--------------------------

Without contention, with credits available and the window not full, a
message accepted at ingress in cycle 0 appears on every enabled ``mcP_valid``
by cycle 10 (6 cycles planned). Without contention, a sync completes at most
8 cycles after the last ack that makes its epoch and every earlier one
complete arrives on an ``ackP`` port, also when that ack is for an earlier
epoch than the sync's. Completions leave one a cycle, so when k syncs become
complete in one cycle the last of them completes k - 1 cycles later.
While credits allow and the window is not full, one message a cycle is
ordered and multicast. With agents acknowledging every epoch at the rate
of one ack per agent port a cycle, at least 15 messages are delivered in
every 16 cycles, averaged over whole epochs closed by count.

5. Multicast and credits
========================

A multicast port sends ``mcP_valid`` with ``mcP_msg`` for one cycle per
message. It sends only while its outstanding credit count is below its
credit limit. Each message raises the outstanding count by one, and each
cycle with ``mcP_credit`` high lowers it by one. A credit that arrives with
no credit outstanding is dropped and sets bit P of ``CREDIT_ERROR``.
Credits are accepted while a port is disabled, so that messages sent
before the port was disabled can return theirs. A disabled port sends
nothing and takes no part in the issue decision. An enabled port with a
credit limit of 0 holds the head once its skid is full, and then only a
fabric reset recovers it, because its enable can change only while the hub
holds no message.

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
present the next request in the cycle after ``reg_ack``. An access takes
about 3 ``clk`` cycles and 6 ``mgmt_clk`` cycles. Every register is 32 bits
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
   0x0010   ``CREDIT_ERROR``      RW1C    7:0 credit with none outstanding, one bit a port
   0x0014   ``EPOCH``             RO      7:0 next epoch to open, 15:8 oldest outstanding epoch,
                                          22:16 outstanding epochs (0 to 64)
   0x0018   ``QUEUE_LEVEL``       RO      7:0 ordered queue occupancy (0 to 130)
   0x001C   ``INGRESS_LEVEL``     RO      7:0, 15:8, 23:16, 31:24 ingress 0 to 3 occupancy (0 to 66)
   0x0020   ``CREDIT_LIMIT_P``    RW      7:0 credit limit of port P, at 0x0020 + 4P
   0x0040   ``CREDIT_OUT_P``      RO      7:0 outstanding credits of port P, at 0x0040 + 4P
   =======  ====================  ======  ========================================================

6.3 Write rules
---------------

Ingress enables can change at any time. A disabled ingress port holds
``ingN_ready`` low, and messages that it has accepted are still ordered.
An agent port enable can change only while ``STATUS.idle`` is 1 and the
port has no credit outstanding, and a credit limit only while its port is
disabled and has no credit outstanding. A write to ``CTRL`` that would
change an agent port enable against this rule is refused whole (the
ingress enables are not written either), and a refused write sets
``WRITE_ERROR``. A write of 1 to an error bit clears it. An error bit set
by an event in the same cycle as its clearing write stays set. The fabric
performs each access once, in a ``clk`` cycle that ends more than two
``mgmt_clk`` cycles before ``reg_ack`` rises, because the acknowledge
returns through a two-stage synchronizer and a register. An error event
after that cycle sets its bit again, also while the clearing write still
waits for ``reg_ack``. Section 7.1 gives the exception of an access that a
fabric reset meets.

Software reaches the idle state by stopping its requesters, sending a final
sync, disabling the ingress ports, waiting for the sync's completion, and
waiting for the credits to return. An agent port whose agents stop acknowledging holds its epochs
open, and only a fabric reset recovers it.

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

A register access that is pending when ``rst_n`` asserts, or is presented
during the fabric reset, waits and is performed after the release, on the
reset register values, and is then acknowledged. The fabric side takes no
access in the first 15 ``clk`` cycles after the release. A write
acknowledged before the reset is lost with every other register value.

The acknowledge reaches ``mgmt_clk`` through a synchronizer, so an access
can be acknowledged up to 3 ``mgmt_clk`` cycles after ``rst_n`` asserts.
Such an access is performed again after the release, so a write so
acknowledged takes effect, a read returns the value from before the reset,
and the access may be performed twice.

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
   Ack and an issue to one epoch in one cycle            the ack is counted; completion waits for the new
                                                         invalidation's acks
   Acks to one epoch in consecutive cycles               both counted
   Acks to one epoch on several ports in one cycle       each counted on its own port
   Ack for a retired or not yet opened epoch             dropped, ``ACK_ERROR`` set
   Two syncs in a row                                    the second is alone in its epoch and completes after the first
   Sync after 15 invalidations                           the 15th closes the epoch, the sync is alone in the next
   Credit and a send on one port in one cycle            both counted, outstanding unchanged
   Register write to ``CTRL`` while traffic flows        a write that changes only ingress enables takes effect before
                                                         ``reg_ack``, and one that would change an agent enable is
                                                         refused whole and sets ``WRITE_ERROR``
   Credit limit write while the port is enabled          refused, ``WRITE_ERROR`` set
   Error event and clearing write in one cycle           the bit stays set
   Error event in the last two ``mgmt_clk`` cycles       the bit stays set
   before a clearing write's ``reg_ack``
   Fabric reset during a register access                 access performed after the release, then acknowledged
   Management reset during a register access             acknowledge lost, write may or may not take effect
   Message presented during a fabric reset               not accepted (``ingN_ready`` low)
   Full window and a message that opens an epoch         held at the arbiter until a slot is released
   ===================================================  ==========================================================
