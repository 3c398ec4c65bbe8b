Release 1.2: counter events, search_busy and the reset crossings (run 28)
=========================================================================

Three faults were found in the function of release 1.2 (the RTL of 1.1 with
the 1.2 patch, runs/11). All three mends went into the RTL patch
eco/r12_rtl.patch, each with a test in the bench patch that fails before the
mend and passes after it, and into one layout change: the 1.2 stage
(``make eco-function``) run again on the release 1.1 database with the
mended patch. Run 28 stopped short of timing, and run 29 is the release 1.2
database. Run 27's database, which had the faults, is replaced.

Counter events in consecutive cycles
------------------------------------

The units that make events (reports taken, detections, dropped, late and
abandoned windows, lost results) each flipped one toggle flip-flop, and the
register unit compared the toggle with its copy on edges of its gated clock.
The gate's enable is registered, so it opens two edges after an event, and a
second event in the next cycle flipped the toggle back before the compare:
both events were lost. Each unit now counts its events modulo 4 in two
flip-flops (the old toggle and a new high bit), and the register unit adds
the difference from its two-bit copy, 0, 1 or 2, at each gated edge, with
saturation at 0xFFFF. A clearing write keeps the events counted in its own
cycle, so a counter reads 1 or 2 after it (doc/interface.rst, Registers).

The bench's new run ``test=events`` takes two reports one cycle apart (the
waiting report in the cycle in which the next result arrives, then the new
one), pairs two and three cycles apart, and two windows abandoned one beat
apart, and compares DETECTS, REPORTS and ABORT with what the bench saw. On
the unmended RTL:

.. code-block:: text

   ERROR at 57343.7 ns (core cycle 6592): ABORT read 0 after two windows abandoned 1 beat apart, expected 2
   ERROR at 386763.7 ns (core cycle 44456): DETECTS read 0 after two detections taken 1 cycle apart, expected 2
   ERROR at 386763.7 ns (core cycle 44456): REPORTS read 0 after two reports taken 1 cycle apart, expected 2

Any APB access keeps the register unit's clock running and hides the fault,
so the run reads no register near the handshakes. The register unit bench
(``make regs-count``) now drives two-bit event counts through a model of the
gate with its registered enable, and checks two events in consecutive
cycles, a clear with two events at its edge, and 0xFFFE plus two events.

search_busy through the metric drain
------------------------------------

search_busy was the engines' busy term or the scan's, and neither covered
the metric unit's last read-modify-writes between them. The scan's term now
includes that pipeline. The events run reads STATUS back to back from 30
cycles before each window's last pass ends until its report, in six windows
whose start times are spread to cover the gap. With one engine the gap was
five cycles wide; one trial in six hit it:

.. code-block:: text

   ERROR at 709113.2 ns (core cycle 81508): search_busy read 0 in 1 of 21 STATUS reads, in the reads
     from 16391 to 16413 cycles after the window's last sample, where the last pass ends near 16388

With the drain included, the engines' own term covers only the first cycles
of each search, and the mutant that holds it at 0 survived the bench. The
same run now also reads STATUS from each window's last sample for 200
cycles; on that mutant every trial fails:

.. code-block:: text

   ERROR at 79233.2 ns (core cycle 9108): search_busy read 0 in 3 of 8 STATUS reads, in the reads from
     19 to 84 cycles after the window's last sample, where the search starts by cycle 4

Resets at the request crossings
-------------------------------

