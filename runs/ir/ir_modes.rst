Static IR drop in the test modes
================================

The sign-off command solves static IR in the functional mode only. Scan shift
toggles every flip-flop and MBIST runs all ten macros at once, so ``make
ir-reports`` solves both rails of the final database in the shift, capture
and mbist modes as well, at 1.25 times each mode's power, against the
specification's 2% of the 1.08 V slow-corner supply.

This run used the ECO database of commit f338c15 (run 09 of the runs table)
and the slow-corner SPEF that the sign-off run extracted from it::

   make ir-reports SPEF_SLOW=build/signoff/bhd_final/parasitics/slow_1p08V_125C.spef

It took 6 min 11 s with both simulation builds already in place. A first
build adds about 4.5 min for the shift simulation and 3.5 min for the BIST
simulation. ir_reports_f338c15.txt keeps the summary and the grid reports.

Method
------

Activity comes from the netlist simulations, run with their ``--saif``
option. The shift dump runs from scan_en set to the end of the shift (1,431
cycles at 40 ns). The MBIST dump runs from the start over APB to the end of
the run, which the bench polls every two pclk cycles in this mode. The 45.02
us window ends 0.2 us after the bench saw the end of the march.

Capture activity comes from the shift simulation run on with its
``--capture-saif`` option, as a tester applies the patterns. After the shift
check the bench loads all eight chains eight times with the next bits of their
LFSRs (435 cycles at 40 ns with scan_en high, SCAN_MODE still set, so
test_mode is 1). After each load the clock stops low and scan_en falls. The
capture window opens 20 ns later and holds two core_clk pulses at 8.70 ns,
launch and capture. The bench
keeps one tester clock on core_clk, pclk and tck, so the pclk and tck domains
also pulse at 8.70 ns in the windows. The capture constraints give them 20 ns
and 100 ns, so their share is overstated.

A Verilator 5.046 SAIF cannot be paused. In a small test, ``$dumpoff`` left
every toggle of the off period in the counts. The dump also counts a net that
is high when it starts as one toggle, which matters in a 17.4 ns window.
scan_shift.py therefore runs each capture window twice. Both runs start their
dump at the same point after the load, before scan_en falls, and one stops at
the window's start, the other at its end. The difference of the two dumps is
exactly the window, which runs from 20 ns after scan_en falls for two 8.70 ns
periods. Each pulse is centred in its period, so no edge lies on a window
boundary. ir_modes.py adds the eight differences into one SAIF of 139.2 ns and
stops unless core_clk toggles exactly four times and scan_en stays low in
every window, and unless the sum holds 16 rising edges at 8.70 ns. The loads
between the windows are left out.

Power is OpenSTA's, with the mode's SDC on the built tree, the SPEF and the
activity window. 110,392 of 110,567 pins take their activity from the dump in
every mode. psm then solves each rail from the five taps of each net in the
sign-off configuration. Each tap is a 20 um square on its TopMetal1 pin. The
layer and via resistances are the kit LEF's (20 ohm per Via1 to Via4 cut),
because the database carries the flow's set_layer_rc values (2 ohm vias) and
psm would take those. Each rail is solved at the mode's power and again with
0.25 times each instance's power added through set_pdnsim_inst_power. psm adds
that power to OpenSTA's, and the script checks that the drop grew 1.25 times
(1.248 to 1.252 in this run).

Results
-------

======== ========= ========== ============ ============= ============= ============= =============
Mode     core_clk  Power (mW) x1.25 (mW)   VDD drop (mV) VDD drop (%)  VSS drop (mV) VSS drop (%)
======== ========= ========== ============ ============= ============= ============= =============
shift    40.00 ns  15.44      19.30        1.81          0.168         1.65          0.153
capture  8.70 ns   69.93      87.42        8.22          0.761         7.45          0.690
mbist    8.70 ns   50.21      62.77        7.23          0.669         6.02          0.557
======== ========= ========== ============ ============= ============= ============= =============

Every mode passes 2%. The capture figure is an estimate. In every mode the
worst drop lies in the south-west, about 55 um north of the sample macros S2
and S3 (u_capture.u_sample_sram_2 and _3), for example at (536, 295) um on
VDD in capture. In mbist the macros take 24.9 mW of the 50.2 mW, and the
plan macros P0 and P1 on the west edge see the largest drop at their own
pins (3.6 to 4.0 mV).

What failed once
----------------

The first full run stopped in mbist with ``[ERROR STA-0169]`` from read_saif at
the line of a second top-level instance. The BIST bench compiles its fault
module as a second top, and the dump lists it beside the bench. The window
step now keeps only the bench's own top instance.

The script was then given a SAIF that names no net of the design (two made-up
nets under scan_shift_top/dut) with ``IR_MODES=shift IR_SHIFT_SAIF=...``. It
stopped with ``shift: only 0.0% of the pins have activity``, and make failed.
OpenSTA's default activity in that run gave 227 mW in shift, against 15.44 mW
from the simulation. A tap moved off its pin stops the OpenROAD step with
``source VDD (1145.655, 1400.0) lies on no TopMetal1 pin of VDD``.

The capture path was given a window with the clock held low
(tests/cases/ir_capture_no_edges.saif)::

   make ir-reports <release database arguments, see below> IR_REPORTS=build/reports/ir_bad \
     IR_MODES=capture IR_CAPTURE_SAIF=tests/cases/ir_capture_no_edges.saif

It stopped before the power analysis, and make failed::

   ERROR: tests/cases/ir_capture_no_edges.saif: the capture window holds no core_clk edge
   ir-reports: FAIL (1 problem(s): tests/cases/ir_capture_no_edges.saif: the capture window holds no core_clk edge)
   make: *** [ir.mk:19: ir-reports] Error 1

