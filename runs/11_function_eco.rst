Release 1.2: the functional ECO (in progress)
=============================================

Release 1.2 adds the REPORTS and DETECTS counters and the new ID and IDCODE
version (doc/interface.rst, Registers and TAP) to the signed-off database of
release 1.1. The RTL and bench change is eco/r12_rtl.patch and
eco/r12_bench.patch, which ``make eco-copy`` applies to a copy in
build/r12/src, and the layout change is the stage ``make eco-function``
(flow/eco_function.tcl). The specification gives the method (Releases, ECO
method). This record covers the development of the stage on the release 1.1
database of run 16 (a copy of its build folder). Release 1.2 has not been
released, and no run of the stage has yet passed its own timing check.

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
   1.1 that it was holding. The step was taken out again, so the stage of
   the current commit is that of trial 4.

   .. code-block:: text

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -7.994 |     -167.4 |     -870.3 |    352 | u_regs.detect_count_q\[14\]$_DFFE_PN0P_/D
      [ERROR ODB-0372] Attempt to disconnect iterm _57926_/C of dont_touch net net11664

Diagnosis and next step
-----------------------

The stage is sound up to the layout: the edit, the sweep, the chains and
the clock leaves come out as planned in every trial, and hold, slew and
capacitance stay met (hold +0.031 ns at 0.1.4, fast, in trial 4). What fails
is setup on the new counters: their carry chains are some 20 gates deep in
one-drive cells, and no trial saw their routed wires before repair.

The routed block of run 18 misses at 35 endpoints only, all new counter
bits (TNS -44.6 ns). A separate OpenROAD session on that database and its
extracted slow-corner SPEF (0.1.4), with every cell but the new ones held and
repair limited to sizing, took the worst slack from -2.551 to -0.224 ns with
19 cells upsized, before OpenROAD crashed (signal 11 in
``rsz::Resizer::stitchTrees``, called from the buffer-removal move, although
buffering had been left out). Buffering in the same session stopped on
RSZ-0074, since the routed database carries no global routes. Three more
sessions on the same database followed:

- sizing only, with buffer removal left out (``-skip_buffer_removal``) and
  ``global_route -start_incremental``: 23 cells upsized, -0.193 ns at the
  end, no crash;
- the same with buffering, after a full global route in the session: stopped
  on RSZ-0074 (``found route to 1 pins, expected 6``);
- the same without any global route: signal 11 in the global router's
  callback on the first cell swap (``grt::GlobalRouter::addDirtyNet``). This was an experiment,
not part of the stage:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |  WNS   | StTNS | EnTNS | Viol | Worst
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -2.551 | -44.6 | -21.3 |   35 | u_regs.report_count_q\[9\]$_DFFE_PN0P_/D
    20* |       0 |      19 |        0 |      0 |   0 | +0.0% | -0.224 | -30.4 |  -1.2 |   35 | u_regs.detect_count_q\[14\]$_DFFE_PN0P_/D

The next trials are therefore a sizing round on the extracted parasitics of
the first detailed route, in the stage, with the cells of 1.1 held, then
legalization of the resized cells and a second route; and a start point for
each new cell in a free site near its inputs instead of their centre, so
that legalization moves it less.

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
