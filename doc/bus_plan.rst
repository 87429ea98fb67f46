.. ============================================================================
.. bus_plan.rst  West-east buses of the hub with their routed figures
.. ============================================================================

=====================
Gossamer-IVH bus plan
=====================

Messages cross the hub from the ingress ports on the west edge to the agent
ports on the east edge, while credits, errors, status and the retire pointer
travel back. This plan lists every bus between registers that carries them
across the zones of the floorplan (Gossamer-IVH specification, sections 6
and 10), with its width and stations, and gives the layers, repeaters and
setup slack of each segment in the routed design of release 4.0, the
compact build. Release 4.0 carries release 3.0's buses unchanged and
rebuilds every figure from its own layout, in which the ordered queue sits
between the ingress rows and the die is 38.88 um narrower, so the queue
head starts in the west zone. The decode of a ``PORT_FLUSH`` write stays
beside the register bridge and is no bus.

1. Buses
========

1.1 Data flow
-------------

The arbiter holds no data register, so each ingress head reaches the queue
input register through the arbiter's multiplexer in one segment. The grant
returns to the heads the same way, from the arbiter's pointer and the queue's
space and window flags. The queue input register also writes the sync table
of the completion unit.

The queue head is written into every skid entry at once and, with its epoch,
operation and flags, into the issue station. Each skid drains into its
multicast output register. The issue station feeds the epoch table and all
eight scoreboards, which apply an issue at the same edge (Gossamer-IVH
specification, section 4.1).

Credits return from the credit input register of each agent port to its
credit counter. The retire pointer travels to the west-bound station of the
completion unit, and the release pointer returns to the window test of the
queue. The register file sends the agent port enables and credit limits east
and the ingress enables west, and takes back the ack errors of the
scoreboards and the levels of the ingress buffers. The flush registers,
placed beside the fan-out, take a write of ``PORT_FLUSH`` from the
register bridge's access registers and clear the skid pointers, credit
counters and free counts of their ports in the next cycle.

Paths that stay inside one unit, such as the scoreboard update loop and the
retire search, are no buses and are left to the sign-off timing.

1.2 Bus definitions
-------------------

Each bus is given by the names of its source and destination registers. A
pattern is matched against a register's name without its bit index, and a
star stands for any text. Only the source registers that reach a
destination register belong to the bus. Width counts their bits as copies x
bits, where a copy is an instance of a generate block such as an agent port,
and the entries of one skid count once. Stations counts the register ranks
from the source to the destination, the destination included, so a bus that
reaches its destination through logic alone has one station and one segment.

The buses are listed below in data-flow order.

.. table:: Buses

   ====================================  ================================================  ================================================  =======  ========
   Bus                                   Source registers                                  Destination registers                             Width    Stations
   ====================================  ================================================  ================================================  =======  ========
   ingress heads to queue input          ``g_ingress[*].u_ingress.front_*``                ``u_order_queue.entry_*``                         4 x 121  1
   grant to ingress heads                ``u_arbiter.last_port``,                          ``g_ingress[*].u_ingress.*``                      5        1
                                         ``u_order_queue.space_q``,
                                         ``u_order_queue.window_full``,
                                         ``u_order_queue.epoch_open``
   queue input to sync table             ``u_order_queue.entry_*``                         ``u_completion.*``                                18       1
   queue head to skids                   ``u_order_queue.front_message``,                  ``g_port[*].u_agent_port.g_entry[*].value``,      129      1
                                         ``u_order_queue.front_valid``                     ``g_port[*].u_agent_port.held``,
                                                                                           ``g_port[*].u_agent_port.write_index``
   queue head to issue station           ``u_order_queue.front_*``                         ``u_fanout.issue_*``                              15       1
   skids to multicast registers          ``g_port[*].u_agent_port.g_entry[*].value``       ``g_port[*].u_agent_port.multicast_message``      8 x 128  1
   issue to epoch table and scoreboards  ``u_fanout.issue_*``                              ``u_epoch_table.*``,                              12       1
                                                                                           ``g_port[*].u_scoreboard.*``
   credit returns to counters            ``g_port[*].u_agent_port.credit_q``               ``g_port[*].u_agent_port.*``                      8 x 1    1
   retire pointer to west-bound station  ``u_retire.retire_epoch``                         ``u_completion.retire_epoch_west``                8        1
   release pointer to queue              ``u_completion.release_epoch``                    ``u_order_queue.*``                               8        1
   port enables                          ``u_regs.port_enable``                            ``u_fanout.*``, ``u_retire.*``,                   8        1
                                                                                           ``g_port[*].u_scoreboard.*``
   credit limits                         ``u_regs.g_limit[*].limit``                       ``g_port[*].u_agent_port.*``                      8 x 8    1
   ingress enables                       ``u_regs.ingress_enable``                         ``g_ingress[*].u_ingress.*``                      4        1
   ack errors to registers               ``g_port[*].u_scoreboard.ack_error``              ``u_regs.*``                                      8 x 1    1
   ingress levels to registers           ``g_ingress[*].u_ingress.occupancy``              ``u_regs.*``, ``u_mgmt_bridge.*``                 4 x 8    1
   port flushes                          ``u_regs.port_flush``                             ``g_port[*].u_agent_port.*``, ``u_fanout.*``      8        1
   ====================================  ================================================  ================================================  =======  ========

