.. ============================================================================
.. 03_macro_pin_edge.rst  Router violations at a register file's pins
.. ============================================================================

===================================================
Run record 03: router violations at the queue SRAM
===================================================

The first detailed routes (23:14 and 23:25 UTC, 23 December 2026) left
302 and 306 violations (156 M4 spacing, 75 M4 shorts, 55 end-of-line
keep-outs and others). All of them lay on one vertical line, the pin edge
of ``u_order_queue.u_buffer_high.u_macro``, the 128x64 register file
placed in R0.

Moving the macro grid's M5 straps away from the pin edge changed nothing,
and was taken back. The cause is in the macro. The 128x64 file's M4
supply rails start 0.048 um from its signal pins, half the 64x64 file's
distance, and on the R0 copy an M5 track falls inside each pin. The
router dropped vias from M5 onto the pins, and their enclosures crowded
the rails. The MY copy has no M5 track in its pins and is reached on M4.

The route stage now puts a 0.4 um M5 routing blockage along the pin edge
of each 128x64 macro. A trial on the same database (23:31) and every
route since gave 0 violations.

.. table:: Detailed route before and after

   ==========  ===================  =============
   Run         Router violations    Setup (ps)
   ==========  ===================  =============
   23:14       302                  +50.7
   23:32       0                    +42.2
   ==========  ===================  =============
