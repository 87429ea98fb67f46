.. ============================================================================
.. 13_release_3_0.rst  Release 3.0: the low-power build of the 1100 grade
.. ============================================================================

====================================================
Run record 13: release 3.0, the low-power build
====================================================

Release 3.0 is the 1100 grade rebuilt for power. Release 2.1 drew 169.5 mW
at the workload, 148.5 mW of it in the 18 register files, whose clock pins
had an edge in every cycle. Each register file clock pin is now clocked
only in the cycles in which that port of the macro is accessed, through a
clock gate on the port's own enable and a strong clock buffer in the SRAM
wrapper, and the whole flow runs again in release 2.0.1's footprint
(Gossamer-IVH specification, section 20; design review, L1 to L3). The
locked limits are release 2.1's with one more goal, ``power_mw`` at most
140 mW.

1. Fold of release 2.1
======================

Commit a5664cf made ``rtl/`` release 2.0.1's RTL (f7705e4) with
``eco/flush/rtl.patch`` applied, and brought in the locked testbench and
model, which are release 2.0.1's with ``eco/flush/tb.patch`` and
``model.patch`` applied. ``make check-fold`` repeats the comparison from
git: it takes f7705e4's files, applies the three patches with no offset or
fuzz, and compares every file with a5664cf's byte for byte. Its bad case,
the unpatched files, differs in six files, as it must.

.. code-block:: text

   check-fold: equal 59cc82b00ec58b47 rtl/ivh_agent_port.sv
   check-fold: equal 928eac29ef584f7c rtl/ivh_fanout.sv
   check-fold: equal 5bf090b3c51aee83 rtl/ivh_hub.sv
   check-fold: equal 2f987138e15498be rtl/ivh_regs.sv
   ...
   check-fold: equal 879b697baccef448 tb/ivh_tb.sv
   check-fold: equal 34dafddbcde10339 tb/ivh_agent_model.sv
   check-fold: equal 34d3fcf8fb6bf3de model/ivh_ref_model.sv
   check-fold: bad case, 6 files of f7705e4 without the patches differ, as expected
   check-fold: PASS every file of a5664cf equals f7705e4 with release 2.1's patches

The 18 RTL files all compare equal (the four that the patch changes are
shown). Sign-off's lock check passes on 9 of 9 locked files.

2. Baseline and release 2.1
===========================

The folded RTL was laid out once with release 2.0.1's flow and floorplan
unchanged (run baseline-1, ``make final handoff THREADS=8
BUILD_ROOT=build/baseline``, 25 December 2026, 11:16 UTC). Its synthesis
has 37,233 cells and 13,579 registers. The flow's routed timing read
+23.8 ps of setup at SS and +16.3 ps of hold at FF. Sign-off's power
check (``signoff run signoff/ivh_hub_lp.toml --only power -D
layout=build/baseline/ivh_hub``) read 169.53 mW.

Release 2.1's ECO layout was rebuilt from a clean clone of c40ae6c with
``make final eco-flush flush-handoff THREADS=4``. Its DEF has record 12's
sha256 (c8c5d14740ec061c...), and record 12 gives its sign-off power,
169.5 mW.

3. RTL and synthesis
====================

Each wrapper, ``ivh_sram_64x64`` and ``ivh_sram_128x64``, gives each clock
pin an ``ivh_clock_gate`` (ICGx1) on the port's own enable, with
``scan_en`` as test enable, and a BUFx12f_ASAP7_75t_R that drives the pin
(commit 2fc2849). The ingress, ordered queue and scoreboard units pass
``scan_en`` to their wrappers, and no other RTL changes. The project's
macro model holds ``rdata_out`` when ``ren_in`` is low, and a gated pin
has no edge then, so the model behaves the same either way. The units take
read data only in the cycle after a read: the ingress and the ordered
queue through ``read_pending``, the registered read enable, and the
scoreboard through ``update_read_q``. A gated macro therefore behaves as
the ungated one with its enable low.

.. table:: Synthesis at 0.909 ns

   =========================  ================  ==================
   Figure                     Folded RTL        Release 3.0
   =========================  ================  ==================
   cells (synthesis log)      37,233            38,254
   cells (sign-off size)      n/a               38,236
   registers                  13,579            13,579
   clock gates                230               266
   =========================  ================  ==================

