Release 1.2: diodes at the macros' pins, and MBIST in the peak scan (run 47)
============================================================================

The fault
---------

The kit's antenna rule (Ant.b) limits, for each gate, the metal that joins
it, summed from Metal1 up to each layer, over its gate area, to 200. A
driver's or a diode's diffusion protects the gate only on the layers whose
metal joins them. The kit's KLayout deck (antenna.drc) counts a diode or
driver on a net from Metal1 up even where only a higher metal joins it, and
then applies the diode limit (Ant.e, 20,000), and the flow's
``check_antennas`` does not count the wire and gate inside a macro (the
LEF's ANTENNAPARTIALMETALAREA: at A_ADDR[7] of the 512-word single-port
macro, 12.4 um2 of Metal2 on a gate of 0.20 um2, a ratio of 62). Sign-off
passed every release on both counts.

``make antenna-strict`` (scripts/antenna_strict.py) runs a copy of the kit's
deck, written from the installed kit into the work folder at each run, in
which a diode or driver protects a gate only on the layers whose metal
joins it and Ant.b then holds for every gate. It reads the GDS with the
macros' own layout, names the macro that holds each marked gate shape from
the DEF, and fails on any marker, and on a deck, report or run that it
cannot use. It takes about 10 minutes at 3 or 4 threads. On the GDS of
releases 1.0 and 1.1, rebuilt from this checkout (variants eco and r11),
it fails with 66 markers on 14 gate shapes of 7 nets:

.. code-block:: text

   gate shape at 147.27 980.47 um in u_plan.u_plan_sram_0.u_macro: Metal3 ratio 241.6
   gate shape at 151.72 1001.89 um in u_plan.u_plan_sram_0.u_macro: Metal3 ratio 202.1
   gate shape at 277.65 207.90 um in u_capture.u_sample_sram_2.u_macro: Metal4 ratio 245.0
   gate shape at 1560.11 1310.23 um in u_metric.u_metric_sram_0.u_macro: Metal2 ratio 215.4
   gate shape at 1625.71 927.11 um in the standard cells: Metal3 ratio 200.6
   gate shape at 2011.32 253.84 um in u_metric.u_metric_sram_3.u_macro: Metal4 ratio 211.4
   gate shape at 2049.37 362.31 um in u_metric.u_metric_sram_3.u_macro: Metal4 ratio 232.2

(one line per net shown; 1.1 reads 232.4 on the last). Six are macro
inputs; the seventh is the input of a buffer, place9754, on a net of
standard cells alone, which the flow's count passed. Run 44's GDS, the
release 1.2 layout before this change, was not checked here.

The mend
--------

Two ECO stages follow the request word's on its routed database
(release.mk):

- flow/eco_antenna.tcl puts an sg13g2_antennanp beside each of the 2,180
  macro inputs and each of the 489 standard-cell inputs on the 2,259 nets
  that reach a macro pin, whatever their route is now, since a new route
  moves a margin from one net to another. A macro pin's diode goes to the
  nearest free site straight out from the pin's edge beyond the macro's
  halo (median 49.6 um from the pin; 117 diodes lie over 100 um away, at
  most 274.5 um, where the plan macros' halos cover the corner of the
  sample macros S0 and S2); a cell input's diode goes to the nearest free
  site to its cell (median 4.8 um, at most 60.1 um). Every other cell is
  locked. The 2,131 routed nets among them are routed again (the other 128
  are the unused B_DOUT pins of the metric banks), and the flow's antenna
  repair runs with a ratio margin of 10% (``repair_antennas -ratio_margin
  10``), which found 10 nets and put 11 diodes on them. The stage writes
  its database and then its extraction.
- flow/eco_antenna_close.tcl reads that database and extraction in a
  session of its own. A trial that routed again after an extraction in the
  same session stopped on DRT-1010 (non-orthogonal wires read from the
  database). The new loads put 29 macro pins over their slew limit of 0.595
  ns: 28 BIST data pins of the sample macros, on four sg13g2_buf_1 that each
  drive seven macro pins and a cell (0.603 to 0.669 ns), and metric bank
  M3's B_DIN[9], behind the hold delay cell hold11389 (0.601 ns). The four
  buffers take the next size; the delay cell, which has none, gets an
  sg13g2_buf_4 at its output. The changed cells are legalized with every
  other cell locked and their ten nets routed again.

