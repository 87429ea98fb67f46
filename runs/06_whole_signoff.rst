.. ============================================================================
.. 06_whole_signoff.rst  First whole sign-off runs in both modes
.. ============================================================================

========================================
Run record 06: whole sign-off, two runs
========================================

``make signoff`` rebuilds the block from a clean build folder to GDS and
the hand-off views, runs the sign-off command over every check in both
modes at the slow, typical and fast corners, and then runs the project's
own checks.

The first run (started 01:01 UTC, 24 December 2026, commit 7c4a684, with
the RTL of d170e34) failed two checks. Static IR drop read
3.34% on VDD and 3.10% on VSS against the 3% limit, worst at the north
register files. The record check failed because the run table of figures
did not exist yet. Every other check passed, and so did the scan, reset,
SLVT and floorplan scripts. The bus plan check failed on its figures,
which came from an earlier layout, and the scan check's bad case no
longer cut a chain, since the scan outputs had gained their AND gate.

The report's lines on the two failures were these.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 518 s
           fail drop/VDD: 3.3401 % (at most 3), 23.4 mV at g_ingress[0].u_ingress.u_buffer_high.u_macro
           fail drop/VSS: 3.097 % (at most 3), 21.7 mV at g_ingress[0].u_ingress.u_buffer_high.u_macro
   ERROR record       0 of 1 items passed, 0 s

At the core's 5.4 um M5 pitch each register file's M4 rails met only one
or two straps of each net, and each file draws 2 mW. The macro grid now
has M5 straps at a 1.512 um pitch over the files. The bus plan figures
were regenerated from the new layout, and the bad case of the scan check
now cuts the AND in front of ``scan_out[6]``.

The second run (started 01:28 UTC, commit e71033d, with ``--record``)
ended in SIGNOFF PASS, and every own check passed, each bad case failing
as it must.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 597 s
   PASS  clocks       16 of 16 items passed, 743 s
   SIGNOFF PASS ivh_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed below.

.. table:: Whole sign-off before and after

   ==============================  ==============  ==============
   Figure                          01:01 run       01:28 run
   ==============================  ==============  ==============
   setup slack, func, SS (ps)      +33.6           +95.2
   hold slack, FF (ps)             +6.7            +7.3
   IR drop (%)                     3.34            2.60
   clock-pin slew at TT (ps)       not recorded    40.0
   port register skew (ps)         not recorded    24.2
   DRC violations                  0               0
   router violations               0               0
   power (mW, TT, workload)        153.3           153.2
   ==============================  ==============  ==============

The check of antennas had nothing to judge, because the ASAP7 kit has no
antenna rules. The register files have no layout in the kit, so DRC and
LVS took them as their LEF pins. Their timing views are typical only, so
every figure on a path that touches them is an estimate.