presetn and trst_n were asserted asynchronously on the flip-flops that start
a request (the APB unit's access_q and started_q, the TAP), while the link
flip-flops that load on that start (req_q and the 43 request_q bits) are
reset by the core reset alone. A reset near the loading edge could leave
req_q set with a mixed request word. The core reset cleared the core's
response register and the pclk side's req_q on two unrelated paths, so a
read that ended in that pclk cycle could end without error and with cleared
data. The TAP side had both faults.

The pclk and tck halves of both crossings now take their resets from
synchronizers that sample the reset as data (``IN_STEP``), so they assert at
the second edge of their own clock as well as release there, and every
flip-flop that feeds or samples a crossing changes only just after its own
edge. apb_pready, apb_pslverr, tdo and test_mode keep resets asserted at
once, from synchronizers of their own (u_apb_port_reset_sync,
u_tap_port_reset_sync), because the bench requires apb_pready low and tdo
low as soon as presetn or trst_n is, and test_mode must clear without tck.
The core's response register has no reset. The sign-off crossings check
passes on this structure; the first version, with a third flip-flop behind
the first stage, failed it (stage 1 must feed one flip-flop), and a version
that released one edge later failed the TAP reset run of the bench.

A simulation with clean reset edges cannot show this race, so the test is
a netlist simulation of its own (``make reset-race``, scripts/reset_race.py,
with its bench and cell models in the bench patch). OpenROAD writes the slow
corner's SDF from the routed database with extracted parasitics, and Icarus
simulates the final netlist with it. Icarus does not run timing checks, so
the sequential cells are replaced by models that check their own setup,
hold, recovery and removal windows (fixed per cell, from the kit's slow
Liberty) and make Q unknown on a violation; a synchronizer's first stage
settles at random instead. Each case first runs once with its reset
dropped just ahead of the edge that matters, and times when the reset's
change reaches each of two timed flip-flops' data and when the edge reaches
their clocks; each timed pin's critical offset follows (the reset's offset
from the edge at which its change arrives with the clock). The reset then
falls in 50 ps steps from 0.5 ns before to 0.5 ns after each critical
offset (one window where the two overlap), with a full reset between
steps. Every run starts at the same phase of the three clocks (they repeat
every 8.7 us), so that a run follows the calibration run cycle for cycle up
to its reset, which falls from a process of its own at its offset from the
calibrated edge, however long before that edge; a run whose edge is not
armed as in the calibration, while its reset has not yet fallen, fails.
The cases are (a) presetn at the pclk edge that loads a COMMIT
write after an MBIST_STATUS read, (b) trst_n at the tck edge that loads a
status request after an MBIST start, (c) core_rst_n at the pclk edge that
ends an answered CTRL read, and (d) core_rst_n at the tck edge that ends an
MBIST_STATUS request. A step fails on a register that software did not
address, a second MBIST start, a read without error and with other data, a
snapshot that is neither 0 nor the real status, an unknown output or a bus
that stops serving. Icarus honours the SDF's cell delays (the script checks
one clock-to-Q against the SDF) but not its wire delays, which it could not
annotate in reasonable time, so clock latency comes from the cells alone.
With X-pessimism a mixed request word shows as unknown request bits that
reach the core and jam the bus, not as the concrete wrong write.

On the release 1.1 database, whose crossings are those of the unmended 1.2,
it fails in three cases: (a) at 3 of 21 steps, where u_apb_cdc.req_q and
request bits 6 and 16 go unknown and reach the register unit and MBIST,
(b) at 3 of 21 steps, where u_tap_cdc.req_q and request bit 32 go unknown,
and (c) at 6 of 61 steps, where access_q, started_q, apb_pready,
apb_pslverr and req_q go unknown and the next CTRL accesses never end:

.. code-block:: text

   STEP a 3 -2056 FAIL apb_pready is x while waiting on 0x00c;  read of 0x00c never ended; ...
     | unknown after the reset: u_apb_cdc.ack_q u_apb_cdc.dst_request[16] u_apb_cdc.dst_request[6] ...
   STEP c 49 -1607 FAIL apb_pready is x while waiting on 0x008;  read of 0x008 never ended; ...
     | unknown after the reset: u_apb.access_q u_apb.apb_pready u_apb.apb_pslverr ...

Case d was run again alone on the same database (the first run had been
stopped). It failed from step 15 of its window on, where u_tap.dr_q and the
MBIST controller went unknown, and then hit the script's 25-minute limit
for one simulation after 19 steps, which the check counts as a failure too;
the limit is now an hour (``RACE_TIMEOUT``):

.. code-block:: text

   STEP d 15 -2002 FAIL the snapshot after the edge is 0x00000000000000000000 | unknown after the
     reset: u_tap.dr_q[0] u_tap.dr_q[10] ...
   reset-race: FAIL (4 problem(s): case d: the simulation ended with timeout)