.. code-block:: text

   ECO diodes: 10 macros, 2259 nets, 2180 macro inputs and 489 cell inputs
   ECO diodes: 2669 diodes placed, at most 274.54 um (Manhattan) from their pins
   [INFO GRT-0015] Inserted 11 diodes.
   ECO diodes end: 29 slew and 0 capacitance misses, setup 0.009 ns, hold 0.024 ns
   ECO close: 29 pins over a slew or capacitance limit, 5 drivers
   ECO close: hold11389 (sg13g2_dlygate4sd3_1) buffered by eco12_diode_buffer_0
   ECO close end: 0 slew and 0 capacitance misses, setup 0.011 ns, hold 0.024 ns

The hold margin at 0.1.4 falls from +0.050 ns to +0.024 ns, at plan macro P0
A_DIN[3] (fast corner). The sign-off goals of the two 1.2 configurations hold
cells_added at most 1,700, which does not count the diodes, and now allow the
moved drivers (cells_moved at most 5).

Run 47 is a build from an empty build folder at 8 threads, with the stages
of commit 175b5b9: the 1.0 flow, the Liberty ECO and the 1.2 stages, as
``make eco-function`` builds them. Its request word stage ended as run 44's did (setup +0.010 ns,
hold +0.050 ns at 0.1.4).

MBIST started in the peak scan
------------------------------

A mutant that keeps the scan's read stage through MBIST (rtl/bhd_metric.sv,
the MBIST branch without scan_read_q <= 1'b0) passed every CI test. After a
start in the peak scan, scan_read_q stays high, so search_busy stays high
for all of MBIST (STATUS reads 0x22c), and by the RTL one stale row enters
the scan's pipeline after MBIST. The specification says that a start aborts
the search and the peak scan. The 1.2 bench (eco/r12_bench.patch)
now reads STATUS while MBIST runs, after the start in mid-search and after
the start in the peak scan, and expects search_busy 0. On the RTL with the
mutant, test=mbist fails:

.. code-block:: text

   fail run/test=mbist,mbist_fail=0f0: BENCH FAIL, after: ERROR at 773163.7 ns (core cycle 88870): STATUS during MBIST started in the peak scan read 0000022c from 00c, expected 00000020 under mask 00000221

and on the RTL as it is the bench passes 17 of 17. The bench of releases 1.0
and 1.1 (tb/) is held fixed by the lock, so that bench cannot show the
mutant.

Sign-off and checks on run 47
-----------------------------

Both sign-off runs with ``--record`` passed, and runs/signoff.csv holds
their figures:

.. code-block:: text

   SIGNOFF PASS bhd-r12: 30 passed; not applicable: rebuilt, levels, faults, record
     setup/func/slow_1p08V_125C 0.010954 ns, u_report.report_toggle_high$_DFFE_PN0P_/Q to u_regs.report_count_q[4]$_DFFE_PN0P_/D
     hold/func/fast_1p32V_m40C 0.024289 ns, u_plan.memory_data_q[3]$_DFFE_PN0P_/Q to u_plan.u_plan_sram_0.u_macro/A_DIN[3]
     slew/func/slow_1p08V_125C 0 pins over; worst u_metric.u_metric_sram_2.u_macro/B_BIST_DIN[19] 0.5861 ns (at most 0.5952)
     fanout/func/slow_1p08V_125C 0 pins over; worst place9129/X 8 (at most 8), place9814/X 8 (at most 8)
     antenna: 0 nets break an antenna rule
   SIGNOFF PASS bhd-r12-lib013: 30 passed; not applicable: rebuilt, levels, faults, record
     output_setup/shift/slow_1p08V_125C 0.15263 ns (func setup 0.28479 ns)
     hold/func/fast_1p32V_m40C 0.05209 ns, the same path

