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
setup slack of each segment in the routed design of release 5.0.1, the
deep-ingress build. It carries release 3.0's buses unchanged and rebuilds
every figure from its own layout (layout deep-4), whose die is 13.392 um
wider than release 3.0's, with the ordered queue in the centre west zone. The decode of a ``PORT_FLUSH`` write stays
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
2026-12-26 13:11 UTC (final.odb, 54,592 cells, worst setup slack 22.3 ps at
SS) by ``checks/bus_plan.tcl``, which ``make bus-plan-table`` runs to
rewrite them.

.. table:: Routed figures

   ====================================  =======  ======  =========  ============  ============  =================  =================  ==========  ==========
   Bus                                   Segment  Layers  Repeaters  Spacing (um)  Longest (um)  From (um)          To (um)            Reach (um)  Slack (ps)
   ====================================  =======  ======  =========  ============  ============  =================  =================  ==========  ==========
   ingress heads to queue input          1        M2-M7   25         9.2           26.8          21.3 west          49.1 west          91.5        181.9
   grant to ingress heads                1        M2-M7   50         8.6           48.7          49.3 west          21.3 west          132.2       79.8
   queue input to sync table             1        M2-M7   32         14.0          50.4          51.7 west          54.5 west          65.7        308.0
   queue head to skids                   1        M2-M7   505        31.9          92.1          113.0 centre west  176.3 centre       211.4       226.0
   queue head to issue station           1        M2-M7   19         21.3          82.5          113.6 centre west  128.7 centre west  60.5        555.2
   skids to multicast registers          1        M2-M7   1118       24.8          108.9         176.7 centre       253.9 east         170.6       313.4
   issue to epoch table and scoreboards  1        M2-M7   222        19.5          73.2          128.7 centre west  119.3 centre west  173.4       110.2
   credit returns to counters            1        M2-M6   1          20.5          20.5          120.1 centre west  100.6 centre west  42.0        194.8
   retire pointer to west-bound station  1        M2-M7   11         1.1           2.4           83.6 centre west   67.3 west          43.1        582.8
   release pointer to queue              1        M2-M7   0          none          none          73.8 west          75.6 west          18.2        336.0
   port enables                          1        M2-M7   68         11.5          57.3          88.9 centre west   111.4 centre west  92.9        83.4
   credit limits                         1        M2-M6   0          none          none          97.7 centre west   103.9 centre west  16.5        286.0
   ingress enables                       1        M2-M7   11         9.8           92.2          3.3 west           3.4 west           17.5        408.5
   ack errors to registers               1        M2-M7   4          28.9          44.2          141.1 centre       109.9 centre west  113.9       472.2
   ingress levels to registers           1        M2-M7   63         27.1          106.4         3.4 west           92.7 centre west   198.6       191.1
   port flushes                          1        M2-M7   47         20.1          112.2         110.7 centre west  118.8 centre west  180.8       164.7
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
