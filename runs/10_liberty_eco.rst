Release 1.1: the Liberty ECO
============================

Release 1.0 was closed against the flow platform's standard-cell Liberty,
revision 0.1.3. With the kit's revision 0.1.4 its database misses setup by
0.230 ns at the slow corner and hold by 0.012 ns at the fast corner, because
0.1.4 opens the input-capacitance range of nearly every cell by about 11%
each way (Standard-cell Liberty 0.1.3 against 0.1.4). Release 1.1 is the
1.0 database after one scripted ECO stage, ``make eco-liberty``
(flow/eco_liberty.tcl), that repairs against both revisions at once. The
RTL, constraints, floorplan, clock tree and chain order are those of 1.0.

The stage
---------

The stage reads the final database of 1.0 as ``make signoff`` builds it
(flow variant eco) and writes the flow variant r11, which ORFS then finishes
and streams to GDS. One OpenROAD session holds four corners: slow and fast
of the kit's 0.1.4 and slow and fast of the platform's 0.1.3, each with the
SRAM Liberty of its corner. The routed wires are extracted with the
platform's rules, scaled by 1.12 at the slow corners and 0.88 at the fast
ones as sign-off scales them, and the flow SDC is read after the SPEF, so
that its port budgets count from the extracted clock arrival. The 5% derates
come with the SDC. At the start the session read what sign-off had read on
1.0, to within 4 ps:

.. code-block:: text

   ECO start slow_014 setup -0.230 gen_engine[0].u_engine.u_fht.g_magnitude[24].sign_q$_DFF_PN0_/D
   ECO start fast_014 hold -0.008 gen_engine[0].u_engine.u_fht.g_level[0].g_node[8].left_transform[7]$_DFF_PN0_/SCD
   ECO start slow_013 setup 0.115 tdo
   ECO start fast_013 hold 0.022 gen_engine[0].u_engine.u_fht.g_level[0].g_node[8].left_transform[7]$_DFF_PN0_/SCD

It then repairs in this order:

1. Setup at every corner with repair_timing, 150 ps inside the limit.
2. Slew and capacitance with repair_design, 20% inside the Liberty limits.
3. Hold at the test inputs. Each of scan_in[0] to [7], tdi and tms whose
   worst hold slack over the four corners is under 0.12 ns gets a delay cell
   (sg13g2_dlygate4sd1_1, or sd3 when more than 0.25 ns is missing) between
   the port and its input buffer, placed at the pin, and is measured again,
   up to three rounds. The buffer still drives the wire to the first
   register.
4. Hold elsewhere, to 50 ps, with a delay cell at each failing pin (as in
   the 1.0 ECO stage), then repair_timing -hold.

The new and resized cells are legalized with every other cell locked, every
signal wire is taken up and routed again on its guides, antennas are
repaired, and the rows are filled again. The session extracts the new wires
and fails if any corner misses setup, hold, slew or capacitance.

Run 14: 50 ps of setup margin
-----------------------------

The first trial repaired setup to 50 ps. Repair times the wires that it
changes from their global routes, and after detailed routing one endpoint
came back 60 ps slower than repair had seen:

.. code-block:: text

   ECO repaired slow_014 setup 0.047 gen_engine[0].u_engine.u_fht.g_magnitude[24].sign_q$_DFF_PN0_/D
   ECO end slow_014 setup -0.012 gen_engine[0].u_engine.u_fht.g_level[0].g_node[4].right_transform[7]$_DFF_PN0_/D
   ECO end: 0 slew and 0 capacitance misses, setup -0.012 ns, hold 0.032 ns
   Error: eco_liberty.tcl, 251 ECO leaves setup, hold, slew or capacitance misses

Sign-off with the 0.1.4 configuration, run on that database to see the rest,
agreed to the picosecond and passed every other check it reached (frozen,
electrical, routing, antenna, equivalence, gate simulation among them)::

   fail setup/mbist/slow_1p08V_125C: -0.01158 ns (at least 0), gen_engine[0].u_engine.u_front_end.line_i[125]$_DFF_PN0_/Q
     to gen_engine[0].u_engine.u_fht.g_level[0].g_node[4].right_transform[7]$_DFF_PN0_/D; 1 of 7553 endpoints miss

That run was stopped in its DRC check once run 15 had finished. The margin
went to 150 ps, which the committed stage uses.

