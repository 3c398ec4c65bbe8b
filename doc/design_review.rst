Agate-BHD design review
=======================

The plan was reviewed by reading it against the requirements and working
concrete cases through it. Each fault below was shown with a failing case and
fixed in the plan before the RTL was written. A second read of the plan added
the cases R2-1 to R2-4, and a read of the signed-off block added RV-1 to RV-6.
The plan of release 1.2 (the report counters and the method of their ECO) was
read in the same way and added RE-1 to RE-8.
The last column names the test or run that covers the fix. A bench run is named as in design.json (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With two engines, a window at the end of one 18,400-cycle dwell and the
       next at offset 0 of the following dwell end 2,048 cycles apart. The
       second report leaves about 15,000 cycles after its last sample, against
       8,792, and its first pass meets the scan on the metric read ports.
     - Serious
     - A window's first pass writes without reading, so the next window starts
       when the engines finish, overlapping the scan. The plan spacing rule
       (16,384/ENGINES cycles between last samples) is stated, and closer
       windows are searched late, flagged and counted. A window with no free
       half is dropped and counted.
     - test=workload (adjacent windows at the spacing limit, latency against
       the bound); test=spacing (late flag, LATE_COUNT, DROP_COUNT)
   * - DR-2
     - Only hypotheses 0 to 1,982 are written, but a 512-row scan reads 2,048
       records. A power-up record of all ones wins every scan.
     - Serious
     - The scan reads rows 0 to 495 and masks hypothesis 1,983. The mean is
       formed from 1,983 x 8 metrics.
     - test=detect (all-zero window); gate-level runs from all-ones and random
       memory contents (sign-off gatesim); four-state reset check
   * - DR-3
     - At power-up both plan macros hold random data, so the first dwell is
       searched with a random plan. A core reset in dwell 100 restarts the
       count and can make a half-written shadow active.
     - Serious
     - plan_valid, cleared by the core reset and MBIST, keeps every dwell
       unsearched until a committed plan has swapped in. The dwell index is
       invalid until the next superframe start. core_reset_seen and
       commit_pending are readable, and plan writes are refused while a commit
       is pending.
     - test=plan (no report before the first swap); test=core_reset
       (mid-superframe)
   * - DR-4
     - Reading the plan entry at the dwell start loses the first five samples
       through the gated sequencer and the plan macro, so every window shifts.
       A commit in dwell 255 can mix two plans in one superframe.
     - Serious
     - The entry of dwell d+1 is prefetched during dwell d. The commit is
       taken by the prefetch of dwell 0, and the copies swap at the next
       superframe start. swap_done is readable. Capture's gate opens from the
       prefetched enable.
     - test=plan (window at offset 0 includes the tuser sample; commit in
       dwell 255)
   * - DR-5
     - BIST_EN rises on all ten macros while the search reads and writes them,
       which the macro datasheet forbids within a cycle of a BIST_EN change.
       March C- then overwrites the plans and the search reports BIST data.
     - Serious
     - TAP and APB starts form one request, and a start while MBIST runs is
       ignored and flagged. A start drops s_axis_tready, aborts the search and
       scan, and blocks the plan window. Functional MEN is low for two cycles
       on each side of a BIST_EN change. MBIST clears plan_valid.
     - test=mbist (start from APB in mid-search; TAP and APB together in
       the peak scan; in the 1.2 bench, search_busy 0 while MBIST runs
       after either start)
   * - DR-6
     - A plan write is in its access phase when core_rst_n falls. The core
       side of the handshake resets, apb_pready stays low for the whole reset,
       and a toggle handshake can lose the request.
     - Serious
     - The core reset is synchronized into pclk and tck, and a waiting access
       ends with apb_pslverr. Handshakes are four-phase, and the core accepts a
       request only after seeing it low since its own reset.
     - test=core_reset (reset in each handshake phase, access in the first
       cycle after)
   * - DR-7
     - At 18,400-cycle dwells the engines are busy 44.5% of the time. A grid
       that passes 1.6% at the whole-dwell power drops about 2.6% during each
       search.
     - Serious
     - The sign-off power window runs from a window's first sample read to its
       last metric write (FIGURE search_start_ns and search_end_ns). The idle
       ratio uses the whole-dwell average as full load.
     - Sign-off power and ir checks on test=workload; idle-power script
   * - DR-8
     - Five stages of 64 adders, multipliers and delay lines put one engine at
       17,000 to 21,000 instances. The sizing rule may pick one engine and a
       core narrower than a strip of macros.
     - Serious
     - The quantizer, magnitude and register stages are fixed in the
       specification. ENGINES is chosen from the first synthesis before the
       outline is drawn, and a narrow core turns M1 and M3 into an east column.
     - First synthesis counts in runs/; CI floorplan check
   * - DR-9
     - 107 south pins sit between S3 and M2. A core of 2,235 um leaves a 30 um
       window, about 62 Metal2 tracks.
     - Serious
     - The south window is at least 110 um. Macros move before a window
       shrinks.
     - CI floorplan check
   * - DR-10
     - The SRAM clock to output is 6.5 to 6.7 ns at the slow corner, about
       7 ns with the derate, which leaves about 1 ns for logic and wire.
     - Serious
     - Every DOUT goes into a register in its wrapper, clocked with the macro,
       and every select and compare happens in the next cycle. The added
       cycles are in the 48-cycle drain and the scan's six.
     - Placed and routed timing of every macro-to-register path, quoted in
       runs/
   * - DR-11
     - A metric of m bits, code 5, bin 3 and a bin sum of m + 3 bits fit 32
       bits only for m of 10 bits or less.
     - Minor
     - 4-bit differential chips give 9-bit FHT outputs and a metric of at most
       316. The record is best 10, code 5, bin 3, sum 13 and one spare bit.
     - Model against RTL at full-scale input (test=detect)
   * - R2-1
     - A residual frequency offset turns the FHT peak. ``|I| + |Q|`` is 1.41 times
       larger at 45 degrees than on an axis, so with bins an eighth of the chip
       rate apart a noise-free burst centred on bin 3 scores 160 there and 192
       in bin 4, and the report names bin 4.
     - Serious
     - The bin frequencies are specified. ``|I| + |Q|`` chooses the code within a
       bin, and m = floor(sqrt(I^2 + Q^2)) of the winning code is used for the
       bin comparison, the sum, the peak and the threshold.
     - test=detect (the phase case of tests/cases, which the generator checks
       would fail with ``|I| + |Q|``)
   * - R2-2
     - The commit is taken by the prefetch in dwell 255, but the swap comes up
       to a dwell later. Plan writes made in between land in the copy that is
       about to become active, so an uncommitted plan runs.
     - Serious
     - From the COMMIT write until the swap, every plan write ends with
       apb_pslverr. commit_pending clears at the swap.
     - test=plan (plan writes while commit_pending)
   * - R2-3
     - rpt_valid is high with rpt_ready low when MBIST starts. If MBIST
       withdraws the report, a demodulator that raises ready a cycle later sees
       no transfer.
     - Serious
     - MBIST aborts only the search and the scan. A waiting report holds
       rpt_valid and rpt_data until taken.
     - test=mbist (report waiting at the start)
   * - R2-4
     - A report waits with rpt_ready low when the next window's result is
       ready. Loading it loses the first report, discarding it loses a window
       silently, and holding it stalls the search.
     - Serious
     - The waiting report is never changed. A new result that finds it is
       discarded and counted in LOST_COUNT, and the sequence number shows the
       gap. The search never stalls.
     - test=report_stall
   * - RV-1
     - Clock-pin slew was 149.0 ps at the typical corner against 150 ps
       (run 09), so one metal change or a chip-level derate breaks it. The
       worst pins were the metric bank read registers on a leaf whose
       sg13g2_buf_8 stood 825 um from its five sinks.
     - Serious
     - The tree builder leaves a leaf buffer on its H-tree branch point, up to
       1.3 mm from the sinks it drives. After the tree, every group of sinks
       within 100 um that lies more than 300 um from its driver gets an
       sg13g2_buf_4 at its centre (flow/clock_nets.tcl). The worst pin now sees
       107.0 ps in the release run (run 13), 43.0 ps inside the limit.
     - Sign-off clocks check, slew at the typical corner (runs 10, 11 and
       13)
   * - RV-2
     - The worst setup path of the block was a shift path at +0.184 ns on a
       40 ns period, so something in shift appeared to use about 22 ns.
     - Minor
     - None needed. The path is tdo, launched on the falling edge of tck
       (IEEE 1149.1) and held to the 45% output budget of the TAP pins, so in
       shift it has 20 ns less 18 ns of budget and the tck uncertainty, about
       0.8 ns, for the clock tree, the flip-flop and the wire to its pin. It is
       a port budget working as designed, with no long wire or buffer chain.
       Its margin follows the load that the next chain element puts on the
       flip-flop's output (17 fF in run 09, 42 fF in run 10).
     - Sign-off slack check, output_setup in shift (the record of runs 10 and
       11 quotes the path)
   * - RV-3
     - Read registers of M1 and M3 lay up to 345.6 um from their DOUT pins,
       over the 300 um that the plan allows for the SRAM read path.
     - Serious
     - The column's DOUT pins faced M0 and M2 across a channel of two halos,
       which has no rows, so their registers were held at the nearest row
       below M0. The channel is now three halos wide (flow/floorplan.tcl), and
       the registers are held within 55.1 um of their pins (74.2 um after the
       tree). The read-path slack of every bank is in the records of runs 11
       and 13 (at least +1.070 ns).
     - DOUT distance lines of the placement and tree logs; ``make
       read-paths``; sign-off slack (runs 10, 11 and 13)
   * - RV-4
     - Metal fill was drawn on Metal1 to TopMetal1, but the kit's density
       rules had never run on it. Run on the filled block of run 09, they
       fail: Activ 27.4%, Metal1 to Metal4 23 to 29% (at least 35%),
       TopMetal2 0% (at least 25%).
     - Serious
     - The block draws no fill. Activ and TopMetal2 can only be filled at the
       chip, so the chip fills the block's area with the rest of the die
       (integration notes, Fill and density).
     - The density deck run on the run 09 GDS (run 10); sign-off drc without
       fill
   * - RV-5
     - Six of 13,230 compare points of the rtl check (radicand[8] to [13] of
       the FHT's square root) rest on random cycles.
     - Minor
     - Synthesis merges the 16 square rows into one adder and ABC restructures
       it, so the solver runs out of conflicts on bits 8 to 13. Keep
       attributes on the rows alone left 7 points undecided. Writing the row
       sum as the kept carry-save tree of 14 full-adder words that Yosys
       builds proved every point in a trial (3,712 of 3,712 registers, +0.95%
       cells in the FHT). The change is to the frozen RTL and needs a full
       rebuild, so it is not in this build.
     - Trial synthesis and rtl check (run 10); open in the README
   * - RV-6
     - The floorplan drawing of the specification showed two engines and four
       metric banks in strips, but the block is built with one engine and an
       east column.
     - Minor
     - The drawing and its text describe the built floorplan, with its
       channels and pin windows.
     - Specification, Floorplan
   * - RE-1
     - A new register that takes its clock, reset and scan enable from the
       nearest register can land on the register unit's gate (a toggle then
       misses reports taken while no access runs), on an engine's gate, or
       on a register without reset. The 16 bits of a counter would share one
       clock leaf of eight sinks, 24 loads against the fanout limit of 8,
       which repair leaves alone on clock nets.
     - Serious
     - Each new register takes its clock and reset from the same sources as
       in the synthesis of the patched RTL: the report gate for the toggles,
       the register unit's gate for the copies and counters, the synchronized
       core reset for all. A clock pin joins only a leaf of its own gate's
       tree with fewer than eight loads.
     - The stage's clock lines (runs/11); equiv and rtl (register clocks
       and resets), sign-off electrical, gatesim and reset-x of the 1.2
       netlist, not yet run
   * - RE-2
     - Signatures compared on the mapped netlists call unchanged logic
       changed, because ABC restructures logic far from an edit. A small
       register unit resynthesized with two more counters flagged 82
       endpoints of which 17 had changed, and 13 of 16 bits of an unrelated
       register.
     - Serious
     - The endpoints are compared on both designs taken to Yosys's internal
       gates before ABC, where the structure follows the RTL. On the mapped
       netlists 1,860 endpoints differ, 861 of them in the engine. Before
       ABC, 235 do: the 108 pins of the 36 new registers, 124 endpoints of the
       register unit, the plan gate's enable register and IDCODE bits 28 and
       29.
     - The stage's list of changed endpoints (runs/11)
   * - RE-3
     - The old netlist is the 1.0 synthesis, but the edit lands on the 1.1
       database, where cells are resized, buffered, cloned and scan-replaced,
       so signatures taken on the database do not match.
     - Serious
     - Signatures are compared between the two syntheses only. The database is
       reached by instance name, which resizing and cloning keep, and a
       reused net is the one at its driver's pin in the database. The stage
       stops on a driver that the database lacks.
     - The stage's edit step (runs/11); equiv of the 1.2 netlist, not yet
       run
   * - RE-4
     - If only one or two chains pass the register unit's branch, inserting
       the new registers only at same-branch links adds 17 to 34 flip-flops
       to those chains, against a tolerance of four (1% of 434).
     - Serious
     - Each chain takes a share so that the shorter chains take more, at its
       link nearest the new registers, with a lockup latch wherever the
       branch then changes. The chains went from 434 to 435 to 439 to 440
       flip-flops, with 12 new lockup latches.
     - The stage's chain lines (runs/11); scan-chains, scan-shift,
       lockup-proof and shift hold on the 1.2 netlist, not yet run
   * - RE-5
     - The filled rows of 1.1 leave no free site, and a rule that removes
       every cell that drives nothing also removes the antenna diodes.
     - Serious
     - The fill is removed before the edit and placed again at the end. Only
       cells whose output lost its last load in the edit are removed, back
       through their inputs, with the diodes on those nets alone, and
       antennas are repaired after routing.
     - check_placement and check_antennas in the stage (runs/11); sign-off
       antenna, DRC and LVS of 1.2, not yet run
   * - RE-6
     - Repair sizes cells at their start points and on estimated wires, and
       the only check after routing stops the stage.
     - Minor
     - The new cells are legalized before repair, every net is routed
       globally, repair reads those routes with the cells of 1.1 held, and
       what it adds is legalized again. The check on extracted parasitics of
       every mode stops the stage.
     - The stage's trials (runs/11): setup on the new counters is not yet
       met, so this item is open
   * - RE-7
     - Unnamed new registers cannot be paired by the equivalence check, and
       the plan did not name the reference of the ECO's sign-off.
     - Minor
     - New registers and their nets keep their names from the synthesis of the
       patched RTL. The reference for equiv is the 1.0 synthesis with the
       changed cones replaced, and rtl compares with the patched RTL.
     - Sign-off equiv and rtl of signoff/bhd_r12.toml, not yet run
   * - RE-8
     - A read of REPORTS and then DETECTS can show DETECTS above REPORTS when
       a detected report is taken between the reads.
     - Minor
     - The interface says to read DETECTS first.
     - Interface, Registers; the 1.2 bench reads DETECTS first
