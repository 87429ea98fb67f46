.. ============================================================================
.. 02_hold_buffers.rst  Hold repair after the first clock tree
.. ============================================================================

================================================
Run record 02: hold repair after the first tree
================================================

The first clock tree stage (23:01 UTC, 23 December 2026) met setup by
13.9 ps but inserted 7,771 hold buffers, 17% more cells, to cover 5,073
endpoints. The misses were real. About 3,630 were scan input pins, whose
links from one flop's QN to the next SI are timed in the functional mode
as well, 594 were data pins behind input ports, and about 1,800 were
register-file inputs, which need 50 ps of hold. One register file was
also clocked 100 ps late, because its leaf buffer was tapped from a leaf
net 21 um away.

The hold-only delay cells HB1xp67 to HB4xp67 (RVT) were freed for repair,
since HB4xp67 gives 34 to 40 ps at the fast corner against 13 to 15 ps
for BUFx2. The shift mode was loaded into the same session, so that one
repair covers both modes. Leaf taps for the register files are now chosen
on the slow-corner mid arrival with the wire priced in.

.. table:: Clock tree stage before and after

   ===============  =============  ===========  ============  ==========
   Run              Hold cells     Setup (ps)   Hold (ps)     SLVT share
   ===============  =============  ===========  ============  ==========
   23:01            7,771          +13.9        +15.0         1.5%
   23:11            2,458          +35.5        +10.0         0.9%
   ===============  =============  ===========  ============  ==========

Before repair the shift mode showed removal misses at the reset
synchronizers (-20.8 ps and -8.3 ps) and hold misses of -64.2 ps on the
register-port address crossing, which both clocks share in shift mode.
The same repair closed them.