Each ingress head carries 120 message bits and its valid bit. Bits 127:120
of a message are overwritten with the epoch in the queue, so the head does
not keep them. The queue head carries all 128 bits with the epoch, and its
valid bit moves the skid pointers. The issue station holds the valid bit, the 8-bit epoch and the open,
close and invalidation flags, 12 bits, which it takes from 15 bits of the
head.

2. Routed figures
=================

Each row below gives one segment of a bus, from one rank of registers to the
next. Layers are the metal layers that carry wire segments of the nets
between them. Repeaters are the buffers and inverters that the layout flow
added on those nets. The netlist's own inverters and the delay cells added
for hold are not counted. Spacing is the mean distance from a repeater to
the cell that drives it, and Longest the largest. From and To give the mean
distance of the segment's start and end registers from the core's west edge,
with the zone that holds it, and Reach the longest distance from a start
register to an end register that it feeds. Distances are Manhattan, in um.
Slack is the worst setup slack from the start registers to the end
registers in functional mode at SS, 0.63 V and 100 C, with 5% OCV, the
SDC's uncertainty and the parasitics extracted from the routed wires.

.. The figures up to the end marker are generated by checks/bus_plan.tcl (make bus-plan-table).

The figures below were measured on the final database of the flow run of
2026-12-26 00:25 UTC (final.odb, 54,586 cells, worst setup slack 42.2 ps at
SS) by ``checks/bus_plan.tcl``, which ``make bus-plan-table`` runs to
rewrite them.

.. table:: Routed figures

   ====================================  =======  ======  =========  ============  ============  =================  =================  ==========  ==========
   Bus                                   Segment  Layers  Repeaters  Spacing (um)  Longest (um)  From (um)          To (um)            Reach (um)  Slack (ps)
   ====================================  =======  ======  =========  ============  ============  =================  =================  ==========  ==========
   ingress heads to queue input          1        M2-M7   22         7.1           54.6          21.4 west          41.7 west          74.1        200.8
   grant to ingress heads                1        M2-M7   45         7.8           45.3          35.6 west          21.3 west          108.2       80.1
   queue input to sync table             1        M2-M7   36         17.5          42.1          60.6 west          79.1 centre west   101.4       237.2
   queue head to skids                   1        M2-M7   468        34.4          110.9         110.7 centre west  177.3 centre       208.6       205.9
   queue head to issue station           1        M2-M7   21         28.9          71.0          107.6 centre west  126.7 centre west  68.3        496.2
   skids to multicast registers          1        M2-M7   950        26.9          106.0         177.7 centre       254.5 east         171.1       323.8
   issue to epoch table and scoreboards  1        M2-M7   231        21.1          94.0          126.7 centre west  115.4 centre west  139.6       99.7
   credit returns to counters            1        M2-M7   10         16.2          71.9          135.8 centre       108.0 centre west  143.7       138.2
   retire pointer to west-bound station  1        M2-M7   4          2.1           5.1           86.8 centre west   86.0 centre west   46.5        518.5
   release pointer to queue              1        M2-M7   2          3.8           6.8           89.6 centre west   51.5 west          52.9        317.6
   port enables                          1        M2-M7   62         19.4          71.6          90.5 centre west   113.0 centre west  101.0       71.7
   credit limits                         1        M2-M5   1          0.6           0.6           105.5 centre west  111.9 centre west  16.8        262.3
   ingress enables                       1        M2-M7   4          8.9           31.2          26.3 west          3.4 west           119.4       400.1
   ack errors to registers               1        M2-M6   6          30.8          50.2          145.8 centre       114.2 centre west  105.8       458.2
   ingress levels to registers           1        M2-M7   61         27.0          104.2         3.4 west           101.2 centre west  202.2       196.1
   port flushes                          1        M2-M7   49         14.9          93.3          115.0 centre west  122.0 centre west  172.2       199.1
   ====================================  =======  ======  =========  ============  ============  =================  =================  ==========  ==========

.. End of the generated figures.

3. Check
========

``make check-bus-plan`` measures every bus of the table Buses on the final
routed database and compares it with this plan. It fails when a width or a
station count differs from section 1, when a segment is routed on a layer
that its row does not list or leaves a listed layer unused, when its
repeater count differs, when a spacing, position or reach differs by more
than 1 um, when its slack differs by more than 5 ps, and when a slack is
negative or a bus uses a layer above M7. A pattern that matches no register,
a row that cannot be parsed and a missing table or marker fail as well.

``make check-bus-plan-bad`` runs the check on a wrong copy of the tables in
``tests/cases/bus_plan_bad`` and passes only when the check fails on each
fault planted there. ``make bus-plan-table`` measures the routed design and
rewrites section 2, which is then committed with the design that it
describes.
