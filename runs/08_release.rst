Release 1.0
===========

Run 13 is the release run. It rebuilt the block from a fresh clone of commit
57bfed5 with an empty build folder, in one ``make signoff`` on 8 threads
(09:32 to 12:04, 151 minutes). The flow reached the routed database in 59
minutes and the final GDS of the ECO stage in 87, the sign-off command took
49 minutes (the DRC deck 48 of them), and the project's own checks ran on the
final netlist and database after it. The flow of 57bfed5 is that of run 11
and its ECO stage that of run 12, and run 13 reproduced run 12 figure for
figure: same cell area (530,363.6 um2), same slack to the picosecond, same
wire length.

Sign-off
--------

The whole sign-off passed, and the record check compared every figure with
runs/signoff.csv:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 384 s
   PASS  electrical   46 of 46 items passed, 505 s
   PASS  slack        105 of 105 items passed, 565 s
   PASS  power        5 of 5 items passed, 672 s
   PASS  gatesim      22 of 22 items passed, 744 s
   PASS  clocks       55 of 55 items passed, 800 s
   PASS  ir           2 of 2 items passed, 855 s
   PASS  lvs          12 of 12 items passed, 1187 s
   PASS  mutants      2 of 2 items passed, 1317 s
   PASS  rtl          7 of 7 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 2894 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS bhd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check of the run (lock, design, size, structure, placement,
equiv, grid, antenna, parasitics, corners, crossings, coverage, routing,
macros, exceptions, constrained, sdc) passed as well. The drc check notes
that the macros are black boxes to it and that density was not checked,
because the block draws no fill.

The flow and ECO stage gave what runs 11 and 12 gave. The tree step repeated
95 sink groups, the flow put in 603 hold buffers after the tree and 76 at
global route, and detailed routing ended with no violation. The ECO stage
added four port buffers (scan_in[2], [3], [6] and [7]) and 162 delay cells in
three rounds, and ended with::

   ECO end: 0 slew and 0 capacitance misses, hold 0.032 ns

Own checks
----------

The checks of ``make own-final`` on the final database and netlist, in the
same ``make signoff``:

.. code-block:: text

   scan-chains: chains of 434 to 435 flip-flops (0.23% against 1%), 143 lockup latches, at most 11.0 um from the launching flip-flop
   scan-shift: chain 0: 1000 bits out of scan_out[0] after exactly 433 cycles ... chain 7: ... after exactly 435 cycles, SHIFT PASS
   bist-netlist: run apb: all ten macros done, failing none as expected
   bist-netlist: run apb_fault: all ten macros done, failing ['M2'] as expected
   bist-netlist: run tap: TAP snapshot of MBIST_STATUS 0003ff
   reset-x: RESET-X 0 of 750 samples with an unknown control output or enable
   idle-power: standard-cell power idle 2.581 mW, full load 29.088 mW, ratio 8.87% against at most 15%
   hold-area: 841 hold buffers, 13439.3 um2 of 530363.6 um2 of standard cells, 2.53% against under 8%
   clock-report: PASS

The clock report, from the registers' clock pins (ns):

.. code-block:: text

     corner clock     buffers registers     min    mean     max  spread skew setup skew hold
     slow   core_clk     1044      3327   2.628   3.047   3.488   0.860      1.552    -1.093
     slow   pclk           35        93   0.889   0.909   0.943   0.053      0.562     0.442
     slow   tck            20        97   0.568   0.585   0.600   0.032      0.055    -0.149
     fast   core_clk     1044      3327   1.151   1.450   1.887   0.736      0.711    -0.841

The netlist BIST runs start March C- on all ten macros over APB, over APB
with a stuck bit planted in metric bank M2 (macro 6), and over the TAP. Each
ends after about 5,210 core cycles:

======= ======== ================ ================ ================
Macro   Name     APB              APB, M2 fault    TAP
======= ======== ================ ================ ================
0 to 3  S0 to S3 done, pass       done, pass       done, pass
4, 5    M0, M1   done, pass       done, pass       done, pass
6       M2       done, pass       done, **fail**   done, pass
7       M3       done, pass       done, pass       done, pass
8, 9    P0, P1   done, pass       done, pass       done, pass
MBIST_STATUS     000003ff         000103ff         000003ff
======= ======== ================ ================ ================

The shift simulation loads SCAN_MODE over the TAP, sets scan_en and shifts
1,435 cycles at 40 ns through all eight chains. Each chain returns its 1,000
bits after exactly its length in flip-flops, except chain 0, which holds the
falling-edge tdo flip-flop and so returns its bits after 433 cycles for 434
flip-flops.

