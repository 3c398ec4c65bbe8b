Release 1.2: the TAP's reset with tck stopped (runs 35 to 39)
=============================================================

The mended 1.2 patch (runs/12) took trst_n into the TAP, and the core reset
into the tck side of the TAP's request crossing, through synchronizers that
sample the reset as data (``IN_STEP``). They assert only at the second
rising edge of tck while the reset is low, so with tck stopped neither reset
arrived. IEEE 1149.1 resets the controller asynchronously on TRST* and lets
the tester stop TCK in Run-Test/Idle and the pause states, and the
interface's Resets section calls trst_n asynchronous. Three cases failed:

- trst_n with tck stopped left the controller, its instruction register and
  any selected data register as they were, so the tester's walk to
  Test-Logic-Reset passed an Update-DR of MBIST_CTRL and started MBIST.
- A TAP MBIST start whose request line was still up on the tck side when the
  core reset came was served again about ten core cycles after the reset, since
  the core's request synchronizer leaves reset at 0, which counts as the line
  seen low.
- At power-up, with trst_n released before two tck edges, the controller
  kept its power-up state.

The mend
--------

u_tap_reset_sync and u_tck_core_reset_sync assert at once again and release
after two tck edges, as in 1.1, and the TAP's port synchronizer, which only
existed to clear test_mode and tdo at once, is gone. The TAP's crossing
(``bhd_cdc`` with ``WITHDRAW``) withdraws its request line (req_q) at once on
trst_n or the core reset. The tck side keeps its own copy of the line
(sent_q), which trst_n clears at once and the core reset ends through
core_down, the synchronized core reset, so no tck flip-flop that the TAP
samples changes at a reset edge. The request word takes trst_n with the rest
of the tck side: a reset that catches the edge that loads it holds the line
low, so the core sees a whole word or none. The APB crossing and the pclk
synchronizers are unchanged.

The first version left the request word without a reset. Synthesis then
folded its constant bit 35 (the address bit that START and STATUS share)
into a constant, and ``make eco-diff`` stopped on a gone endpoint, which the
stage does not edit.

Tests
-----

The bench's tck can now be held low and restarted in phase. The tap_reset run
adds trst_n with tck stopped in Run-Test/Idle (after a BYPASS scan) and in
Pause-DR (after an MBIST_CTRL shift of 1), and a power-up in which all three
resets fall just after a tck edge and rise about 35 ns later, from a TAP
parked in Pause-DR with MBIST_CTRL selected: the two-state bench powers every
flip-flop up at 0, which is Test-Logic-Reset, so the parked state stands in
for an unlucky power-up. The core_reset run adds three core resets in
mid-MBIST (10 to 2,000 cycles after the start, 0.2 to 2 us long) with tck
stopped one, two and three edges after the Update-DR, then writes plan
entries, checks that MBIST stays idle, restarts tck and uses the TAP again.
The sign-off command allows twelve bench runs, so the cases joined existing
runs. On the unmended patch:

.. code-block:: text

   ERROR at 241370.9 ns (core cycle 27744): IDCODE read 00000000 after trst_n with tck stopped in Run-Test/Idle, expected 2b4d1001
   ERROR at 245349.8 ns (core cycle 28201): s_axis_tready is low outside the core reset and MBIST after trst_n with tck stopped in Pause-DR
   ERROR at 835679.6 ns (core cycle 96055): s_axis_tready is low outside the core reset and MBIST after a core reset in mid-MBIST with tck stopped (trial 1)
   ERROR at 235344.8 ns (core cycle 27051): s_axis_tready is low outside the core reset and MBIST after the power-up with a short trst_n

The second line is from a run with ``+max_errors=100`` (the bench stops at
the first error), and the last from a copy of the bench without the trst_n
phases, since the MBIST that the second case starts runs into the power-up
phase. With a three-edge wait the handshake has ended before tck stops, so
the unmended RTL passes that trial; one and two edges fail. The functional
power-up with tck never running passes on both patches in the two-state
bench and is not a run; it fails only from a power-up state other than 0.
On the mended patch bench 17 of 17, mutants and coverage pass.

Layout
------

The mend goes into one layout change: the 1.2 stage (``make eco-function``)
on the release 1.1 database with the mended patch. Every run below is at 8
threads, and its slack is the stage's own at 0.1.4.

==== =================================== ============ ============ ==================================
Run  Change                              First route  End          Outcome
==== =================================== ============ ============ ==================================
35   mended patch, stage of run 34       -1.181 ns    -0.330 ns    four closing rounds, stopped
36   repair at global route with 1 ns    -            -            legalization stopped (DPL-0004)
     of margin, eight rounds
37   run 36 with resized cells of 1.1    -1.905 ns    -            stopped after round 1
     kept inside their rows