The 36 gates and 36 buffers are the only cells that the change adds by
itself. Flat synthesis moves the rest by about 950 cells, as it moved
release 2.1's count by 875 (run record 12). Against the planned 50,000
cells, sign-off's size check counts 38,086 logic cells of the 100,000
that the limits allow, and the routed block has 56,887 placed cells.

4. Layout
=========

Two layouts of release 3.0 ran with the flow's stages of release 2.0.1 and
the new tap of the gated stages (``flow/cts.tcl``), both with
``THREADS=8`` (``runs/runs.csv``). With taps sought within 80 um (lp-1),
port 1's four ingress pins could reach no tap early enough for the gated
stage and came 49 to 51 ps after the registers' mean at SS. Within
130 um (lp-2, commit e15e14d) every pin lies within -15.0 to +17.2 ps of
it after the tree, and lp-2 is the release's layout.

.. table:: Layout runs of release 3.0

   ======  ======================  =========  ========  =========  ========================
   Run     Change                  Setup SS   Hold FF   Power      Note
   ======  ======================  =========  ========  =========  ========================
   lp-1    gated stages, 80 um     +12.9 ps   +13.3 ps  102.8 mW   port 1 ingress pins late
   lp-2    taps within 130 um      +76.0 ps   +12.9 ps  102.7 mW   release layout
   ======  ======================  =========  ========  =========  ========================

Setup and hold of lp-1 are the flow's own timing; lp-2's are sign-off's.
Both power figures are sign-off's power check.

5. Power
========

The power by group comes from ``make power-groups``: the workload test on
the routed netlist with a dump of the whole run (7,460 cycles), then the
router's power report at the typical corner with the typical parasitics
and every pin annotated from the dump. Sign-off's share is its fixed
2.2 mW for each register file, and the leakage of the register files is
2.32 mW of each column's leakage.

.. table:: Power at the workload by group (mW)

   ====================================  ============  ============  ============
   Group                                 Release 2.1   Baseline      Release 3.0
   ====================================  ============  ============  ============
   register files, Liberty dynamic       106.7         106.7         40.3
   register files, sign-off's share      39.6          39.6          39.6
   clock network                         4.9           4.9           4.4
   registers                             9.6           9.7           9.7
   combinational logic                   6.7           6.7           6.7
   leakage, every cell and macro         2.3           2.3           2.3
   total                                 169.8         169.9         103.0
   sign-off's ``power_mw``               169.5         169.5         102.7
   ====================================  ============  ============  ============

Release 2.1 is its ECO layout from the clean clone of section 2, the
baseline run baseline-1 and release 3.0 layout lp-2. The register files
fall from 148.6 to 82.2 mW and the block by 66.8 mW. The group totals lie
within 0.4 mW of sign-off's figure, which averages the same run.

5.1 Gates and their activity
----------------------------

Each gate's enable and the share of cycles in which it passes an edge at
the workload, from the gate's output in the same dump, are listed below.

.. table:: Gated stages at the workload

   ==========================================  ======  ==================  ==========  ==========
   Macros                                      Pin     Enable              Edges       Expected
   ==========================================  ======  ==================  ==========  ==========
   ``g_ingress[0..3].u_ingress.u_buffer_*``    wclk    ``buffer_write``    16.0-16.1%  23.4% max
   ``g_ingress[0..3].u_ingress.u_buffer_*``    rclk    ``buffer_read``     16.0-16.1%  23.4% max
   ``u_order_queue.u_buffer_*``                wclk    ``buffer_write``    0%          about 90%
   ``u_order_queue.u_buffer_*``                rclk    ``buffer_read``     0%          about 90%
   ``g_port[0..7].u_scoreboard.u_counts``      wclk    ``accept``          68.6%       70-100%
   ``g_port[0..7].u_scoreboard.u_counts``      rclk    ``ack_valid_q``     68.6%       70-100%
   ==========================================  ======  ==================  ==========  ==========

