.. ============================================================================
.. 05_edge_regions.rst  Port registers held to the edge bands
.. ============================================================================

=================================================
Run record 05: port registers held to edge bands
=================================================

Timing-driven placement left the multicast output registers about 68 um
short of the east edge, the credit input registers in the centre west and
the retire pointer in the west zone, against the floorplan's edge zones.
Port timing met regardless, with port registers within 22 ps of the mean
clock arrival.

Registers that take a port directly, or drive one through one gate, were
put into placement regions along their edge: 530 on the west edge and
1,152 on the east edge. Placed setup on the same netlist improved from
-57.4 ps to +13.3 ps (placement at 00:22 UTC, 24 December 2026). Global
routing then failed at both band widths tried.

.. table:: Global route with edge regions

   ======  ======  ============  =======================================
   Time    Band    Result        Worst spot
   ======  ======  ============  =======================================
   00:28   10 um   GRT-0116      156% of capacity near (239.4, 26.2) um
   00:40   30 um   GRT-0116      237% near (218.9, 23.9) um, 2,913 nets
                                 across x = 234.3 um against 2,251 tracks
   ======  ======  ============  =======================================

The scoreboard macros leave a channel of about 7 um east of them, where
the port registers' data wires, their scan links and about 1,200 edge
pins all land. The regions were taken out, and placement by timing alone
routes without overflow (00:30 UTC: setup +23.7 ps, hold +7.6 ps, no
router violations). The edge zones of the floorplan stay listed as not
met. Moving the scoreboard macros west to widen the east channel was not
tried.
