Release 1.2: the functional ECO (in progress)
=============================================

Release 1.2 adds the REPORTS and DETECTS counters and the new ID and IDCODE
version (doc/interface.rst, Registers and TAP) to the signed-off database of
release 1.1. The RTL and bench change is eco/r12_rtl.patch and
eco/r12_bench.patch, which ``make eco-copy`` applies to a copy in
build/r12/src, and the layout change is the stage ``make eco-function``
(flow/eco_function.tcl). The specification gives the method (Releases, ECO
method). This record covers the development of the stage on the release 1.1
database of run 16 (a copy of its build folder) and of this record's later
rebuilds. Runs 17 to 23 routed every wire of 1.1 again and missed setup at
the slow corner with 0.1.4 (at best by 0.048 ns, run 22, on an FHT path of
1.1). Run 27 (93f01e7) writes the wires of 1.1 back into every net that the
ECO left as it was, passed its own timing check, and both 1.2 sign-off
configurations gave SIGNOFF PASS on its database. One project check, the
lockup-latch distance of scan-chains, fails on it, so release 1.2 is not
released.

The patch
---------

The report stage gets two toggle flip-flops on its own gated clock, which
change state on each report taken and on each report taken with the detect
bit set. The register unit compares each with a copy, as it does for the
drop, late, lost and abort toggles, and counts the change in a 16-bit
saturating counter. ID changes in the APB unit, which answers it without the
core, and in the register unit, and the IDCODE version changes in the TAP.
The first patch left the APB unit's copy of ID at 0x4248_4401, and every run
of the patched bench failed at start-up on it:

.. code-block:: text

   fail run/test=workload: ... ERROR ... ID read 42484401 from 000, expected 42484402

The bench patch checks both counters against the reports that the bench saw
taken, in the workload and detect runs, the clear and a report taken near the
clearing cycle (swept over 14 core-cycle offsets), each reset alone with an
access in the first cycle after it, 0x024, 0x028 and 0x02C, ID and IDCODE.
Saturation is checked by tb/bhd_regs_tb.sv on the register unit alone
(``make regs-count``), because no run can send 65,536 reports and the bench
must not reach inside the design. It fails on a counter that wraps
(``three events past the limit REPORTS: word 009 read 00000002 ..., expected
0000ffff``), on a clear that wins over an event in its cycle, and on a
REPORTS toggle left out of the register unit's wake. The patch also gives
the 2P metric macro a simulation model with bit 21 of row 500 stuck at 1
(tb/sram_2p_stuck_bit.v, named under ``[[macro]]`` in both 1.2
configurations). Row 500 holds hypotheses 2,000 to 2,003, which no pass
writes and the peak scan never reads, so only MBIST sees it, and the MBIST
and tap runs expect exactly the four metric banks to fail. The MBIST control
mutant that survived at 1.0 (op_read held at 0) was applied once to a copy of
the patched RTL, and the bench failed on it:

.. code-block:: text

   run/test=mbist,mbist_fail=0f0: ERROR at 352023.7 ns (core cycle 40463): MBIST_STATUS after MBIST
     read 002003ff from 034, expected 0023c3ff under mask ffffffff
   run/test=tap,mbist_fail=0f0: ERROR at 107770.9 ns (core cycle 12388): MBIST_STATUS over the TAP
     read 0003ff, expected 03c3ff

On the patched copy, ``signoff run signoff/bhd_r12.toml --only
lock,design,bench,mutants,coverage`` passes (bench 16 of 16, mutants 2 of 2,
coverage 3 of 3), in CI at commit 37bffae. The mutants draw of 1.2 caught 26
of 30 and 20 of 20 in control logic.

The difference
--------------

Synthesized with the project's settings, the patched RTL differs from the
1.0 synthesis at 1,860 of 10,992 endpoints, 861 of them in the engine,
because ABC restructures logic far from an edit. Taken to Yosys's internal
gates before ABC, the two differ at 237 endpoints: the 108 pins of the 36
new registers, 124 endpoints of the register unit (its read and write
decode), the plan gate's enable register (wake), IDCODE bits 28 and 29 of
the TAP's data register and apb_prdata[0] and [1] (ID). The edit list
realizes them with 775 cells of the new synthesis and reuses every net whose
mapped signature the old synthesis also has; 732 cells of the old synthesis
then drive nothing. In the database the edit created 811 cells (775, the 36
registers) and removed 584.

