.. ============================================================================
.. 04_scan_out_reset.rst  Unknown scan outputs after reset
.. ============================================================================

===============================================
Run record 04: unknown scan outputs after reset
===============================================

The first four-state reset check of the stitched netlist (23:55 UTC,
23 December 2026) failed on ``scan_out[7:0]``. The synthesized netlist
passed on all 22 control outputs. After stitching, each scan output was
driven by the last flop of its chain through a buffer, also with
``scan_en`` at 0. Seven chains end on data registers that no reset
clears, so those outputs stayed X for the whole run, and chain 1 ended on
a register whose reset value is 1.

The stitch stage now drives each scan output through an AND2 of the last
flop with ``scan_en``, so that the output holds its functional 0 outside
shift. The clock tree stage gives every output port driven by a gate a
BUFx2, which signoff's electrical check asks for.

.. table:: Reset check before and after

   ========================  ==============================  =========
   Netlist                   Before                          After
   ========================  ==============================  =========
   synthesized               PASS                            PASS
   stitched                  FAIL, 8 outputs unknown         PASS
   ========================  ==============================  =========

The scan shift check traces and measures the chains through the AND, and
still reads eight chains of 1,624 to 1,625 flops.