The ordered queue writes its buffer only once both head registers stay
full, which the workload never reaches, so its two macros draw only the
fixed share and leakage. Every enable is the macro's own, and no gate
took a register in its place, since every enable meets its gate's setup
(section 7).

6. Register file clock pins
===========================

``make check-macro-clocks`` on lp-2 gave the table below (generated by
``checks/macro_clocks.py``). Latency is the rising ``clk`` arrival at the
pin, launch and capture the mean arrivals at the registers that feed the
macro's inputs and take its read data, and skew the pin's latency less the
launch mean, all in ps.

.. code-block:: text

   # generated by checks/macro_clocks.py from the rows of checks/macro_clocks.tcl (layout lp-2)
   # Times in ps. Latency is the rising clk arrival at the pin; launch and capture are the mean
   # arrivals at the registers that feed the file's inputs and take its read data; skew is the
   # pin's latency less the launch mean.
                                                                            TT                                       SS                                       FF
   macro                                         pin   driver                  slew latency  launch capture    skew     slew latency  launch capture    skew     slew latency  launch capture    skew
   g_ingress[0].u_ingress.u_buffer_high.u_macro  rclk  BUFx12f_ASAP7_75t_R     21.1   188.2   186.3   181.9     1.9     31.1   253.6   247.4   243.4     6.2     16.0   152.3   153.5   148.7    -1.2
   g_ingress[0].u_ingress.u_buffer_high.u_macro  wclk  BUFx12f_ASAP7_75t_R     21.1   187.0   186.3   181.9     0.7     31.1   251.7   247.4   243.4     4.3     16.0   151.5   153.5   148.7    -2.0
   g_ingress[0].u_ingress.u_buffer_low.u_macro   rclk  BUFx12f_ASAP7_75t_R     21.1   188.0   186.7   182.0     1.3     31.1   253.3   247.9   243.5     5.4     16.0   152.1   153.9   148.8    -1.8
   g_ingress[0].u_ingress.u_buffer_low.u_macro   wclk  BUFx12f_ASAP7_75t_R     21.5   189.0   186.7   182.0     2.3     31.6   255.0   247.9   243.5     7.1     16.4   152.8   153.9   148.8    -1.1
   g_ingress[1].u_ingress.u_buffer_high.u_macro  rclk  BUFx12f_ASAP7_75t_R     21.1   196.7   185.4   187.2    11.3     31.1   262.2   247.1   248.6    15.1     16.0   161.3   152.4   154.6     8.9
   g_ingress[1].u_ingress.u_buffer_high.u_macro  wclk  BUFx12f_ASAP7_75t_R     21.5   196.7   185.4   187.2    11.3     31.5   262.1   247.1   248.6    15.0     16.4   161.3   152.4   154.6     8.9
   g_ingress[1].u_ingress.u_buffer_low.u_macro   rclk  BUFx12f_ASAP7_75t_R     21.5   197.6   185.4   187.3    12.2     31.6   263.6   247.1   249.0    16.5     16.4   162.0   152.4   154.6     9.6
   g_ingress[1].u_ingress.u_buffer_low.u_macro   wclk  BUFx12f_ASAP7_75t_R     21.1   196.6   185.4   187.3    11.2     31.1   262.2   247.1   249.0    15.1     16.0   161.3   152.4   154.6     8.9
   g_ingress[2].u_ingress.u_buffer_high.u_macro  rclk  BUFx12f_ASAP7_75t_R     21.0   191.1   182.3   193.2     8.8     31.1   255.8   243.8   255.8    12.0     15.9   156.1   149.3   160.7     6.8
   g_ingress[2].u_ingress.u_buffer_high.u_macro  wclk  BUFx12f_ASAP7_75t_R     21.1   191.2   182.3   193.2     8.9     31.2   256.0   243.8   255.8    12.2     16.0   156.1   149.3   160.7     6.8
   g_ingress[2].u_ingress.u_buffer_low.u_macro   rclk  BUFx12f_ASAP7_75t_R     21.0   191.0   182.3   193.4     8.7     31.1   255.7   243.7   256.1    12.0     15.9   156.0   149.2   160.8     6.8
   g_ingress[2].u_ingress.u_buffer_low.u_macro   wclk  BUFx12f_ASAP7_75t_R     21.1   191.0   182.3   193.4     8.7     31.1   255.7   243.7   256.1    12.0     16.0   156.0   149.2   160.8     6.8
   g_ingress[3].u_ingress.u_buffer_high.u_macro  rclk  BUFx12f_ASAP7_75t_R     21.0   180.6   182.8   183.6    -2.2     31.1   245.6   244.1   245.5     1.5     15.9   144.9   149.7   150.3    -4.8
   g_ingress[3].u_ingress.u_buffer_high.u_macro  wclk  BUFx12f_ASAP7_75t_R     21.1   180.7   182.8   183.6    -2.1     31.2   245.7   244.1   245.5     1.6     16.0   145.0   149.7   150.3    -4.7
   g_ingress[3].u_ingress.u_buffer_low.u_macro   rclk  BUFx12f_ASAP7_75t_R     21.4   181.6   182.6   183.8    -1.0     31.5   247.2   243.9   245.8     3.3     16.3   145.7   149.5   150.5    -3.8
   g_ingress[3].u_ingress.u_buffer_low.u_macro   wclk  BUFx12f_ASAP7_75t_R     21.5   181.7   182.6   183.8    -0.9     31.6   247.3   243.9   245.8     3.4     16.4   145.8   149.5   150.5    -3.7
   g_port[0].u_scoreboard.u_counts.u_macro       rclk  BUFx12f_ASAP7_75t_R     21.6   166.8   177.8   177.2   -11.0     31.6   230.0   240.4   239.8   -10.4     16.5   132.3   143.7   143.2   -11.4
   g_port[0].u_scoreboard.u_counts.u_macro       wclk  BUFx12f_ASAP7_75t_R     22.0   166.4   177.8   177.2   -11.4     32.0   229.4   240.4   239.8   -11.0     17.0   132.0   143.7   143.2   -11.7
   g_port[1].u_scoreboard.u_counts.u_macro       rclk  BUFx12f_ASAP7_75t_R     21.1   165.3   177.4   177.0   -12.1     31.1   227.5   240.5   240.2   -13.0     16.0   131.3   143.2   142.6   -11.9
   g_port[1].u_scoreboard.u_counts.u_macro       wclk  BUFx12f_ASAP7_75t_R     21.1   165.7   177.4   177.0   -11.7     31.1   228.3   240.5   240.2   -12.2     16.0   131.6   143.2   142.6   -11.6
   g_port[2].u_scoreboard.u_counts.u_macro       rclk  BUFx12f_ASAP7_75t_R     21.5   180.9   181.7   182.5    -0.8     31.6   245.6   244.6   245.3     1.0     16.5   145.6   147.9   148.9    -2.3
   g_port[2].u_scoreboard.u_counts.u_macro       wclk  BUFx12f_ASAP7_75t_R     21.5   181.0   181.7   182.5    -0.7     31.5   245.9   244.6   245.3     1.3     16.4   145.7   147.9   148.9    -2.2
   g_port[3].u_scoreboard.u_counts.u_macro       rclk  BUFx12f_ASAP7_75t_R     21.6   181.3   185.2   184.0    -3.9     31.6   246.2   247.2   246.0    -1.0     16.5   145.9   151.9   150.8    -6.0
   g_port[3].u_scoreboard.u_counts.u_macro       wclk  BUFx12f_ASAP7_75t_R     21.1   180.2   185.2   184.0    -5.0     31.1   244.4   247.2   246.0    -2.8     16.0   145.1   151.9   150.8    -6.8
   g_port[4].u_scoreboard.u_counts.u_macro       rclk  BUFx12f_ASAP7_75t_R     21.7   165.0   173.5   175.1    -8.5     31.8   228.8   236.5   238.2    -7.7     16.6   130.2   139.3   140.9    -9.1
   g_port[4].u_scoreboard.u_counts.u_macro       wclk  BUFx12f_ASAP7_75t_R     22.6   162.9   173.5   175.1   -10.6     32.7   225.2   236.5   238.2   -11.3     17.6   128.9   139.3   140.9   -10.4
   g_port[5].u_scoreboard.u_counts.u_macro       rclk  BUFx12f_ASAP7_75t_R     21.5   163.4   175.0   176.4   -11.6     31.6   226.1   237.3   238.8   -11.2     16.4   129.2   141.3   142.7   -12.1
   g_port[5].u_scoreboard.u_counts.u_macro       wclk  BUFx12f_ASAP7_75t_R     21.1   162.5   175.0   176.4   -12.5     31.2   224.5   237.3   238.8   -12.8     16.0   128.6   141.3   142.7   -12.7
   g_port[6].u_scoreboard.u_counts.u_macro       rclk  BUFx12f_ASAP7_75t_R     22.1   172.8   179.8   179.2    -7.0     32.2   238.7   243.0   241.7    -4.3     17.0   137.1   145.7   145.5    -8.6
   g_port[6].u_scoreboard.u_counts.u_macro       wclk  BUFx12f_ASAP7_75t_R     21.5   171.7   179.8   179.2    -8.1     31.6   236.8   243.0   241.7    -6.2     16.4   136.3   145.7   145.5    -9.4
   g_port[7].u_scoreboard.u_counts.u_macro       rclk  BUFx12f_ASAP7_75t_R     21.5   171.6   179.8   180.3    -8.2     31.6   237.0   242.1   242.3    -5.1     16.4   136.1   146.3   147.0   -10.2
   g_port[7].u_scoreboard.u_counts.u_macro       wclk  BUFx12f_ASAP7_75t_R     21.8   172.0   179.8   180.3    -7.8     31.9   237.6   242.1   242.3    -4.5     16.7   136.4   146.3   147.0    -9.9
   u_order_queue.u_buffer_high.u_macro           rclk  BUFx12f_ASAP7_75t_R     21.1   164.3   187.5   169.6   -23.2     31.1   229.3   249.5   235.3   -20.2     16.0   129.1   154.8   134.3   -25.7
   u_order_queue.u_buffer_high.u_macro           wclk  BUFx12f_ASAP7_75t_R     21.1   164.3   187.5   169.6   -23.2     31.1   229.3   249.5   235.3   -20.2     16.0   129.1   154.8   134.3   -25.7
   u_order_queue.u_buffer_low.u_macro            rclk  BUFx12f_ASAP7_75t_R     21.5   164.9   187.6   169.2   -22.7     31.5   230.6   249.5   235.0   -18.9     16.4   129.5   154.9   133.8   -25.4
   u_order_queue.u_buffer_low.u_macro            wclk  BUFx12f_ASAP7_75t_R     21.1   164.0   187.6   169.2   -23.6     31.1   229.0   249.5   235.0   -20.5     16.0   128.8   154.9   133.8   -26.1

   worst slew TT: 22.6 ps at g_port[4].u_scoreboard.u_counts.u_macro/wclk
   worst slew SS: 32.7 ps at g_port[4].u_scoreboard.u_counts.u_macro/wclk
   worst slew FF: 17.6 ps at g_port[4].u_scoreboard.u_counts.u_macro/wclk

