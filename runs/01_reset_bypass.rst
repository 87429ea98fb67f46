.. ============================================================================
.. 01_reset_bypass.rst  Raw reset timed to the register port
.. ============================================================================

=========================================
Run record 01: raw reset timed to reg_ack
=========================================

The first placement of the full RTL (22:50 UTC, 23 December 2026, skid
depth 4, ``make ci-flow place report``) missed setup by 723.8 ps on one
path, from ``mgmt_rst_n`` through the management reset synchronizer's
test bypass to ``reg_ack``. The next worst path had +10.6 ps.

The bypass was written as ``test_mode ? reset_in_n : stage_second``.
Synthesis built it as a consensus form that keeps X accuracy, and case
analysis on ``test_mode`` could not block the raw reset through it. The
path was then timed against the 1.0 ns crossing bound less the 1.6 ns
output budget, which no layout can meet. Rewrites as an AND-OR in RTL and
a kept hierarchy gave the same form.

The bypass is now built from kit cells (INVx1 and AO22x1) inside the
wrapper ``ivh_reset_sync``, so that ``test_mode = 0`` blocks the raw reset.
A placement of the same netlist then gave the figures below.

.. table:: Placed setup at SS before and after

   ==================  ==========  ==========
   Run                 WNS (ps)    Worst path
   ==================  ==========  ==========
   before (22:50)      -723.8      ``mgmt_rst_n`` to ``reg_ack``
   after (22:40 copy)  +3.6        retire pointer
   ==================  ==========  ==========

The asynchronous clear arc of the synchronizer flops is disabled in the
functional constraints, with its reason, because an assertion reaches every
register at its next edge whatever its delay.