38   counters carry through a run of     -0.932 ns    +0.005 ns    closed in round 5; release 1.2
     ones, margin 0.15 ns again
==== =================================== ============ ============ ==================================

Run 35 routed the report counter's carry chain 1.2 ns short of what its
global route read (-0.253 ns, on an FHT path of 1.1), and four rounds left
it at -0.330 ns. The chain starts at the new toggle flip-flops beside
u_report, about 1,000 um east of the counters in u_regs, and synthesis
rippled the events through all sixteen bits of the adder, over cells spread
through the full rows around the register unit:

.. code-block:: text

   u_report.report_toggle_high$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)      3.376
   rebuffer12385/X (sg13g2_buf_16)  at x 1737 um                     3.542
   eco12_188/Y (sg13g2_xnor2_1)     at x 1041 um                     3.776
   ... 14 stages of nor2 and inv, each driving 0.02 to 0.05 pF ...
   u_regs.report_count_q[2]$_DFFE_PN0P_/D                            11.019   slack -0.330

A margin of 1 ns at global route (run 36) added 107 buffers and upsized 135
cells, and legalization then stopped on a hold buffer of 1.0 that had been
upsized past a row's end at a macro halo: the cells of 1.1 are locked there.
The stage now gives a resized cell of 1.1 its old size back unless it lies
inside a row. With that (run 37), the crowding made the first route worse
(-1.905 ns), and it was stopped. The counters now carry the low sum into
each upper bit through a run of the count's own ones, which a Yosys miter
proves equal to the adder and which leaves the far events a few gates deep;
with the old margin of 0.15 ns and up to eight closing rounds, run 38 closed:

.. code-block:: text

   ECO routed 1 slow_014 setup -0.932 u_regs.report_count_q[3]$_DFFE_PN0P_/D
   ECO routed 2 slow_014 setup -0.329 u_regs.report_count_q[7]$_DFFE_PN0P_/D
   ECO routed 3 slow_014 setup -0.121 u_regs.report_count_q[4]$_DFFE_PN0P_/D
   ECO routed 4 slow_014 setup -0.006 u_regs.report_count_q[4]$_DFFE_PN0P_/D
   ECO routed 5 slow_014 setup 0.005 u_regs.report_count_q[4]$_DFFE_PN0P_/D
   ECO end: 0 slew and 0 capacitance misses, setup 0.005 ns, hold 0.051 ns
   ECO cells: 1549 added or resized, 760 removed

The new carry run left a mutant alive (the run of ones forced to 1 in the
LATE counter), since no bench run took LATE_COUNT past 3. The spacing run
now takes it through eight late windows and reads it at 4 and 8; on the
mutant it fails with ``LATE read 0000ffff from 018, expected 00000004``.

Sign-off and checks on run 38
-----------------------------

The first sign-off runs failed two items of the project's own configuration,
both from the plan of the change rather than from the layout: the frozen
clock tree found sent_q, a new clock sink that the except list did not
name, and the cells_added goal read 1,505 against 1,500, a bound taken from
the first mended patch's edit list of 1,047 cells. The except list now names
u_tap_cdc.sent_q, and the goal follows the new edit list (1,269 cells, two
for each of 10 lockup latches, and room for repair: at most 1,700). Run
again with ``--record``:

.. code-block:: text

   SIGNOFF PASS bhd-r12: 30 passed; not applicable: rebuilt, levels, faults, record
     setup/func/slow_1p08V_125C 0.005556 ns, u_report.report_toggle_high$_DFFE_PN0P_/Q to u_regs.report_count_q[4]$_DFFE_PN0P_/D
     hold/func/fast_1p32V_m40C 0.050711 ns, u_plan.memory_data_q[8]$_DFFE_PN0P_/Q to u_plan.u_plan_sram_0.u_macro/A_DIN[8]
   SIGNOFF PASS bhd-r12-lib013: 30 passed; not applicable: rebuilt, levels, faults, record
     setup/func/slow_1p08V_125C 0.28126 ns (output_setup/shift 0.15258 ns, tdo)
     hold/shift/fast_1p32V_m40C 0.072578 ns, u_capture.write_data_q[2]$_DFFE_PN0P_/Q to u_capture.u_sample_sram_3.u_macro/A_DIN[2]

Gatesim passed 24 of 24, crossings 17 of 17 with the TAP's reset
synchronizer and the tck synchronizer of the core reset as reset crossings,
DRC and LVS clean, electrical with no miss (eco12_324/Y at the fanout limit
of 8, its antenna diode not counted).