At SS the pins lie from 20.5 ps before to 16.5 ps after their launch
registers' mean, against 17.0 ps before to 4.1 ps after in the baseline,
whose one leaf buffer a macro drove both pins. The ordered queue's pins
are the earliest and port 1's ingress pins the latest. The macros' 50 ps
hold at FF is met with hold buffers, and their read paths at SS hold
+76.0 ps and more. Slew stays at 22.6 ps at TT at most, against 34.9 ps in
the baseline and sign-off's 60 ps.

7. Timing and figures against release 2.1
=========================================

.. table:: Release 3.0 against release 2.1

   ======================================  ===================  ===================
   Figure                                  Release 2.1          Release 3.0
   ======================================  ===================  ===================
   setup slack at SS, ``func``             +45.9 ps             +76.0 ps
   hold slack at FF, both modes            +13.7 ps             +12.9 ps
   static IR drop, VDD                     1.95%                1.52%
   static IR drop, VSS                     1.56%                1.17%
   power (workload, TT)                    169.5 mW             102.7 mW
   cells of the routed block (flow)        54,578               55,525
   cell area                               8,739.6 um2          8,848.7 um2
   die area                                26,605 um2           26,605 um2
   wire length                             559,899 um           565,839 um
   synthesized cells                       37,215               38,236
   ======================================  ===================  ===================