With the bench of da7077a (runs aligned to the clocks' common phase, one
window around each timed pin), cases a and c were run again on the same
database (``reset_race.py --cases ac --chunk 11``, 17 minutes, 4
simulations at a time). Case a failed at the same 3 of 21 steps (offsets
-2056 to -1956 ps), and case c at 6 of its 42 steps (offsets -1880 to
-1580 ps, apb_pready unknown and the next CTRL accesses never ending);
its calibration put the two windows at -4057 to -3057 ps and -2030 to
-1030 ps.

The layout change
-----------------

The stage is the one of release 1.2 (spec, ECO method), run on the 1.1
database of this session's rebuild (the machine was replaced, and ``make
eco-liberty`` rebuilt 1.0 and 1.1 from the committed files in 108 minutes on
8 threads). Three changes to the stage and its difference script came from
the mends:

- Yosys appends a register's cell type to its name, so the response
  registers, which lost their reset, and the synchronizers' stages, which
  lost theirs, got new names, and the difference stopped on registers of
  1.1 that seemed gone. scripts/eco_diff.py now takes a new register for an
  old one when the names differ only in that type, or when its D input has
  the structure of exactly one unmatched old register (synthesis may keep
  either name of two equal registers that it merges), and moves a renamed
  register's reset pin. In this synthesis 64 registers were renamed by type
  and none by structure.
- The reset ports presetn and trst_n lost every load in the edit (their
  synchronizers' first stages take them on D now), and the first try
  stopped with ``ECO: trst_n reaches no load``. A port with no load left is
  joined behind its input buffers.
- The first setup repair swapped the pins of a cell on a held net of 1.1 and
  stopped with ``ODB-0372``. It now runs without pin swaps and gate clones.

The lockup-latch miss of run 27 (a latch 38.5 um from its launching
flip-flop) is mended in the same stage: after legalization each new latch
and its tie cell are moved to the launching flip-flop and legalized again
alone. A synchronizer's first stage is never the flip-flop before a new
scan run, nor the last of a run that leaves its clock branch. The TAP's new
port synchronizer is held off the chains like the other.

Runs 28 and 29
--------------

Run 28 was the stage of 4f8ba12 with the RTL patch of 7b93e8d, whose
counters saturated from the adder's carry out. Its first two tries (the
stages of 421feb3 and 4510d8d) stopped on the port with no load and on
``ODB-0372``, as above. The third routed with the counters' new carry paths
0.560 ns short at the slow corner with 0.1.4, and the closing rounds, which
only resized cells, left the route after their third round at:

.. code-block:: text

   ECO routed 3 slow_014 setup -0.018 u_regs.report_count_q[0]$_DFFE_PN0P_/D
   ECO routed 3 fast_014 hold -0.006 u_regs.drop_seen_high_q$_DFF_PN0_/D

and the last round's route was not judged. It was stopped there. Two causes
were mended before run 29. Every bit of a counter waited for the carry out
of bit 15 to choose saturation, so the register unit now saturates from the
count's own bits (bits 15 to 2 all 1, and the low two bits plus the events
carry), which the adder does not gate. The closing rounds repaired setup
alone, so a hold miss of the route stood; they now put a delay cell at each
hold miss with 1 ns of setup slack, as the repair before routing does, and
the route after the last round is judged too. In a trial of run 29 the
legalizer left one new lockup latch 32 um (centre to centre) from its
launching flip-flop in the full rows of the counters, so a new launching
flip-flop is now moved to its latch when the latch stayed more than 10 um
away.

Run 29 was the stage of 73f9fe4 with the RTL patch of e1befbf. The edit created 1,082 cells, moved 216
endpoints and removed 621 cells, the chains came out at 440 and 441
flip-flops with 10 new lockup latches, and 30,694 wires of 1.1 were written
back (1,101 changed nets routed again). The moves of new flip-flops to their
latches found no room either, and the latches stood up to 31.4 um (centre to
centre) from their flip-flops:

.. code-block:: text

   ECO lockup: scan_lockup_eco12_8 31.4 um from u_regs.report_count_q\[1\]$_DFFE_PN0P_
   ECO lockup: scan_lockup_eco12_2 28.1 um from u_report.report_toggle$_DFFE_PN0P_

Detailed routing ended clean, and the first extraction read:

.. code-block:: text

   ECO routed 1 slow_014 setup -0.676 u_regs.report_count_q[2]$_DFFE_PN0P_/D
   ECO routed 1 fast_014 hold -0.003 u_regs.drop_seen_high_q$_DFF_PN0_/D
   max slew: u_metric.u_metric_sram_3.u_macro/A_ADDR[0]  limit 0.60  slew 0.99

The saturation from the count's own bits did not shorten the counters'
paths at this route (-0.676 ns against -0.560 ns in run 28), so their depth
is not in the saturation; the paths were not read in detail. In the first
closing round OpenROAD aborted in OpenSTA with signal 6 (an out-of-range
table index). The last lines before it are warnings of the incremental
global route that starts the round (EST-0026, missing routes to the new
pins of u_capture), and the next command was the new hold search, over
every scene at once. The stage now searches each fast scene alone; that has
not run to the end yet.

Run 30 is run 29's stage with the closing rounds left out (a copy of the
script of 73f9fe4 with ``closing_rounds`` at 0), to get a routed database of
the mended patch for the checks that do not need closed timing. Up to its
first route it repeated run 29 to the picosecond (same edit, chains and
latches, setup -0.676 ns), as the flow does at a fixed thread count, and
its own check then stopped it on the misses after writing the database,
which was finished with ``do-finish``. On it:

============== ======================================================================
Check          Result on run 30's database
============== ======================================================================
scan-chains    fails: chains of 440 and 441 flip-flops (0.23%), 153 lockup latches,
               one 23.0 um from u_report.report_toggle, over the project's 20 um
scan-shift     passes, every chain
bist-netlist   passes
reset-x        passes, RTL and netlist
lockup-proof   passes
reset-race     case a passes at all 21 steps; cases b, c and d ended at the
               one-hour simulation limit, which counts as a failure
============== ======================================================================

Run 31 is the stage of 81179bb (closing rounds with hold repair, each fast
scene searched alone) at 6 threads, as a trial beside run 30. It did not
abort. Its closing rounds added 6 hold delay cells and closed the route:

.. code-block:: text

   ECO routed 3 slow_014 setup -0.004 u_regs.drop_count_q[0]$_DFFE_PN0P_/D
   ECO routed 4 slow_014 setup 0.011 u_regs.drop_count_q[0]$_DFFE_PN0P_/D
   ECO routed 4 fast_014 hold 0.051 u_plan.u_plan_sram_1.u_macro/A_DIN[29]
   ECO cells: 1345 added or resized, 621 removed

It ran at 6 threads, not the flow's 8, and was not finished to GDS, timed
by eco-timing, signed off or checked; its lockup latches are those of run
30, one of which fails scan-chains. The next step is this stage at 8
threads with the latch placed beside its flip-flop, then sign-off.

Run 32
------

Run 32 is the stage of e188aa3 at the flow's 8 threads, 56 minutes from the
1.1 database to the routed one. Legalization had moved latches away from
their flip-flops in every run since 27, so each lockup latch, its tie and
(where it is new) its launching flip-flop now take the nearest free run of
sites in one row among the cells of 1.1, before the other new cells are
legalized around them, and the latches stay put through repair. All ten
latches stood within 12.7 um (centre to centre) of their flip-flops:

.. code-block:: text

   ECO lockup: 25 cells placed beside their launching flip-flops
   ECO lockup: scan_lockup_eco12_8 12.2 um from u_regs.report_count_q\[1\]$_DFFE_PN0P_
   ECO lockup: scan_lockup_eco12_2 12.2 um from u_report.report_toggle$_DFFE_PN0P_

The edit was that of run 29 (1,082 cells created, 216 endpoints moved, 621
removed, chains of 440 and 441 flip-flops). The first route read -0.719 ns
on the counters at the slow corner with 0.1.4, and three closing rounds
closed it:

.. code-block:: text

   ECO routed 1 slow_014 setup -0.719 u_regs.drop_count_q[0]$_DFFE_PN0P_/D
   ECO routed 2 slow_014 setup -0.286 u_regs.drop_count_q[11]$_DFFE_PN0P_/D
   ECO routed 3 slow_014 setup 0.041 u_capture.window_sample_q[4]$_DFFE_PN0P_/D
   ECO routed 3 fast_014 hold 0.052 u_plan.u_plan_sram_0.u_macro/A_DIN[26]
   ECO routed 3 slow_013 setup 0.160 tdo
   ECO routed 3 fast_013 hold 0.074 u_metric.u_metric_sram_3.u_macro/B_ADDR[0]
   ECO cells: 1339 added or resized, 621 removed

``make eco-timing-after`` then found one new electrical miss in every mode:
clkbuf_4_10__f_tck drove 9 pins against the kit's fanout limit of 8. The
edit names the clock of the two new TAP port synchronizer flip-flops by its
port (tck), and a clock pin named that way took the nearest leaf of the
tree without asking for room, as a pin named by an old driver does. The
stage of 14a5a48 asks for room there too, and stops after the edit if any
clock buffer drives more than 8 pins.

Its sign-off at 0.1.4 (``signoff run signoff/bhd_r12.toml``, run on run
32's database before the fix) failed on that fanout in every mode and
corner, and on one Metal2 spacing marker of the kit's deck (M2.b at
668.64, 425.11 um, in a cluster of short Metal2 jogs that the router left);
every other check passed, gatesim 24 of 24 with the new tests on the mended
netlist among them. The marker did not come back in run 33's route.

``make reset-race`` with the bench of 0535ba5 passed on run 32's database
in all four cases (a 21, b 21, c 42 and d 42 steps, 31 minutes at 6
simulations at a time). The reset reaches the timed flip-flops through the
in-step synchronizers, 109 ns (a), 249 ns (b), 70 ns (c) and 350 ns (d)
after it falls, so the windows lie that far before the edge:

.. code-block:: text

   CAL a clock_ps=679/679 reset_ps=109190/109190 window_ps=-109011..-108011 steps=21
   CAL d clock_ps=390/390 reset_ps=150806/349957 window_ps=-350067..-349067,-150916..-149916 steps=42
   reset-race: PASS

The first bench could not drop a reset that far ahead: it found the edge
half a clock period before it and then waited a negative time, which
Icarus takes as an unsigned delay that never ends. In case a the wait was
cut off with the access, so run 30's 21 passes of case a dropped no reset at
all, and cases b to d waited until their time limit. The bench now starts
every run at the common phase of the three clocks and drops the reset at
its offset from the calibrated edge, from a process of its own, and a run
whose reset never falls fails.

Run 33
------

Run 33 is the stage of e2fb4b8 at 8 threads. The tck leaf kept its 8 pins,
and ``make eco-timing-after`` found no slew, capacitance or fanout miss in
any mode at either revision. Its four closing rounds reached +0.043 ns:

.. code-block:: text

   ECO routed 1 slow_014 setup -0.725 u_regs.drop_count_q[0]$_DFFE_PN0P_/D
   ECO routed 4 slow_014 setup 0.043 u_capture.window_sample_q[4]$_DFFE_PN0P_/D
   ECO routed 4 fast_014 hold 0.052 u_plan.u_plan_sram_0.u_macro/A_BIST_ADDR[1]
   ECO cells: 1341 added or resized, 621 removed

Its sign-off at 0.1.4 gave SIGNOFF PASS (30 passed, setup +0.078 ns, hold
+0.052 ns); the run at 0.1.3 was stopped to free cores for run 34. But
``make scan-chains`` failed on it:

.. code-block:: text

   scan-chains: FAIL (1 problem(s): chain 3: lockup latch scan_lockup_eco12_2 is 21.0 um from
     u_report.report_toggle$_DFFE_PN0P_, over 20 um)