Trials
------

Each trial is the stage of the commit named, on the same database, judged by
its own extraction at the end (flow SDC, four corners).

1. Old wires kept (dc6ed20). The router rejected wires of 1.1 when it read
   them back, as at 1.1, so every signal wire is now taken up:

   .. code-block:: text

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(407.605, 240.35) end=(407.52, 241.92), layer Metal2 on net net9851

2. Repair on the extracted wires of 1.1 with placement estimates for the new
   nets. Repair saw +0.155 ns, and the routed block missed by 1.764 ns. With
   the SPEF of 1.1 read after the estimates, the new nets had no wire at all
   during repair.

   .. code-block:: text

      ECO end slow_014 setup -1.764 u_regs.detect_count_q[13]$_DFFE_PN0P_/D

3. Placement estimates for every net, cells of 1.1 held (run 17). The new registers
   hung on the nearest clock leaf with room: detect_count_q[2] was clocked
   2.905 ns after the edge and detect_count_q[13] 2.413 ns, and the counter's
   carry chain of 18 one-drive gates drove 0.04 to 0.07 pF each.

   .. code-block:: text

      ECO end slow_014 setup -1.575 u_regs.detect_count_q[13]$_DFFE_PN0P_/D

4. Run 18. New clock leaves (five sg13g2_buf_8 under plan_clk, at most eight
   registers each) and repair on global routes (986e0d8, with the full
   global route and small-tree fallback committed in 05ca12a). A global route of
   only the new nets left the old ones without routes (RSZ-0074), so every
   wire is now taken up before a full global route. With that, the routed
   counters missed by more: the nets between neighbouring gates of the carry
   chain were 0.05 to 0.09 pF (about 300 um), because legalization spread
   the 800 new cells from starting points where a counter's logic collapsed
   onto a few spots.

   .. code-block:: text

      ECO end slow_014 setup -2.551 u_regs.report_count_q[9]$_DFFE_PN0P_/D
      ECO end fast_014 hold 0.031 u_plan.u_plan_sram_1.u_macro/A_DIN[0]

5. New cells placed by incremental global placement with every cell of 1.1
   locked, then legalized (05ca12a with the new cells unplaced first, since
   that mode skips placed cells, GPL-0156). The placer spread the 840 new
   cells over the free area to meet its density target, the new logic stood
   7.99 ns short under global routes, and repair then stopped on a net of
   1.1 that it was holding. The step was taken out again before trial 6.

   .. code-block:: text

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -7.994 |     -167.4 |     -870.3 |    352 | u_regs.detect_count_q\[14\]$_DFFE_PN0P_/D
      [ERROR ODB-0372] Attempt to disconnect iterm _57926_/C of dont_touch net net11664

6. The stage of d834c7a: the new counter bits start in columns (one column
   a register, 6 um a bit, 30 um between columns) instead of on one spot; a
   second setup repair after legalization; jumpers (``repair_antennas
   -jumper_only``) before detailed routing; and a sizing round of the new
   cells on the extraction of the first route. Its first run stopped in
   repair with ``can't read "held_cells"``, because the script was edited
   while it ran: OpenROAD reads a script one command at a time, so the run
   read a line of the new version out of place. The stage now runs the
   staged copy of its script (release.mk).

