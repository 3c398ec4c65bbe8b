Release 1.2: the TAP's request word under trst_n (runs 40 to 46)
================================================================

The patch of run 38 cleared the TAP's request word (u_tap_cdc.request_q)
with trst_n, together with the rest of the tck side. The core reads the word
through dst_request without a register of its own, and the register unit
latches it only at take_tap, one or more core cycles after dst_valid, and
later still while it serves an APB access first. A trst_n that fell after
the core's request synchronizer had seen the line, and before take_tap,
cleared the word under the core: in RTL simulation the register unit then
latched 0x000_0000_0000, a read of ID that the TAP never sent, and in silicon
each set bit of the start word (42, 35, 34 and 0) could be cleared on either
side of its own capturing edge, so the core could take a mixed word, such as
0x404_0000_0001 (a write of 1 to COMMIT). Case b of the reset race check
timed trst_n only against the tck edge that loads the word.

The mend
--------

Both request words now take the core reset alone, as in release 1.1. trst_n
withdraws the TAP's line and leaves its word as it is, so the word changes
only at the tck edge that raises the line, or with a core reset that the core
shares. The other crossing registers were checked for the same pattern, a
register of one reset domain that another domain reads and that a reset
clears which the reader does not share:

- The APB word takes the core reset as pclk sees it, which is asserted at the
  second rising edge of pclk. After a core reset long enough to span two of
  them it clears the word while the core is still in reset. After one that
  spans a single edge it clears the word no more than 2.6 ns after the first
  core_clk edge that can see the line, which is at least two core_clk edges
  before the core can take the word, so the core takes a whole word of zeros
  (a read of ID, without effect). It is unchanged.
- The response register has no reset, and the request and acknowledge lines
  are single bits behind synchronizers.

Synthesis keeps three bits of the TAP's word (0, 32 and 35), and with the
mend each is a register of 1.1 again, reset by the tck side's core reset.

Tests
-----

The tap_reset run of the bench has a new phase. Each trial starts on the
clocks' common period of 8.7 us, loads MBIST_CTRL, shifts a 1 and drops
trst_n at a fixed offset from the rising edge of tck that enters Update-DR,
then ends any MBIST run with a core reset. A search over the offset finds the
earliest at which the start goes through alone. The same offsets and up to
34 ns later must then start MBIST when a plan read, posted at eight times
from 140 ns before that offset to the offset itself, is served by the core
first: the interface now states that an APB access served first does not
change whether a withdrawn TAP request takes effect. On the previous patch
the start went through alone from 144 ns, when the register unit latched the
word straight away, and the first trial behind a plan read failed:

.. code-block:: text

   a start alone goes through with trst_n from 144 ns after Update-DR (12 trials)
   ERROR at 440470.9 ns (core cycle 50629): MBIST did not start with trst_n 145 ns after Update-DR and a plan read posted at 24 ns, 1 ns after the earliest offset that starts it alone

On the mended patch the start goes through alone from 109 ns, as soon as the
core has seen the line, and all 56 trials behind a plan read start MBIST.
Bench 17 of 17, coverage, and mutants with the same two survivors (21 and
28) pass on the patched copy.

Layout
------

The mend first went into the 1.2 stage (``make eco-function``) on the
release 1.1 database, with the word in the stage's synthesis, at 8 threads.
Slack is the stage's own at 0.1.4.

==== ==================================== ============ ============ ===============================
Run  Change                               First route  End          Outcome
==== ==================================== ============ ============ ===============================
40   request words on the core reset      -0.764 ns    -0.118 ns    eight closing rounds, stopped
41   run 40, the counters' carry as a     -2.444 ns    -            stopped after the first route
     select of the increment
42   run 40, changed cones mapped with    -            -            stopped before routing
     ABC's speed script                                             (RSZ-3017)
43   run 42, held nets left to the        -0.625 ns    -0.292 ns    eight closing rounds, stopped
     closing rounds
44   run 38's stage, then the request     -            +0.010 ns    release 1.2
     word's reset on its routed database
==== ==================================== ============ ============ ===============================

Run 40 took 412 changed endpoints and 1,234 new cells (run 38: 415 and
1,218). Its closing rounds moved the worst slack between -0.034 and -0.202
ns without converging, always on a counter of the register unit:

.. code-block:: text

   ECO routed 1 slow_014 setup -0.764 u_regs.report_count_q[4]$_DFFE_PN0P_/D
   ECO routed 3 slow_014 setup -0.034 u_regs.drop_count_q[11]$_DFFE_PN0P_/D
   ECO routed 8 slow_014 setup -0.175 u_regs.drop_count_q[11]$_DFFE_PN0P_/D
   ECO end: 0 slew and 0 capacitance misses, setup -0.118 ns, hold 0.052 ns