Repair had grown the new flip-flop u_report.report_toggle to
sg13g2_sdfrbpq_2, and legalization moved it off its reserved place beside
the latch. The stage of 1e278b5 brings a latch that stands over 10 um from
its flip-flop back beside it in a closing round (the nearest free sites
among all placed cells) and routes its nets again, and does not end the
rounds while one is that far.

Run 34
------

Run 34 is the stage of 1e278b5 at 8 threads, run as flow variant r12h (with
the same inputs as the r12 rule, while run 33's sign-off still read r12) and
copied into r12. It repeated run 33 to its first route (-0.725 ns), and its
first closing round brought the latch back:

.. code-block:: text

   ECO lockup: scan_lockup_eco12_2 brought to 3.8 um from u_report.report_toggle$_DFFE_PN0P_
   ECO routed 2 slow_014 setup -0.422 u_regs.drop_count_q[0]$_DFFE_PN0P_/D
   ECO routed 3 slow_014 setup 0.001 u_regs.drop_count_q[0]$_DFFE_PN0P_/D
   ECO routed 3 fast_014 hold 0.050 u_plan.u_plan_sram_0.u_macro/A_DIN[26]
   ECO cells: 1337 added or resized, 621 removed

``make scan-chains`` passes on it: chains of 440 and 441 flip-flops
(0.23%), 153 lockup latches, at most 11.0 um from their launching
flip-flops.

Both sign-off runs on run 34's database, with ``--record``, passed:

.. code-block:: text

   SIGNOFF PASS bhd-r12: 30 passed; not applicable: rebuilt, levels, faults, record
     setup/func/slow_1p08V_125C 0.001246 ns, u_capture.drop_toggle_high$_DFFE_PN0P_/Q to u_regs.drop_count_q[0]$_DFFE_PN0P_/D
     hold/func/fast_1p32V_m40C 0.049802 ns, u_plan.memory_data_q[26]$_DFFE_PN0P_/Q to u_plan.u_plan_sram_0.u_macro/A_DIN[26]
   SIGNOFF PASS bhd-r12-lib013: 30 passed; not applicable: rebuilt, levels, faults, record
     setup/func/slow_1p08V_125C 0.29863 ns, u_report.report_toggle_high$_DFFE_PN0P_/Q to u_regs.report_count_q[0]$_DFFE_PN0P_/D
     hold/func/fast_1p32V_m40C 0.07501 ns, u_metric.write_row_q[0]$_DFF_PN0_/Q to u_metric.u_metric_sram_3.u_macro/B_ADDR[0]

Gatesim passed 24 of 24 on the final and synthesized netlists (the new
test=events among them), DRC found no marker and electrical no miss. The
setup margin at 0.1.4 is a picosecond: the closing rounds stop once the
route meets timing, and the stage read +0.001 ns as well.

The project's checks on it (``make own-final`` with the r12 settings) all
pass: scan-chains, scan-shift, bist-netlist (000003ff, and 000103ff with
the planted fault), reset-x, idle-power (8.90%, 2.639 of 29.660 mW),
clock-report, lockup-proof (153 latches) and hold-area. hold-area failed
first: 11 delay cells matched no hold-buffer name, six from the closing
rounds (hold_eco12_closeR_N) and five that the 1.2 synthesis maps as
buffers (eco12_N); both now count as hold buffers (877 cells, 2.58%).
``make port-hold`` passes at 0.1.4 (+0.111 ns, scan_in[2]) and at 0.1.3
(+0.139 ns, tdi), and ``make chain-order`` wrote doc/scan_chains.csv.
The eco-timing reports, the test-mode IR reports and the read paths were
not run on run 34.

``make reset-race`` passed on run 34's database (60 minutes, 16
simulations, 3 at a time): case a 21 steps, b 21, c 42 and d 42, all
passing, with the windows of run 32 within 0.1 ns. ``make handoff`` wrote
the views of run 34 with the kit's 0.1.4 and with the platform's 0.1.3 and
read both sets back (``handoff-readback: PASS`` twice). A CI dry run on a
clean clone of 1e278b5 (env -i, empty HOME, nice 19, beside the sign-off
runs) passed in 3,400 s.