Run 15: 150 ps of setup margin
------------------------------

The stage of commit f098895 on the release 1.0 database of run 13 took 34
minutes on 8 threads, most of it in detailed routing and two rounds of
antenna repair. It added 10 buffers, resized one cell and swapped the pins
of six for setup, added two buffers for slew and capacitance, five delay
cells at scan_in[2], [3], [6] (two) and [7], and 22 delay cells at other
hold endpoints, all in front of SRAM inputs, 17 of them at the plan macros. It ended
with::

   ECO end slow_014 setup 0.061 gen_engine[0].u_engine.u_fht.g_magnitude[24].sign_q$_DFF_PN0_/D
   ECO end fast_014 hold 0.026 u_plan.u_plan_sram_0.u_macro/A_DIN[26]
   ECO end slow_013 setup 0.163 tdo
   ECO end fast_013 hold 0.052 u_plan.u_plan_sram_0.u_macro/A_DIN[26]
   ECO end: 0 slew and 0 capacitance misses, setup 0.061 ns, hold 0.026 ns

Both sign-off configurations then passed on it, and wrote their figures to
runs/signoff.csv (``--record``):

.. code-block:: text

   SIGNOFF PASS bhd-r11: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS bhd-r11-lib013: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

bhd-r11 is signoff/bhd_r11.toml, with the kit's Liberty 0.1.4 at all three
corners and a frozen table against the 1.0 database. bhd-r11-lib013 is
signoff/bhd.toml pointed at the same database (``-D variant=r11 -D
release=-r11-lib013``), with the platform's 0.1.3. The frozen check found no
change of ports, pins, pin order, outline, logic or clock tree, and counted
39 cells added, one resized, none moved or removed, and 8,565 nets routed
differently.

``make port-hold`` gave the worst hold slack from each test input at the
fast corner, in every mode (all five modes give the same figure):

========== ============ ============ ============ ============
Port       1.0, 0.1.3   1.0, 0.1.4   1.1, 0.1.3   1.1, 0.1.4
========== ============ ============ ============ ============
scan_in[0] +0.426       +0.400       +0.434       +0.408
scan_in[1] +0.254       +0.232       +0.259       +0.237
scan_in[2] +0.063       **+0.037**   +0.153       +0.126
scan_in[3] **+0.048**   **+0.023**   +0.139       +0.112
scan_in[4] +0.301       +0.276       +0.301       +0.276
scan_in[5] +0.428       +0.401       +0.428       +0.401
scan_in[6] **+0.014**   **-0.012**   +0.194       +0.167
scan_in[7] +0.059       **+0.033**   +0.151       +0.124
tdi        +0.133       +0.119       +0.135       +0.120
tms        +0.384       +0.368       +0.382       +0.366
========== ============ ============ ============ ============

Figures in bold are under the 50 ps that 1.1 must keep beyond the hold
uncertainty. The check fails on 1.0 at both revisions and passes on 1.1.

Run 16: release 1.1
-------------------

Run 16 is the release run: one ``make signoff`` of a fresh clone of commit
edefdd2 with an empty build folder, on 8 threads, from 17:34 to 21:00
(206 minutes). The flow and the 1.0 ECO stage gave the 1.0 database
as in run 13 (``ECO end: 0 slew and 0 capacitance misses, hold 0.032 ns``),
and the Liberty ECO ended exactly as in run 15::

   ECO end: 0 slew and 0 capacitance misses, setup 0.061 ns, hold 0.026 ns

Its final netlist and DEF are byte for byte those of run 15, so the reports
and views made on run 15's database hold for it. Both sign-off runs passed,
each with its record check comparing every figure with its own rows:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 343 s
   PASS  electrical   46 of 46 items passed, 663 s
   PASS  slack        105 of 105 items passed, 672 s
   PASS  clocks       55 of 55 items passed, 1100 s
   PASS  lvs          12 of 12 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 2927 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS bhd-r11: 31 passed; not applicable: rebuilt, levels, faults

   PASS  electrical   46 of 46 items passed, 778 s
   PASS  slack        105 of 105 items passed, 790 s
   PASS  clocks       55 of 55 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 2914 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS bhd-r11-lib013: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks on the final netlist and database, then
``make port-hold`` at both revisions:

.. code-block:: text

   scan-chains: chains of 434 to 435 flip-flops (0.23% against 1%), 143 lockup latches, at most 11.0 um from the launching flip-flop
   scan-shift: SHIFT PASS
   bist-netlist: MBIST_STATUS 000003ff (APB), 000103ff (APB, M2 fault), TAP snapshot 0003ff
   reset-x: RESET-X 0 of 750 samples with an unknown control output or enable
   idle-power: standard-cell power idle 2.600 mW, full load 29.559 mW, ratio 8.79% against at most 15% (revision 0.1.4)
   hold-area: 841 hold buffers, 13439.3 um2 of 530937.0 um2 of standard cells, 2.53% against under 8%
   clock-report: PASS
   lockup-proof: latches 143; SCD sinks 143; other sinks 0; SCE traces 143 of 143; modes 4 applying the exception of 5 read
   PORT-HOLD PASS (worst +0.135 ns at tdi in func fast, minimum +0.050 ns, revision 0.1.3 at fast)
   PORT-HOLD PASS (worst +0.112 ns at scan_in[3] in func fast, minimum +0.050 ns, revision 0.1.4 at fast)

The hold-area check of edefdd2 counted only the hold buffers named as the
flow and the 1.0 ECO name them, so it left out the 27 delay cells of the
Liberty ECO. Commit eb05291 counts them and fails on any delay cell outside
its pattern. Run on run 16's database it gives 868 hold buffers, 13,831.2
um2 of 530,937.0 um2 of standard cells, 2.61% against under 8%. The three
goals of bhd_r11.toml on the ECO's size (no cell of 1.0 removed or moved, at
most 338 added) came after the release commit, and passed on run 16's
database with ``--only design,bench,placement,frozen,goals`` (goals: 6 of 6
items passed, the three of the locked limits among them).

The 1.0 target
--------------

``make signoff-1.0`` of commit 65ae6b9, run in the build folder of run 13,
found the 1.0 database up to date and signed it off again: SIGNOFF PASS at
bhd, 30 checks passed, the record check comparing all 25 figures, and every
project check passed on its final netlist and database (idle power 8.87%,
841 hold buffers at 2.53% with the new pattern, lockup proof). Its own checks
ran in a second ``make own-final``, because the first call of the target
was ``make -n``, which ran the sign-off but only printed the checks.

Before and after
----------------

Slack in ns, worst over every mode, with extracted parasitics and 5%
derates. The 1.0 figures at 0.1.3 are sign-off's of run 13, those at 0.1.4
are ``make timing-reports`` on the same database (runs/08), and the 1.1
figures are sign-off's of run 15.

=============================== ============== ============== ============== ==============
Class                           1.0, 0.1.3     1.0, 0.1.4     1.1, 0.1.3     1.1, 0.1.4
=============================== ============== ============== ============== ==============
Setup, slow                     +0.115 (tdo)   -0.230, 12     +0.162 (tdo)   +0.061
                                               endpoints
Setup, func, slow               +0.164         -0.230         +0.317         +0.061
Hold, fast                      +0.014         -0.012, 1      +0.052         +0.026
                                               endpoint
Hold at the test inputs, fast   +0.014         -0.012         +0.135         +0.112
Slew, capacitance misses        0, 0           0, 0           0, 0           0, 0
Clock-pin slew, typical         107.0 ps       not run        106.8 ps       107.9 ps
core_clk port skew              0.265          not run        0.265          0.265
Search power, IR drop           38.12 mW,      not run        38.13 mW,      38.71 mW,
                                0.328%                        0.328%         0.333%
Cell area (um2)                 530,364        530,364        530,937        530,937
=============================== ============== ============== ============== ==============

The worst hold of 1.1 at 0.1.4 is the data pin A_DIN[26] of plan macro P0 at
+0.026 ns, whose hold time at the fast corner is the block's longest. In
mbist the worst is +0.052 ns at the same macro's BIST address.

What was not checked
--------------------

- Release 1.0 was never run through the sign-off command with 0.1.4. Its
  0.1.4 figures come from the project's own timing reports, which load the
  same files but count antenna diodes toward fanout.
- The ECO times every mode through the flow SDC, which leaves scan_en and
  test_mode free. Paths that only the shift mode's common 40 ns edge creates
  were left to sign-off, which found no miss in them.
- Everything else that stays open is in the README (Open items).