Every gate's enable meets its setup at the gate's clock pin, a stage
delay ahead of the macro pin. A query of lp-2 at SS with the slow
parasitics, in the router's timing, gave the worst slack to each group of
gates: the scoreboards' write gates +103.4 ps (from the read data, the
ack update loop) and read gates +464.9 ps, the ingress write gates
+124.5 ps and read gates +114.5 ps, and the ordered queue's +155.9 ps and
+105.6 ps. The same query read +69.4 ps to the scoreboards' write data.

The ack update loop (requirement 10) keeps its cycle with its read and
write clocks on two gated branches. Sign-off's worst setup path is that
loop, +76.0 ps from port 2's read clock to its write data:

.. code-block:: text

   0.1496 ^ clkbuf_leaf_5_clk/Y (BUFx12f_ASAP7_75t_L)
   0.2225 ^ g_port[2].u_scoreboard.u_counts.u_read_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   0.2683 ^ g_port[2].u_scoreboard.u_counts.u_read_clock_buffer/Y (BUFx12f_ASAP7_75t_R)
   0.5115 v g_port[2].u_scoreboard.u_counts.u_macro/rdata_out[16] (fakeregfile_64x64)
   ...
   1.0009 ^ g_port[2].u_scoreboard.u_counts.u_macro/wdata_in[57] (fakeregfile_64x64)
   1.0902 ^ g_port[2].u_scoreboard.u_counts.u_write_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   1.1291 ^ g_port[2].u_scoreboard.u_counts.u_write_clock_buffer/Y (BUFx12f_ASAP7_75t_R)
   1.1321 ^ g_port[2].u_scoreboard.u_counts.u_macro/wclk (fakeregfile_64x64)
   0.0248   clock reconvergence pessimism
   1.0769   data required time
   0.0760   slack (MET)