The worst path runs through 20 gates of drive strength 1, all within about
100 um, from u_capture.drop_toggle_high (launched 0.37 ns late on the gated
capture clock) to u_regs.drop_count_q[11]. The RTL of run 38 forms each
upper bit as the count bit XOR (carry AND run of ones), and the flow's area
mapping shared those ANDs as one chain from the carry through every upper
bit. The closing rounds could only swap pins on it, and each route gave
back what the estimate had gained. Run 38 passed the same structure by 5
ps, so the mend's own change (three flip-flops of the tck domain) only
moved the route noise of the stage across zero.

Run 41 let the carry select the upper bits or their increment, which
Yosys proved equal to run 40's register unit (563 of 563 points, and 6
unproven on a copy with one increment bit cut). Mapped alone with the area
script, the unit's event paths fell from 15 to 8 to 10 stages, but in the
block the worst path moved onto the run of ones itself, which the area
mapping also chains (22 gates from report_count_q[2] to report_count_q[10],
-2.444 ns at the first route, read on a copy of the stage that wrote its
first route). A balanced form of the run came out of the area mapping as a
chain too. Run 42 mapped the changed cones with ABC's speed script
instead, and stopped before routing when insert_buffer refused a hold
endpoint on a held net of 1.1 (RSZ-3017); the stage now leaves such a pin to
the closing rounds. Run 43 routed the speed-mapped cones, but the speed
script too chains the carry through the counter when its 8.7 ns target is
met without wires, and the rounds stalled at -0.29 to -0.41 ns on
report_count_q[9], 12 AND gates after the 1,000 um wire from u_report.
The RTL of the counters is back to run 38's, and the stage maps with the
area script again.

Release 1.2 is therefore run 38's stage, which closed, followed by a small
ECO on its routed database (flow/eco_tap_word.tcl, the stage's second
step). The release's RTL is run 38's patch plus eco/r12_tap_word.patch; the
stage synthesizes run 38's patch alone, and finds its 415 endpoints and
1,218 new cells again. The ECO adds one sg13g2_mux2_1, which forms the tck
side's core reset as bhd_reset_sync does (core_rst_n in test mode, else the
synchronizer), places it among the word's flip-flops, moves their RESET_B
pins onto it and routes the five nets that changed:

.. code-block:: text

   ECO tap word: 3 flip-flops (u_tap_cdc.dst_request\[0\]$_DFFE_PN0P_, u_tap_cdc.dst_request\[32\]$_DFFE_PN0P_, u_tap_cdc.dst_request\[35\]$_DFFE_PN0P_) on net12352
   ECO tap word: reset from u_tck_core_reset_sync.stage2_q, pin net1251, test_mode test_mode
   ECO tap word: eco12_tap_word_reset at 833.76 359.10 um
   [INFO GRT-0018] Total wirelength: 986 um
   [INFO DRT-0199]   Number of violations = 0.
   ECO tap word end: 0 slew and 0 capacitance misses, setup 0.010 ns, hold 0.050 ns

The equivalence reference (scripts/eco_tap_word_synth.py) gets the same
edit. Run 44's functional database is run 38's saved final database, since
the stage's inputs are again run 38's; run 45, one ``make signoff`` from a
fresh clone, builds it through the stage.

Sign-off and checks on run 44
-----------------------------

Both sign-off runs with ``--record`` passed:

.. code-block:: text

   SIGNOFF PASS bhd-r12: 30 passed; not applicable: rebuilt, levels, faults, record
     setup/func/slow_1p08V_125C 0.009974 ns, u_report.report_toggle_high$_DFFE_PN0P_/Q to u_regs.report_count_q[4]$_DFFE_PN0P_/D
     hold/func/fast_1p32V_m40C 0.049721 ns, u_plan.memory_data_q[8]$_DFFE_PN0P_/Q to u_plan.u_plan_sram_0.u_macro/A_DIN[8]
   SIGNOFF PASS bhd-r12-lib013: 30 passed; not applicable: rebuilt, levels, faults, record
     setup/func/slow_1p08V_125C 0.28535 ns (output_setup/shift 0.14646 ns at 0.1.4, 0.15147 ns here, tdo)
     hold/shift/fast_1p32V_m40C 0.069487 ns, u_capture.write_data_q[2]$_DFFE_PN0P_/Q to u_capture.u_sample_sram_3.u_macro/A_DIN[2]