7. Run 19, the same stage run again. With the columns, the new logic no
   longer stood out under global routes (the worst paths there were of 1.1,
   -0.371 ns against +0.034 ns extracted at the start), repair changed one
   cell, and no hold cell was needed. The jumpers went on 78 nets, and the
   stage added 33 diodes (148 in run 18). The first route missed by
   0.338 ns, and the sizing round, which stopped on a held path of 1.1,
   resized two cells:

   .. code-block:: text

      ECO routed slow_014 setup -0.338 u_regs.report_count_q[10]$_DFFE_PN0P_/D
      ECO end slow_014 setup -0.146 u_regs.report_count_q[10]$_DFFE_PN0P_/D
      ECO end slow_013 setup 0.047 u_regs.report_count_q[10]$_DFFE_PN0P_/D
      ECO end fast_014 hold 0.023 u_capture.u_sample_sram_2.u_macro/A_DIN[13]
      u_metric.u_metric_sram_3.u_macro/A_ADDR[0]    0.60    1.02   -0.42 (VIOLATED)

   Because every wire of 1.1 is routed again, paths of 1.1 with little slack
   came out short too: -0.065 ns on an FHT sign bit, whose 0.084 pF net of
   1.1 came out at 0.095 pF, and -0.052 ns on the capture thresholds
   (+0.034 ns at the start). The slew miss is an old buffer (wire12234,
   sg13g2_buf_1) whose 700 um net to the 2P macro's address pin came out
   longer. The database had 951 cells added, 584 removed and none of 1.1
   moved.

   Sessions on this database, with its extraction at both corners, showed
   the fix: sizing of every cell on the extraction stopped at -0.006 ns
   (six cells resized, the FHT path of 1.1 left, since sg13g2_xnor2 has
   only one size); with pin swaps and gate cloning allowed as well, two
   resized cells and two swapped gates gave +0.075 ns and no violating
   endpoint; and the next larger size of the buffer's cell cleared the slew
   miss.

8. Run 20, the stage of cc45ce2: the second repair at global route taken
   out (it changed nothing in run 19), and in its place up to three closing
   rounds after the first route, each on the extraction of the last route:
   sizing, pin swaps and gate cloning on every cell (setup margin 0.05 ns),
   the next larger size for the driver of each slew or capacitance miss,
   legalization with the cells of 1.1 locked, and a route of the nets of
   every cell that changed. Up to the first route it repeated run 19 exactly.
   The first round found +0.079 ns on its estimates (three cells resized, two
   gates with swapped pins, the slew miss cleared), and after the new route
   of 54 nets -0.265 ns; the second round ended at +0.068 ns with two more
   swaps and routed nothing, since the stage counted only resized and moved
   cells as changed. The stage's own end check passed on that:

   .. code-block:: text

      ECO close round 1: 25 cells resized or moved, 54 nets routed again
      ECO routed 2 slow_014 setup -0.265 u_regs.report_count_q[10]$_DFFE_PN0P_/D
      ECO close round 2: 0 cells resized or moved, 0 nets routed again
      ECO end: 0 slew and 0 capacitance misses, setup 0.072 ns, hold 0.023 ns

   The timing check after the stage then stopped, because the wires of the
   swapped gates' nets still ended on their old pins:

   .. code-block:: text

      ERROR: func slow: 20 drivers with loads and 0 partly annotated drivers have no parasitics
        (_41206_/Y _41239_/Y _41326_/Y _41328_/Y _56467_/Y _57926_/Y eco12_144/Y ...),
        so the SPEF does not belong to this database

   Since ab32844 a cell whose pins changed nets counts as changed too, so its
   nets are routed again.

9. Run 21, the stage of ab32844. It repeated run 20 up to the first
   closing round, and then routed the swapped gates' nets as well. Each
   round found positive slack on its own estimates, and each new route of
   the changed nets took it back:

   .. code-block:: text

      ECO routed 1 slow_014 setup -0.338 u_regs.report_count_q[10]$_DFFE_PN0P_/D
      ECO close round 1: 27 cells resized, moved or swapped, 59 nets routed again
      ECO routed 2 slow_014 setup -0.264 u_regs.report_count_q[10]$_DFFE_PN0P_/D
      ECO close round 2: 2 cells resized, moved or swapped, 5 nets routed again
      ECO routed 3 slow_014 setup -0.262 u_regs.report_count_q[10]$_DFFE_PN0P_/D
      ECO close round 3: 2 cells resized, moved or swapped, 5 nets routed again
      ECO end slow_014 setup -0.251 u_regs.report_count_q[10]$_DFFE_PN0P_/D
      ECO end slow_013 setup -0.053 u_regs.report_count_q[10]$_DFFE_PN0P_/D
      ECO end fast_014 hold 0.023 u_capture.u_sample_sram_2.u_macro/A_DIN[13]
      ECO end: 0 slew and 0 capacitance misses, setup -0.251 ns, hold 0.023 ns

   Seven endpoints miss at the slow corner with 0.1.4: four new counter
   bits (-0.251 to -0.032 ns) and three FHT registers of 1.1 (-0.047 to
   -0.020 ns). The database has 954 cells added or resized and 584 removed.