Both branches leave the same tap, so the OCV of the tree up to it is
given back as 24.8 ps of reconvergence pessimism, and only the two gated
stages carry OCV against each other. The worst hold path at FF is a scan link between two agent ports'
multicast registers, as in release 2.1:

.. code-block:: text

   0.1219 ^ g_port[4].u_agent_port.multicast_message[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.1668 v g_port[4].u_agent_port.multicast_message[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   0.1670 v g_port[5].u_agent_port.multicast_message[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   0.1541   data required time
   0.0129   slack (MET)

8. Testbench, faults and mutants
================================

The locked testbench's twelve runs pass on the new RTL, and sign-off's
coverage is 100% of 626 lines and 241 branches. Mutation with the locked
testbench alone caught 27 of 30 and 20 of 20, at bars of 26 and 14. The
three survivors are release 2.1's: the ordered queue's read enable stuck
at 1, which now also holds that macro's read gate open and changes power
alone, the reset of the acknowledge synchronizer and the reset of one
scoreboard's complete bits. No expression exists only for a gate, so no
other mutant can hold a gate open.

Sign-off's faults check plants 18 faults: the 16 of release 2.1, each
patch now written against ``rtl/`` and caught by the run that caught it
before, and one for each gating rule. A faults run on the gated RTL
(``signoff run signoff/ivh_hub_lp.toml --only faults -j 4``, 1,470 s)
caught all 18.

.. table:: Faults of the gating rules

   ============================  ====================================  ==================  ==========================================
   Fault                         Change                                Caught by           First error
   ============================  ====================================  ==================  ==========================================
   ``read_gate_misses_access``   each read gate takes the write        random, seed 10     a multicast message of all zeros that is
                                 enable                                                    the next message of no ingress port
   ``write_gate_misses_access``  each write gate takes the write       random, seed 11     the same, in cycle 425
                                 enable of the cycle before
   ============================  ====================================  ==================  ==========================================

Each patch changes both wrappers, so all three kinds of register file carry
the fault; the first errors are on the message path. With the read fault
all twelve runs fail, and with the write fault all but the latency run,
whose messages cross the hub one at a time. A gate that misses an access
in a scoreboard alone was not run.

9. Verdicts
===========

9.1 Runs before the release commit
----------------------------------

The whole sign-off of release 3.0 ran in the working tree on layout lp-2
(``signoff run signoff/ivh_hub_lp.toml -j 8 -D layout=build/lp_r130/ivh_hub
--record``, 25 December 2026, 11:55 to 12:28 UTC, beside a faults run and
the own checks), and wrote its figures to ``runs/signoff.csv``. Its
frozen check read release 2.0.1's DEF from ``make release201-layout``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  slack        45 of 45 items passed, 173 s
   PASS  clocks       16 of 16 items passed, 822 s
   PASS  gatesim      24 of 24 items passed, 1006 s
   PASS  power        4 of 4 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  ir           2 of 2 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1181 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       18 of 18 items passed, 882 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ivh_hub_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks of ``make signoff`` ran on the same layout one by one. Three
failed at first and were mended before the release commit:

- ``check-floorplan`` held the starting utilization of the current netlist
  to 46% within one point and read 47.04%. The rule now holds the outline
  sized at RTL freeze to 46% and reports the current figure (commit
  4628b7f; specification, section 9).
- ``check-equiv-bad``, whose edit made the first AND2 an OR2, ended
  INCONCLUSIVE on this netlist, which the check counts as its own failure.
  The edit now inverts the first output buffer and ends NOT-EQUIVALENT.
- ``handoff-compare-bad`` failed, as it must, on 42 arcs, but not on
  ``ing0_msg[0]``'s hold, one of its three expected faults, which lies
  8.3 ps apart in this layout; ``ing0_valid``'s setup stands in for it.

Every other check passed and every bad case failed as it must: scan shift
through eight chains, the four-state reset simulation of the synthesis,
the stitched and the final netlist, the SLVT share (2.1%), the strict
equivalence job (EQUIVALENT), the latency and workload runs on the final
netlist (6 and 7 cycles, 15 messages in 16 cycles), the LEF pins and the
abstract byte for byte release 2.0.1's, the hand-off SDC, the views against
flat timing, the port report, the decap capacitance, two GDS streams
identical, the rails (1.52% VDD, 1.17% VSS), the bus plan (16 buses), the
fold, the clock pin table and the power by group.

9.2 Runs on the release commit
------------------------------

The first release commit, fc2b839, carried every design, flow and layout
file of release 3.0, but not the bad case's dump of ``make power-groups``,
which the ignore rule for dumps had kept out. A clean clone of it, started
12:39 UTC on 25 December 2026, ran ``make signoff THREADS=8``: sign-off
ended in SIGNOFF PASS (faults 18 of 18, record 18 of 18) and every own
check passed, but ``power-groups-bad`` stopped on the missing input rather
than on the share of annotated pins, so the target ended with exit 2 after
2,827 s. Its release run was stopped. Commit 122b606 added the dump, and
release 3.0 is commit 144e40a.

A clean clone of 144e40a, started 13:29 UTC on 25 December 2026, ran ``make
signoff THREADS=8`` and then ``signoff run signoff/ivh_hub_lp.toml
--release -j 8`` in the same folder, with a home folder of its own. ``make
signoff`` rebuilt release 2.0.1's layout and abstract from f7705e4, then
release 3.0 to GDS and its views, whose eleven files equal those of layout
lp-2 in section 11 byte for byte. Sign-off ended in SIGNOFF PASS and every
own check passed, each bad case failing as it must. ``signoff/pending``
holds no row.

.. table:: Runs on the release commit

   ======================================  ========  =============================================
   Run                                     Time      Verdict
   ======================================  ========  =============================================
   ``make signoff``                        2,996 s   SIGNOFF PASS, faults 18 of 18, record 18 of
                                                     18, every own check passing, exit 0
   ``signoff run ... --release -j 8``      2,633 s   SIGNOFF PASS, exit 0
   ======================================  ========  =============================================

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 1128 s
   PASS  faults       18 of 18 items passed, 691 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 1447 s
   PASS  faults       18 of 18 items passed, 1171 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ivh_hub_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels

The first block is ``make signoff``'s sign-off, the second the release
run's. Release 3.0 is signed off at the release bars.

The lock check had nothing to compare in the clone, which lies outside the
project's folder. The own checks in ``make signoff`` read: scan shift
through eight chains of 1,696 to 1,697 flops on the stitched and final
netlists, the four-state reset simulation of three netlists, the floorplan
rules (at RTL freeze 46.0%, starting 47.0%), the bus plan (16 buses), the
strict equivalence job EQUIVALENT and its bad case NOT-EQUIVALENT, the
netlist bench (6 and 7 cycles, 15 messages in 16 cycles), the LEF pins and
the abstract byte for byte release 2.0.1's, the hand-off SDC in both modes,
the views within 10 ps of flat timing at SS and FF, the port report, the
decap capacitance, two GDS streams identical, the rails (1.52% VDD, 1.17%
VSS), the SLVT share (2.06%), the fold, the 36 clock pins (22.6 ps at TT
at most) and the power by group (103.0 mW). ``.ci/run`` passed on a clean
clone of fc2b839 with an empty home folder in 561 s, beside the first
``make signoff``.

10. Scan chains
===============

The scan trace of lp-2's netlist (``tests/scan/scan_chains.py``) reads
seven chains of 1,697 flops and one of 1,696, 13,575 in all, chains 0 to 6
inverted from ``scan_in`` to ``scan_out`` and chain 7 true, chain 3 with
its lockup latch. Lengths and polarities are release 2.1's, but every
chain's order is new (integration notes, section 14.2).

11. Hand-off views
==================

``make handoff`` wrote the eleven views of release 3.0 below from layout
lp-2, in ``build/ivh_hub/handoff``. Only the abstract is byte for byte
release 2.0.1's and release 2.1's; every other view is new (design review,
L2), the SDC too, since it is written from the new layout.

.. table:: Hand-off views of release 3.0

   ==========================  ================================================================  ===============
   View                        sha256                                                            Release 2.1
   ==========================  ================================================================  ===============
   ``ivh_hub.gds``             811f1fc66e69350c381fe46e3d9cb9dd338bfd65767f94d2b8304ef38ea5f978  differs
   ``ivh_hub.lef``             1a39c0a20c726835d5398003d7c006f444b5d5f17ba775becd2fe6fbb9c525cc  equal
   ``ivh_hub.v``               2597ec8e91f44678b7c0d27984839793251abba0866cbd35966c796a5b297ad5  differs
   ``ivh_hub_func.sdc``        81c2b9d5109c76308cf5ea41d55f69f443bc4450f48dd02080318619c458a9d4  differs
   ``ivh_hub_shift.sdc``       ddabec1c75a29949c86a8a3d6a6008c0c090f9c0e4275a861aca748920b325ec  differs
   ``ivh_hub_slow.lib``        b6e51d55373e6d85e7367548c66ca68230e542a799ce0bae65f0795bc2e8fce8  differs
   ``ivh_hub_typical.lib``     67865b7559b583477bbd4f47ebb79b901914d87e0bac943a34b679188a85feb9  differs
   ``ivh_hub_fast.lib``        d578f217487582f9fce5b894a57a888d096c6ed9c205859a02de564daca71cc7  differs
   ``ivh_hub_slow.spef``       1e431a2bbb6ae77830b1526995bb9bae7c67b5505167190e6fac39c99427fbba  differs
   ``ivh_hub_typical.spef``    165ecd50d49f49ed22198dc60c83d1adf24c3388731943820678082220c01670  differs
   ``ivh_hub_fast.spef``       f97dc95c64b3b08b7cd0ded2326f344af5393d81d67dacc235e6a79fc50642fe  differs
   ==========================  ================================================================  ===============

12. Not run or not checked
==========================

The power figures rest on the register files' typical-only Liberty and on
sign-off's fixed 2.2 mW a macro, and are estimates. The ordered queue's
gates are never opened by the workload, so its power figure shows only
that they stay shut. The macro pins' skew against their own registers is
wider than with release 2.0.1's leaf buffers (section 6); timing is met
as it stands, and no per-macro target was tried. The protocol models are
unchanged, since nothing that they model changes.