Release run
-----------

On the ECO database of run 13, the release run of commit 57bfed5, ``make
ir-reports`` took 14 min 41 s, both simulation
builds included. ir_reports_57bfed5.txt keeps its summary:

======== ========= ========== ============ ============= ============= ============= =============
Mode     core_clk  Power (mW) x1.25 (mW)   VDD drop (mV) VDD drop (%)  VSS drop (mV) VSS drop (%)
======== ========= ========== ============ ============= ============= ============= =============
shift    40.00 ns  15.85      19.82        1.48          0.137         1.45          0.134
capture  8.70 ns   71.80      89.75        6.68          0.619         6.56          0.607
mbist    8.70 ns   48.72      60.90        5.26          0.487         4.80          0.444
======== ========= ========== ============ ============= ============= ============= =============

Every mode passes 2%, and the capture figure is again an estimate. The
worst drop now lies in the south, within about 55 um of S3
(u_capture.u_sample_sram_3).

Measured capture on the release database
----------------------------------------

The same database of run 13 (commit 57bfed5) was solved again in every mode
after capture took its activity from the netlist capture simulation::

   make ir-reports FINAL_RESULTS=<release>/eco FINAL_DB=<release>/eco/6_final.odb \
     FINAL_NETLIST=<release>/eco/6_final.v FINAL_CHAINS=<release>/base/scan_chains.txt \
     SPEF_SLOW=<signoff>/parasitics/slow_1p08V_125C.spef IR_REPORTS=build/reports/ir CHECKS_WORK=build/checks

Here ``<release>`` is build/flow/orfs/results/ihp-sg13g2/bhd of the release
run's checkout and ``<signoff>`` its build/signoff/bhd. The run took 15 min 8
s, both simulation builds included, with a ``make scan-shift`` build running
beside it. Two later edits of ir_modes.py (a stricter check that every window
lists the same nets, and the wording of a progress line) came after it
started, so capture alone was run again with the committed script
(``IR_MODES=capture`` into its own folders). It wrote the same capture SAIF,
byte for byte, and the same capture figures. ir_reports_57bfed5_capture.txt
keeps the summary and the eight capture windows as a regeneration of the same
database.
Shift and mbist give the same figures as before, to the last digit, and
110,172 of 110,286 pins take their activity from the dump in every mode.
Capture against the estimate:

========================= ========== ============ ============= ============= ============= =============
Capture activity          Power (mW) x1.25 (mW)   VDD drop (mV) VDD drop (%)  VSS drop (mV) VSS drop (%)
========================= ========== ============ ============= ============= ============= =============
estimate (shift rescaled) 71.80      89.75        6.68          0.619         6.56          0.607
measured, 8 x 2 pulses    45.27      56.58        4.47          0.414         4.18          0.387
========================= ========== ============ ============= ============= ============= =============

Capture still passes 2% and now stays below mbist (0.487% and 0.444%). The
worst places are the same pins as with the estimate. Every group came down:
sequential 27.45 to 15.70 mW, combinational 14.54 to 9.51 mW, clock 13.11 to
10.16 mW and macros 16.71 to 9.90 mW. A capture pulse changes only the
flip-flops whose next state differs from the loaded bit, and scan_en no
longer holds every clock gate open, so the gates follow their loaded enables.

The windows differ a good deal from one load to the next. Their net toggles
fall into two groups, 13,798 to 15,122 (windows 2, 4, 5 and 6) and 21,869 to
23,599 (windows 1, 3, 7 and 8). The first four windows and the last four add
up to within 3% of each other (72,819 and 74,901 toggles), which suggests
that eight loads average the spread out.

``make scan-shift NETLIST=<release>/eco/6_final.v
SCAN_CHAINS=<release>/base/scan_chains.txt CHECKS_WORK=build/checks`` was run
again without the new option. It passes with SHIFT PASS on all eight chains, and
its shift.log matches the release run's line for line, apart from
Verilator's closing lines (source line of ``$finish``, wall time).

Release 1.1
-----------

The scripts of the release run read the kit's standard-cell Liberty 0.1.4 for
the cells' power, where the flow, sign-off and the idle-power check read the
platform's 0.1.3. They now take it from ``STDCELL_LIB_DIR``, by default 0.1.3.
On the release 1.0 database the same shift activity gives 15.69 mW and a drop
of 1.47 mV (VDD) with 0.1.3, against 15.85 mW and 1.48 mV with 0.1.4, so the
figures above stand within 1%.

``make ir-reports`` on the release 1.1 database of run 15, with
``STDCELL_LIB_DIR`` at the kit's 0.1.4 and the SPEF of the 0.1.4 sign-off,
gave (ir_reports_r11.txt):

======== ========= ========== ============ ============= ============= ============= =============
Mode     Power mW  x1.25 mW   VDD mV       VDD %         VSS mV        VSS %         Result
======== ========= ========== ============ ============= ============= ============= =============
shift    15.86     19.82      1.48         0.137         1.45          0.134         pass
capture  45.27     56.59      4.43         0.410         4.17          0.386         pass
mbist    48.72     60.90      5.25         0.486         4.79          0.444         pass
======== ========= ========== ============ ============= ============= ============= =============

The 39 cells of the ECO change none of them by more than 0.004 points.

Not covered
-----------

The drop is static. Dynamic drop and current density were not analysed. The
tap mode was not run, and func is left to the sign-off command. The SRAM power
is the kit's slow-corner Liberty, with the activity that the behavioral SRAM
models give their pins.

The capture patterns are pseudo-random loads, not an ATPG pattern set, whose
fill can give more or less activity. Their capture responses were not
compared with a model, because the bench has no expected response. The
simulation has no cell delays, so glitches in the capture cycles are not
counted.