10. Run 22, the stage of 6803ab4. The first closing round shortened the two
    delay cells and cleared the counters; what is left is an FHT path of
    1.1, and the later rounds move it by a few ps either way:

    .. code-block:: text

       ECO routed 1 slow_014 setup -0.338 u_regs.report_count_q[10]$_DFFE_PN0P_/D
       ECO close: 2 of 2 delay cells shortened
       ECO routed 2 slow_014 setup -0.048 gen_engine[0].u_engine.u_fht.g_magnitude[8].sign_q$_DFF_PN0_/D
       ECO routed 3 slow_014 setup -0.060 gen_engine[0].u_engine.u_fht.g_magnitude[8].sign_q$_DFF_PN0_/D
       ECO end slow_014 setup -0.048 gen_engine[0].u_engine.u_fht.g_magnitude[8].sign_q$_DFF_PN0_/D
       ECO end: 0 slew and 0 capacitance misses, setup -0.048 ns, hold 0.023 ns

Diagnostic sign-off of run 21
-----------------------------

Run 21's database was finished to GDS by hand (do-finish, do-gds) and
signed off once with signoff/bhd_r12.toml (0.1.4), without ``--record``, to
see every other check before the stage passes (the 0.1.3 run was stopped to
free cores for run 22). It failed on slack (the setup misses above), on
record (no row for bhd-r12 yet) and on one electrical item; every other
check passed, among them equiv (3,544 of 3,544 registers proved against the
edit's reference netlist, so the FHT square root stayed comparable), rtl,
gatesim (22 of 22), frozen (ports, pins, pin order, outline and clock tree
unchanged), LVS, DRC, antenna, IR and the goals:

.. code-block:: text

   PASS  goals: cells_added 918 (at most 1000), cells_removed 584 (at most 800), cells_moved 0 (at most 0)
   port_buffers  fail  1 ports meet logic with no buffer or pad between: rpt_ready
   SIGNOFF FAIL bhd-r12 (not signed off): 28 passed; failed: slack, electrical, record

rpt_ready's net of 1.1 feeds only a hold delay cell, which the edit did not
take as a buffer, so two new gates joined the port net itself. Since a155345
a delay cell counts as a buffer there. That stage has not run yet.

Diagnosis and next step
-----------------------

The stage is sound up to the layout: the edit, the sweep, the chains and
the clock leaves come out as planned in every trial, and hold, slew and
capacitance stay met (hold +0.023 ns at 0.1.4, fast, in run 21). Two causes
are left, both seen in run 21's database with its own extraction:

- The worst counter path starts at the register unit's request register,
  and its write decode runs through two delay cells that hold repair put
  there at 1.0 (hold11665 and hold11666, sg13g2_dlygate4sd3_1, 1.52 ns
  together at the slow corner). Their own hold slack is +0.732 and
  +0.625 ns. With both set to sg13g2_dlygate4sd1_1 in a session on that
  database (not routed again), the path reads +0.286 ns, and their hold
  slack +0.530 and +0.467 ns. Repair never takes this move: it does not
  resize the delay cells that hold repair inserted, and the one move that
  would remove them crashed.
- Repair's estimates for a changed net are not the routed ones. Each closing
  round reached positive slack on paper and lost 0.2 to 0.35 ns when the
  changed nets were routed again, on the FHT paths of 1.1 as well as on the
  counters.

The stage of 6803ab4 therefore gives each closing
round one more move: every delay cell on a path short of the margin gets the
shortest delay cell (sg13g2_dlygate4sd1_1), and keeps it only if its hold
slack stays at 0.1 ns or more; and it sizes with a margin of 0.2 ns, so
that what the new route loses leaves the result positive. On run 21's
database with its extraction, the move shortened exactly the two cells
above and gave +0.286 ns at report_count_q[10].

Sessions on run 18's database
-----------------------------

The routed block of run 18 misses at 35 endpoints only, all new counter
bits (TNS -44.6 ns). A separate OpenROAD session on that database and its
extracted slow-corner SPEF (0.1.4), with every cell but the new ones held and
repair limited to sizing, took the worst slack from -2.551 to -0.224 ns with
19 cells upsized, before OpenROAD crashed (signal 11 in
``rsz::Resizer::stitchTrees``, called from the buffer-removal move, although
buffering had been left out). Buffering in the same session stopped on
RSZ-0074, since the routed database carries no global routes. This was an
experiment, not part of the stage:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |  WNS   | StTNS | EnTNS | Viol | Worst
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -2.551 | -44.6 | -21.3 |   35 | u_regs.report_count_q\[9\]$_DFFE_PN0P_/D
    20* |       0 |      19 |        0 |      0 |   0 | +0.0% | -0.224 | -30.4 |  -1.2 |   35 | u_regs.detect_count_q\[14\]$_DFFE_PN0P_/D

Three more sessions on the same database followed:

- sizing only, with buffer removal left out (``-skip_buffer_removal``) and
  ``global_route -start_incremental``: 23 cells upsized, -0.193 ns at the
  end, no crash;
- the same with buffering, after a full global route in the session: stopped
  on RSZ-0074 (``found route to 1 pins, expected 6``);
- the same without any global route: signal 11 in the global router's
  callback on the first cell swap (``grt::GlobalRouter::addDirtyNet``).

These sessions led to the sizing round of trial 6, and the placement of
the columns to a start point for each new cell away from one spot.

The stage's timing check
------------------------

``make eco-timing-before`` and ``eco-timing-after`` run the project's timing
reports (scripts/timing_modes.py, every mode at the slow and fast corners)
with ``--fail-negative``, once with each Liberty revision. On run 16's
database, with the extraction of the 1.1 stage, both revisions passed:
func setup +0.061 ns and hold +0.026 ns at 0.1.4, as sign-off had found. On
run 18's routed database, with that stage's extraction, the check failed as
it should:

.. code-block:: text

   ERROR: NEGATIVE SLACK: func slow setup WNS -2.551 ns, TNS -21.295 ns, violating endpoints 30
   timing-reports: FAIL (1 problem(s): NEGATIVE SLACK: func slow setup WNS -2.551 ns, ...)

What was not run
----------------

No trial has passed the stage's own timing check, so the 1.2 database, its
sign-off in either configuration, the project's checks on its netlist, the
hand-off views of 1.2, its timing and IR reports and its chain order do not
exist yet. ``make handoff-1.1`` and ``make handoff-1.0`` were each run once
on the databases of run 16 and both read back (handoff-readback: PASS).

Run 23 and trials 11 and 12 (stage of 26be81f; wires of 1.1 kept)
-----------------------------------------------------------------

Run 23 is one ``make signoff`` of a fresh clone of 26be81f with an empty
build folder. It rebuilt release 1.0 (routed base at 10:00, ECO at 10:11)
and release 1.1 (10:24), and the 1.2 stage (10:27 to 11:40, 8 threads)
stopped on its own check, as run 22 did. The stage of a155345 is in it (a
delay cell on a port's net counts as a buffer). The stage's lines:

.. code-block:: text

   ECO close round 1: 10 cells resized, moved or swapped, 24 nets routed again
   ECO close round 2: 4 cells resized, moved or swapped, 10 nets routed again
   ECO close round 3: 4 cells resized, moved or swapped, 10 nets routed again
   ECO cells: 962 added or resized, 584 removed
   ECO end slow_014 setup -0.049 gen_engine[0].u_engine.u_fht.g_magnitude[8].sign_q$_DFF_PN0_/D
   ECO end slow_013 setup 0.165 tdo
   ECO end fast_014 hold 0.023 u_plan.u_plan_sram_1.u_macro/A_DIN[0]
   ECO end: 0 slew and 0 capacitance misses, setup -0.049 ns, hold 0.023 ns

The miss is the FHT path of run 22 again, at the slow corner with 0.1.4
only; the stage's extraction of the 1.1 database itself reads +0.034 ns
there (``ECO start slow_014 setup 0.034 u_capture.half_threshold[5]``).
The cause stands as above: the stage routes every wire of 1.1 again.

Trials 11 and 12 tried to keep the wires of 1.1. Each signal wire was
detached from its net (``dbWire detach``) before the full global route, so
that repair still read a global route for every net, and before detailed
routing a wire went back to its net (``dbWire attach``) where the net's
pins, their cells' masters and places were as at 1.1, and was deleted
otherwise; nets whose wire holds a point with a wire extension were to be
routed again as well, since the router misreads a turn into such a point as
a diagonal wire (DRT-1010 in run 18; 2,320 of 34,115 nets of the 1.1
database have such a point). Trial 12 also routed again every net on a port
or macro pin. Both reached the jumpers (94 for 75 nets) and then stopped in
the step that puts the wires back, before its first report line:

.. code-block:: text

   corrupted size vs. prev_size while consolidating
   Signal 6 received

So OpenROAD's heap does not survive detaching and attaching the wires of a
whole block around global routing and repair. The change is not in the
stage. What was not tried: keeping the wires without detaching them (the
global router and the resizer then see routed nets), or deleting only the
changed nets' wires after the first full route of run 23's method, each of
which needs a trial of about 75 minutes.

Runs 24 to 27 (wires of 1.1 written back)
------------------------------------------

The last miss came from routing every wire of 1.1 again, and trials 11 and
12 could not keep them. Probes outside the stage (not committed; each on a
copy of a routed database, from an OpenROAD session of the flow's
environment) found why and tried the method that replaced detaching:

- A wire decoder made and deleted for each wire from Tcl crashed OpenROAD
  (signal 11 in one probe, ``malloc(): unaligned tcache chunk detected`` in
  the other). One decoder and one encoder for all wires ran through every
  net. Trials 11 and 12 had made a decoder per wire in the same way.
- Each wire saved as the steps of the wire encoder, every wire taken up, a
  full global route, and the steps written back: on the routed database of
  release 1.0 (base/5_route.odb of this session's rebuild), the opcodes and
  data of every wire written back equalled the original, for 31,613 wires
  when every wire with an extended point was left out, and for 33,313 when
  only those with a turn into an extended point were. Detailed routing of
  the rest then ended with no violation (614 s on 4 threads and 710 s on 3),
  without DRT-1010.
- On the 1.1 database, with only wires whose extended points continue a
  straight segment kept (31,795 kept, 2,320 left to the router), the first
  iteration of detailed routing gave 2,099 violations and no DRT-1010. The
  probe was stopped in the second iteration.
- The decoder gives no patch rectangle to Tcl, so the stage reads them from
  the wire's opcodes. After ``repair_antennas -jumper_only`` on global
  routes, no net of 1.1 had a wire left (0 of 34,246).

The runs of the stage on the 1.1 database of this session's rebuild
(``make eco-function``, or its GDS rule and ``make eco-timing-after``):

- Run 24, b48bc42: wires with a turn into an extended point were routed
  again, the rest kept (32,475 written back). The router stopped on
  DRT-1010 on 25 nets of 1.1 that the turn test had let through, at macro
  edges on the east and west sides.
- Run 25, d315ef8: a wire with an extended point kept only where the point
  provably continues a straight segment (30,908 written back). Detailed
  routing ended after three iterations at 194,075 violations (70,480 Metal2
  minimum-area markers, 80,296 Metal3 shorts) and stopped on DRT-0206 with
  3,702 open nets, all of them nets whose wires had been written back. The
  wires had been saved after the stage's first extraction, which rewrites
  wires and drops the router's patch wires (runs/05).
- Run 26 is a fresh clone of b48bc42 with an empty build folder, started at
  17:38 as a release run. It rebuilt 1.0 and 1.1 (the 1.1 stage ended at
  setup +0.061 ns and hold +0.026 ns, as in run 16), and its 1.2 stage
  stopped on DRT-1010 as run 24 did. The clone had been moved on to d315ef8
  and 850388a during the run, but the flow copies its scripts into the build
  folder once, at the start of a make, so the stage ran the script of
  b48bc42.
- Run 27, 93f01e7: every wire is saved before any extraction, and each
  extraction is bracketed by a save and a write-back of every wire. The
  stage passed its own check on the extraction of its final route.

Run 27's stage lines:

.. code-block:: text

   ECO wires: 31795 saved, 2320 with a wire extension left to the router
   ECO start slow_014 setup 0.034 u_capture.half_threshold[5]$_DFFE_PN0P_/D
   ECO nets: 33531 wires taken up
   ECO wires: 0 wires from the antenna check taken up
   ECO wires: 30908 of 1.1 written back, 887 changed nets and 0 that could not be written back left to the router
   ECO routed 1 slow_014 setup -0.411 u_regs.detect_count_q[14]$_DFFE_PN0P_/D
   ECO close: 3 of 3 delay cells shortened
   ECO close: 1 drivers of slew or capacitance misses upsized
   ECO close round 1: 31 cells resized, moved or swapped, 76 nets routed again
   ECO cells: 954 added or resized, 584 removed
   ECO end slow_014 setup 0.091 gen_engine[0].u_engine.u_fht.g_magnitude[9].sign_q$_DFF_PN0_/D
   ECO end fast_014 hold 0.041 u_plan.u_plan_sram_0.u_macro/A_DIN[9]
   ECO end slow_013 setup 0.164 tdo
   ECO end: 0 slew and 0 capacitance misses, setup 0.091 ns, hold 0.041 ns

The first route of the new logic lost 0.411 ns against repair's global
routes on the DETECTS counter, as in runs 21 to 23, and one closing round
recovered it. The FHT paths of 1.1 kept their wires and now lead at
+0.091 ns (+0.061 ns at 1.1 in run 16). Detailed routing took 94 jumpers
for 75 nets before it, 26 diodes after the first route and 1 after the
closing round's route. The stage ran from 19:41 to 20:21 on 8 threads.

The timing check of the stage (``make eco-timing-before`` and
``eco-timing-after``) timed both passes with the platform's 0.1.3 until
commit 341e339: checks.mk exports the platform's Liberty folder by default,
and the loop named the revision only in its output folder. The 0.1.4 pass
now reads the kit's folder, and the make rule fails when a summary does not
name the revision of its pass (it fails on the old 0.1.4 summary of run
27). Run again after the change, on the databases of this session:

========================= ============= ============= ============= =============
Worst slack (ns)          1.1, 0.1.3    1.1, 0.1.4    1.2, 0.1.3    1.2, 0.1.4
========================= ============= ============= ============= =============
func setup, slow          +0.317        +0.061        +0.462        +0.091
shift setup, slow (tdo)   +0.162        +0.157        +0.150        +0.146
func hold, fast           +0.052        +0.026        +0.067        +0.041
========================= ============= ============= ============= =============

Each pass covers func, shift, capture, mbist and tap at the slow and fast
corners, on the stage's extraction scaled by 1.12 and 0.88, and found no
negative endpoint.

Sign-off of run 27
------------------

Both configurations ran side by side on run 27's database with
``--record`` (-j 7 each, 20:21 to 21:20), which wrote their rows of
runs/signoff.csv (23 figures each):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 234 s
   PASS  frozen       6 of 6 items passed, 448 s
   PASS  bench        16 of 16 items passed, 536 s
   PASS  electrical   46 of 46 items passed, 832 s
   PASS  slack        105 of 105 items passed, 848 s
   PASS  clocks       55 of 55 items passed, 1180 s
   PASS  gatesim      22 of 22 items passed, 1255 s
   PASS  lvs          12 of 12 items passed, 1634 s
   PASS  mutants      2 of 2 items passed, 2278 s
   PASS  rtl          7 of 7 items passed, 2301 s
   PASS  drc          3 of 3 items passed, 2954 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bhd-r12: 30 passed; not applicable: rebuilt, levels, faults, record

   SIGNOFF PASS bhd-r12-lib013: 30 passed; not applicable: rebuilt, levels, faults, record

Figures of bhd-r12 (0.1.4): setup +0.091 ns (func, slow, into
gen_engine[0].u_engine.u_fht.g_magnitude[9].sign_q); hold +0.041 ns (func,
fast, plan macro P0 A_DIN[9]); tdo +0.146 ns in shift; core_clk port
registers 0.233 ns from the mean arrival; clock-pin slew 104.2 ps at the
typical corner; worst SRAM pin slew 0.558 ns against 0.595; IR drop 0.334%
(VDD) and 0.317% (VSS) at 38.76 mW; equiv 3,544 of 3,544 registers; rtl
3,741 of 3,747 (the six FHT square-root points on 20,000 random cycles, as
at 1.0); bench 16 of 16 and gatesim 22 of 22 on the patched bench; mutants
27 of 30 and 20 of 20; coverage 99.31% of lines and 95.44% of branches;
frozen: no change of ports, pins, pin order, outline or clock tree; goals:
918 cells added (at most 1,000), 584 removed (at most 800), none moved. At
0.1.3 (bhd-r12-lib013): setup +0.462 ns, hold +0.067 ns, tdo +0.150 ns,
core_clk port registers 0.233 ns, clock-pin slew 103.1 ps, IR 0.329% (VDD).
The plain ``make signoff``, whose record check compares with these rows,
was not run on run 27's database in this session.

The project's checks on run 27's netlist and database (``make own-final``
with the kit's 0.1.4, the signoff's SPEF, the stage's chain order and the
patched design), then ``make port-hold`` at both revisions:

.. code-block:: text

   scan-chains: FAIL (1 problem(s): chain 7: lockup latch scan_lockup_eco12_12 is 38.5 um from u_regs.report_count_q\[0\]$_DFFE_PN0P_, over 20 um)
   scan-chains: chains of 439 to 440 flip-flops (0.23% against 1%), 155 lockup latches
   scan-shift: SHIFT PASS
   bist-netlist: MBIST_STATUS 000003ff (APB), 000103ff (APB, M2 fault), TAP snapshot 0003ff
   reset-x: RESET-X 0 of 750 samples with an unknown control output or enable
   idle-power: FAIL (1 problem(s): the workload run did not pass on the netlist)
   hold-area: 867 hold buffers, 13809.4 um2 of 535991.9 um2 of standard cells, 2.58% against under 8%
   clock-report: PASS
   lockup-proof: latches 155; SCD sinks 155; other sinks 0; SCE traces 155 of 155; modes 4 applying the exception of 5 read
   PORT-HOLD PASS (worst +0.119 ns at scan_in[2] in func fast, minimum +0.050 ns, revision 0.1.3 at fast)
   PORT-HOLD PASS (worst +0.089 ns at scan_in[2] in func fast, minimum +0.050 ns, revision 0.1.4 at fast)

The idle-power check ran the checkout's bench of 1.0 on the 1.2 netlist,
which stops at start-up on the new ID (``ID read 42484402 from 000, expected
42484401``). Commit 7f3debf gives the check its bench folder as an input,
and ``make signoff`` now passes it the patched copy's tb/. Run again so on
run 27's netlist:

.. code-block:: text

   idle-power: standard-cell power idle 2.616 mW, full load 29.607 mW, ratio 8.83% against at most 15% (slow_1p08V_125C, standard cells revision 0.1.4)
   idle-power: PASS

The scan-chains miss stands. The stage puts each new lockup latch at the
place of its launching flip-flop when it stitches the chain, and
legalization then left scan_lockup_eco12_12 at (663.36, 387.45) and
u_regs.report_count_q[0], a new counter register, at (645.36, 345.87). Shift
timing passes in sign-off and in the stage's check, so the miss is one of
placement against the project's own 20 um rule, not of slack. A fix needs
the stage to place the latch after its flip-flop is legalized, and a new
run of the stage and of both sign-offs; it was not made in this session.
The chain order of 1.2 (``make chain-order``) stops on the same check, so
doc/scan_chains.csv still gives 1.1.

Reports and views of run 27's database, made after the sign-off runs with
their SPEF files:

- ``make timing-reports`` at 0.1.4 and at 0.1.3 (excerpts in
  runs/timing/1.2-0.1.4 and 1.2-0.1.3): func setup +0.091 ns and +0.462 ns,
  shift tdo +0.146 ns and +0.150 ns, fast hold +0.041 ns and +0.067 ns, as
  sign-off gives.
- ``make read-paths`` at 0.1.4: every SRAM read path met, the least at
  metric bank M1 (+1.056 ns), the plan copies at +2.422 ns. The run noted
  131 of 34,582 drivers without parasitics, as the hand-off extraction did
  (131 unannotated); they were not looked into.
- ``make handoff``: the views at 0.1.4 in build/handoff and at 0.1.3 in
  build/handoff_lib013 (GDS, DEF, netlist, LEF, SPEF at both corners, five
  SDC, func and shift models at both corners), each read back
  (handoff-readback: PASS, twice).

- ``make ir-reports`` at 0.1.4 (runs/ir/ir_reports_r12.txt): static IR at
  1.25 times each mode's power, VDD 0.137% in shift, 0.381% in capture and
  0.488% in MBIST, against 2%.

Not run on 1.2 yet: ``make chain-order`` (it stops on the scan-chains miss), the plain ``make
signoff`` whose record check compares with the new rows, and the release
run of one ``make signoff`` from a fresh clone.