``make lockup-proof`` was written after the release commit and run on the
release netlist (commit b3f29d3 of the check)::

   summary: latches 143; SCD sinks 143; other sinks 0; passive loads 0; flops 143 of types sg13g2_sdfrbpq_1;
   SCE traces 143 of 143; modes 4 applying the exception of 5 read
   lockup-proof: PASS

Views and reports
-----------------

``make handoff`` built every view from the release database and read each
one back (runs/07, Release views). ``make timing-reports`` (runs/timing),
``make ir-reports`` (runs/ir), ``make read-paths``, ``make pin-order`` and
``make chain-order`` ran on the same database. doc/pins.csv and
doc/scan_chains.csv came out byte for byte as committed. ``make picture``
drew runs/route.png from the flow's final routing image.

``make ir-reports`` ran twice on this database. The first run, with the
scripts of the release commit, estimated capture from the shift activity
(0.619% of VDD at 1.25 times 71.80 mW). The second took capture from a
netlist capture simulation added after the release commit (0.414% at 1.25
times 45.27 mW). Shift (0.137%) and mbist (0.487%) came out the same in
both. The Static IR drop in the test modes record has both.

Read-path slack from each macro's clock to its read registers (func, slow
corner, extracted, 5% derates):

==== ====== ==== ====== ==== ====== ==== ====== ==== ======
Bank Slack  Bank Slack  Bank Slack  Bank Slack  Bank Slack
==== ====== ==== ====== ==== ====== ==== ====== ==== ======
S0   +1.120 S2   +1.155 M0   +1.110 M2   +1.089 P0   +2.439
S1   +1.197 S3   +1.232 M1   +1.078 M3   +1.070 P1   +2.465
==== ====== ==== ====== ==== ====== ==== ====== ==== ======

Timing by mode
--------------

``make timing-reports`` on the release database, with sign-off's SPEF of
each corner, gave the worst slack of each mode (runs/timing/summary.txt):

======== ============= ============= ============= =============
Mode     Setup, slow   Hold, slow    Setup, fast   Hold, fast
======== ============= ============= ============= =============
func     +0.164        +0.144        +1.719        +0.014
shift    +0.115 (tdo)  +0.144        +0.519        +0.014
capture  +0.164        +0.144        +1.719        +0.014
======== ============= ============= ============= =============

mbist and tap give the same figures as func. Every worst hold endpoint is the
SCD pin of the first flip-flop of chain 6, behind scan_in[6].

The same target was then run with the kit's own standard-cell Liberty
(revision 0.1.4) in place of the platform's copy (revision 0.1.3), for func,
shift and capture, by pointing FLOW_HOME at a folder in which
platforms/ihp-sg13g2/lib links the kit's files:

.. code-block:: text

   func     slow    setup            -0.230  -1.438  12         gen_engine[0].u_engine.u_fht.g_magnitude[24].sign_q$_DFF_PN0_/D
   func     fast    hold             -0.012  -0.012  1          gen_engine[0].u_engine.u_fht.g_level[0].g_node[8].left_transform[7]$_DFF_PN0_/SCD
   shift    slow    setup            0.110   0.000   0          tdo

On the run 09 database the same comparison had given -0.095 ns and -0.002 ns.
The block is signed off against revision 0.1.3, which flow and sign-off both
read, and has not been closed against 0.1.4. Release 1.1 closes it against
both revisions (runs/10).

Figures
-------

============================= ================= ================= =================
Figure                        Run 11            Run 12            Run 13 (release)
============================= ================= ================= =================
Commit                        38b3680           07f1fba on run 11 57bfed5
Setup, worst mode and corner  +0.114 ns (shift) +0.115 ns (shift) +0.115 ns (shift)
Hold, fast                    -0.019 ns         +0.014 ns         +0.014 ns
Clock-pin slew, typical       107.5 ps          107.0 ps          107.0 ps
core_clk port skew            0.264 ns          0.265 ns          0.265 ns
SRAM pin slew, slow           0.982 ns (miss)   0.534 ns          0.534 ns
Search power                  38.10 mW          38.12 mW          38.12 mW
IR drop, search               0.33%             0.33%             0.33% (3.54 mV)
Cell area                     530,237 um2       530,364 um2       530,364 um2
Wire length                   2,059,906 um      2,060,700 um      2,060,700 um
Record check                  fail (count)      not compared      pass, 25 of 25
SIGNOFF                       FAIL              PASS              PASS
============================= ================= ================= =================

What was not checked
--------------------

- The hold margin of the block is thin: +0.014 ns at the fast corner in
  every mode, from scan_in[6] to an SCD pin, against the port's minimum
  input delay of 0 ns.
- Everything else that stays open is in the README (Open items).