Gatesim passed 24 of 24, mutants 28 of 30 and 20 of 20 with survivors 21
and 28 as before, coverage 99.41% of lines and 96.39% of branches. The goals
read cells_added 1,507 (sign-off does not count the diodes), cells_removed
760 and cells_moved 2. The project's checks passed on the final netlist and
database with the kit's 0.1.4: scan-chains (441 flip-flops in each chain,
153 lockup latches, at most 11.0 um from their flip-flops), scan-shift,
bist-netlist, reset-x, idle-power (8.90%, 2.644 of 29.709 mW), hold-area
(873 cells, 2.50%), clock-report and lockup-proof; ``make port-hold``
passed at 0.1.4 (+0.127 ns, tdi) and 0.1.3 (+0.141 ns, tdi), with the fast
SPEF of the 0.1.4 sign-off. ``make reset-race`` passed all 150 steps of
cases a to e, and ``make eco-timing-after`` passed at both revisions.
``make antenna-strict`` failed on two nets:

.. code-block:: text

   antenna-strict: build/flow/orfs/results/ihp-sg13g2/bhd/r12/6_final.gds (top bhd), 31 rules, 20 markers on 4 gate shapes
     gate shape at 94.79 237.05 um in u_capture.u_sample_sram_2.u_macro: Metal3 ratio 200.2, 5 rules (Metal3, Metal4, Metal5, TopMetal1, TopMetal2)
     gate shape at 1625.71 927.11 um in the standard cells: Metal3 ratio 200.6, 5 rules (Metal3, Metal4, Metal5, TopMetal1, TopMetal2)
   antenna-strict: FAIL: 20 antenna markers

(one line per net shown). The first lies by the input pins at the corner of
S2 next to plan macro P1, whose diodes stand over 100 um away (59 of S2's
diodes, up to 274.5 um) because both halos cover the sites around that
corner; the second is the buffer
input that releases 1.0 and 1.1 also showed. The flow's own check
(``check_antennas -verbose``) reads place9754/A at a cumulative 199.93 on
Metal3, and net434, one of the nets of S2's corner pins, at 194.82 without
the macro's wire; the diode stage's ``repair_antennas -ratio_margin 10``
repaired neither. Both stay open (README, Open items).

Hand-over of run 47
-------------------

The hand-over reports were made again on run 47's database, with the SPEF
of its 0.1.4 sign-off (the 0.1.3 timing reports and read paths with that of
the 0.1.3 run):

- ``make timing-reports`` at 0.1.4 and 0.1.3 (excerpts in
  runs/timing/1.2-0.1.4 and 1.2-0.1.3): no setup or hold miss in any mode.
  The worst setup is +0.011 ns at 0.1.4 and +0.285 ns at 0.1.3
  (u_regs.report_count_q[4], func, slow), and the worst hold +0.024 ns and
  +0.052 ns (plan macro P0 A_DIN[3], fast), as the sign-off runs found. The
  reports count antenna diodes as loads, so 53 pins stand over the fanout
  limit of 8 (worst place9129/X, eight loads and eight diodes).
- ``make read-paths``: worst read-path slack +1.042 ns at 0.1.4 and
  +1.066 ns at 0.1.3, both on metric bank M3 (run 44: +1.058 and +1.078 ns
  on M1).
- ``make handoff`` wrote both sets of views from empty folders and read each
  one back (34,471 instances, 193 ports; 131 drivers without parasitics,
  each with no load). The netlist views, like the flow's final netlist,
  leave out the diodes, which the DEF and GDS hold.
- ``make ir-reports`` at 0.1.4, with new netlist simulations (runs/ir): the
  drops on VDD are 0.139% in shift, 0.369% in capture and 0.497% in MBIST
  (run 44: 0.139%, 0.369% and 0.490%).
- ``make chain-order`` left doc/scan_chains.csv unchanged, and
  ``make picture`` wrote runs/route.png.