The project's checks on run 38 all pass: scan-chains (441 flip-flops in
each chain, 153 lockup latches, at most 11.0 um from their flip-flops),
scan-shift (8 chains, 8,000 bits), bist-netlist (000003ff from APB and TAP,
000103ff with the planted fault), reset-x, hold-area (873 cells, 2.57%),
clock-report, lockup-proof (153 latches), idle-power (8.91%, 2.643 of 29.667
mW) and ``make port-hold`` at 0.1.4 (+0.125 ns, scan_in[2]) and 0.1.3
(+0.141 ns, tdi). ``make chain-order`` rewrote doc/scan_chains.csv.
``make reset-race`` passed all 126 steps in 30 minutes at 8 jobs: in case b
trst_n now reaches the timed flip-flops 3.1 ns after it falls, and in case
d the core reset reaches the TAP's flip-flops through core_down 250 to 350
ns later, as before.

``make timing-reports`` at both revisions (``runs/timing/1.2-*``) shows the
same worst slack as sign-off within a picosecond, and one pin over the
fanout limit that sign-off does not count (eco12_324/Y, 8 loads and an
antenna diode). ``make read-paths`` at 0.1.4 gives +1.057 ns (M1), with 131
of 34,993 drivers without parasitics, as in run 27.
``make ir-reports`` at 0.1.4 (runs/ir/ir_reports_r12.txt) gives VDD drops
of 0.139% in shift, 0.369% in capture and 0.490% in MBIST at 1.25 times
each mode's power, against 2%.

``make handoff`` wrote the views of run 38 twice, with the kit's 0.1.4
into build/handoff and with the platform's 0.1.3 into build/handoff_lib013,
and read both sets back (``handoff-readback: PASS`` twice, 6 minutes 39 s at
4 threads). The read-back found each SDC standing alone and the same when
written again, with the check_setup warnings of runs/07 (two or three
unconstrained inputs in func, mbist and tap); each Liberty model linked with
193 pins and 101 clock-to-output, 74 hold and 78 (func) or 74 (shift) setup
arcs, core_clk to rpt_valid 3.90 ns slow and 1.59 ns fast at 0.1.4; the DEF
136,366 instances and 34,993 nets on a 2,291.04 x 1,527.12 um die; the LEF
193 signal pins and obstructions over at least 99.9% of each layer; the GDS
one top cell, bhd, with 414 cells. The model sessions, on the views' own
extraction, read worst setup and hold of +0.006 and +0.047 ns at 0.1.4 and
+0.282 and +0.073 ns at 0.1.3 in func, against sign-off's +0.006/+0.051 and
+0.281/+0.073 ns.

``make read-paths`` at 0.1.3 (the SPEF of the bhd-r12-lib013 sign-off run)
gives +1.077 ns (M1), against +1.057 ns at 0.1.4. Both runs find the same
131 drivers without parasitics: 128 are the B_DOUT pins of the four metric
banks (the 2P macros), whose nets have no load, and three are the inputs
apb_paddr[1:0] and apb_penable, which have no load either, since the APB
unit takes an access in its setup phase and decodes word addresses.
``report_parasitic_annotation -report_unannotated`` on run 38 with the
0.1.4 sign-off SPEF listed them.

Run 39: make signoff from a fresh clone
---------------------------------------

``make signoff`` ran on a fresh clone of c08fe51 with an empty build folder,
at 8 threads, in 140 minutes 34 s (8,434 s). It rebuilt the 1.0 database
(``make eco``), the 1.1 database (``make eco-liberty``) and the 1.2 database
(``make eco-function``); the final netlists of all three and the 1.2 DEF are
byte for byte those of the checkout that made run 38, and the stage's timing
check before and after passed. Both sign-off runs passed with the record
check comparing all 25 figures with the rows of run 38 in runs/signoff.csv::

   SIGNOFF PASS bhd-r12: 31 passed; not applicable: rebuilt, levels, faults
     setup_slack_ns=0.005556 hold_slack_ns=0.050711 power_mw=38.823
   SIGNOFF PASS bhd-r12-lib013: 31 passed; not applicable: rebuilt, levels, faults
     setup_slack_ns=0.15258 hold_slack_ns=0.072578 power_mw=38.244

The project's checks then passed on the rebuilt database: scan-chains,
scan-shift, bist-netlist, reset-x, idle-power (8.91%, 2.643 of 29.667 mW),
hold-area (873 cells, 2.57%), clock-report and lockup-proof, and port-hold
at 0.1.3 (+0.141 ns, tdi) and 0.1.4 (+0.125 ns, scan_in[2]). The mutants
inside the sign-off runs left the same two survivors (21 and 28). The
reset race check, the reports of the hand-over and the hand-off views were
not run again on this rebuild; they were made on run 38's database, which
this run reproduced.

A CI dry run of c08fe51 on a clean clone (empty HOME, nice 19, beside
run 39) passed in 930 s.