Gatesim passed 24 of 24, mutants left survivors 21 and 28 as before, and
cells_added read 1,506 (at most 1,700). The project's checks all passed:
scan-chains (441 flip-flops in each chain, 153 lockup latches, at most 11.0
um from their flip-flops), scan-shift, bist-netlist, reset-x, idle-power
(8.91%, 2.642 of 29.667 mW), hold-area (873 cells, 2.57%), clock-report,
lockup-proof, and port-hold at 0.1.3 (+0.141 ns, tdi) and 0.1.4 (+0.125 ns,
scan_in[2]). ``make reset-race`` passed all 150 steps of cases a to e. In
case e trst_n no longer reaches the register unit's word, so its window is
centred on the fall of u_tap_cdc.req_q:

.. code-block:: text

   case e window: CAL e clock_ps=2320/2130 reset_ps=1756/1756 window_ps=-126..1024 steps=24 reset_ps to the fall of u_tap_cdc.req_q, because trst_n does not reach u_regs.request_q's data
   case e: all 24 steps passed

Hand-over of run 44
-------------------

The hand-over reports were made again on run 44's database, with the SPEF
of its 0.1.4 sign-off (the 0.1.3 read paths with that of the 0.1.3 run):

- ``make timing-reports`` at 0.1.4 and 0.1.3 (excerpts in
  runs/timing/1.2-0.1.4 and 1.2-0.1.3): no setup or hold miss in any mode.
  The worst setup is +0.010 ns at 0.1.4 and +0.285 ns at 0.1.3
  (u_regs.report_count_q[4], func, slow), and the worst hold +0.050 ns
  (plan macro P0 A_DIN[8]) and +0.069 ns (sample macro S3 A_DIN[2]) at the
  fast corner, as the sign-off runs found. One pin stays over the fanout
  limit, eco12_324/Y, whose eight loads and antenna diode the report counts
  as nine.
- ``make read-paths``: worst read-path slack +1.058 ns at 0.1.4 and
  +1.078 ns at 0.1.3, both on metric bank M1 (run 38: +1.057 and
  +1.077 ns).
- ``make ir-reports`` at 0.1.4, with new netlist simulations (runs/ir): the
  drops on VDD are 0.139% in shift, 0.369% in capture and 0.490% in MBIST,
  as on run 38.
- ``make handoff`` wrote both sets of views from an empty folder and read
  each one back (34,470 instances, 193 ports; 131 drivers without
  parasitics, each with no load; the functional model's core_clk to
  rpt_valid is 3.89 ns slow and 1.59 ns fast at 0.1.4).
- ``make chain-order`` gave the same doc/scan_chains.csv as run 38, since
  the ECO moved no scan element, and ``make picture`` wrote runs/route.png.

The README and the integration notes now give these figures.

Run 45: make signoff from a fresh clone
---------------------------------------

``make signoff`` of commit 3d1753f from a fresh clone with an empty build
folder took 146 minutes at 8 threads. Its functional database is byte for
byte run 38's final database, and its final netlist and DEF are byte for
byte run 44's. Every sign-off check and every project check passed. The
record check failed in both runs, since that commit held run 38's figures:

.. code-block:: text

   FAIL  record       24 of 25 items passed, 0 s
           fail excepted_endpoints: 2642, recorded as 2636 (within 0.02)

The rows of runs/signoff.csv are now run 44's, which run 45 reproduced. The
three fresh clones started on the commits of runs 40, 41 and 43 were stopped
when their stages failed in the main checkout.

Run 46: make signoff of the recorded commit
-------------------------------------------

``make signoff`` of commit dc87d7f, which holds run 44's rows in
runs/signoff.csv, from a fresh clone with an empty build folder and an empty
HOME took 138 minutes at 8 threads. Its functional database, final netlist
and DEF are byte for byte those of run 44, and every part passed, the record
check included:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS bhd-r12: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS bhd-r12-lib013: 31 passed; not applicable: rebuilt, levels, faults
   PORT-HOLD PASS (worst +0.141 ns at tdi in func fast, minimum +0.050 ns, revision 0.1.3 at fast)
   PORT-HOLD PASS (worst +0.125 ns at scan_in[2] in func fast, minimum +0.050 ns, revision 0.1.4 at fast)

The project's checks (scan-chains, scan-shift, bist-netlist, reset-x,
idle-power, hold-area, clock-report, lockup-proof) passed in it as well.
