Agate-BHD specification
=======================

Agate-BHD is the burst header detector of one receive port of a regenerative
satellite repeater. For each dwell that the plan selects, it captures a
2,048-sample search window from the sample stream, searches the window jointly
over timing, coarse frequency bin and header code, and sends one 64-bit report
to the demodulator. The code search correlates 32 differential chips with the
32 header codes by a 32-point fast Hadamard transform (FHT).

The block is one flat level, ``bhd``, in IHP SG13G2. It runs at 115 MHz
(core_clk, 8.70 ns), with ten SRAM macros and about 32,000 standard-cell
instances. The ports, registers and report format are given in the interface
specification (doc/interface.rst). This document gives the function, the
arithmetic that the reference model reproduces bit for bit, the schedule, and
the physical plan.

Data flow
---------

Samples arrive on the west edge as an AXI4-Stream, one complex sample a beat.
The capture unit counts samples from each dwell start and writes the window
that the plan selects into the free half of the sample buffer. When the
window's last sample is written, the search controller streams the full half,
one sample a cycle, to every engine at once.

Each engine searches one coarse frequency bin a pass. Its front end derotates
the samples by the bin's frequency, adds sample pairs into chips, forms
differential chips and shifts them into one of two 32-chip delay lines, one
for each sample phase. Every cycle the FHT transforms the delay line that has
just been written, and the argmax stage gives the best code, and its
magnitude, for one timing hypothesis.

The metric unit merges the engines' results and keeps one 32-bit record for
each hypothesis in the metric memory. After the last pass the peak scan finds
the best hypothesis, forms the window mean and tests the peak against the
mean times the dwell's threshold. The report unit sends the result east.

.. code-block:: text

   s_axis -> capture -> sample buffer (2 halves) -> search -> engine 0 .. ENGINES-1
                                                               |
   rpt    <- report  <- threshold <- peak scan <- metric memory <- merge, RMW

Sample stream and dwells
------------------------

A beat carries one sample, with I in tdata[7:0] and Q in tdata[15:8], both
signed two's complement. tuser[0] marks the first sample of a dwell and
tuser[1] the first sample of a superframe, which is also the first sample of
its dwell 0. A superframe has exactly 256 dwells.

Samples are numbered within a dwell from 0, the beat that carries tuser[0].
The dwell index counts dwells within the superframe. It is invalid after the
core reset and after MBIST, and becomes valid, at 0, with the next superframe
start. Each dwell start without tuser[1] then adds one. A superframe start that
does not follow dwell 255, or a 257th dwell start without tuser[1], or tuser[1]
without tuser[0], is a framing error: the STATUS bit is set, the dwell index
becomes invalid, and the dwells are unsearched until the next superframe start.

Search window
-------------

For a searched dwell, the window is samples ``offset`` to ``offset + 2047`` of
the dwell, with the offset taken from the plan. Within the window the samples
are renumbered n = 0 to 2047. If the dwell ends before its window is complete,
the window is abandoned and counted in ABORT_COUNT.

A timing hypothesis h covers window samples h to h + 65: 33 chips of two
samples each, which give 32 differential chips. Hypotheses 0 to 1,982 are
searched. Hypothesis h is complete when sample n = h + 65 has entered the
engine, so the first 65 samples of every pass give no result.

Front-end arithmetic
--------------------

Every step below is exact integer arithmetic. ``>>>`` is an arithmetic shift
right, which rounds towards minus infinity.

Bins
   Bin b (0 to 7) is centred on (b - 4)/16 of the sample rate, that is
   (b - 4)/8 of the chip rate. Adjacent bins are 1/16 of the sample rate
   apart. The engine derotates window sample n by the table entry
   k = ((b - 4) * n) mod 16.

Derotation table
   ========= ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
   k         0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
   ========= ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
   C[k]      127  117  90   49   0    -49  -90  -117 -127 -117 -90  -49  0    49   90   117
   S[k]      0    49   90   117  127  117  90   49   0    -49  -90  -117 -127 -117 -90  -49
   ========= ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

   The entries are round(127 cos(2 pi k/16)) and round(127 sin(2 pi k/16)).

Derotated sample
   With sample (I, Q), r_I = (I * C[k] + Q * S[k]) >>> 7 and
   r_Q = (Q * C[k] - I * S[k]) >>> 7. Both lie in -254 to 254 (9 bits).

Chips
   For n >= 1, the chip ending at sample n is x_n = r_(n-1) + r_n
   (10 bits per part). Its phase is n mod 2.

Differential chips
   For n >= 3, d_n = x_n * conj(x_(n-2)), the chip times the conjugate of the
   chip before it in the same phase:
   d_I = x_I(n) x_I(n-2) + x_Q(n) x_Q(n-2) and
   d_Q = x_Q(n) x_I(n-2) - x_I(n) x_Q(n-2) (21 bits per part).

Quantizer
   q = clamp(d >>> QSHIFT, -7, 7) for each part, with QSHIFT from the CTRL
   register (0 to 15, reset value 8). The range is symmetric so that the FHT
   output fits 9 bits.

Delay lines
   Delay line n mod 2 receives q_n. After sample n it holds
   D_j = q_(n - 62 + 2j) for j = 0 to 31, so D_0 is the oldest entry and D_31
   the newest. At n = h + 65 it holds hypothesis h.

The first 65 samples of a pass leave entries from before the pass in the
delay lines. Their results are never used, so the delay lines need no clear.

Code search
-----------

Header codes
   Code c (0 to 31) is row c of the 32 x 32 Sylvester Hadamard matrix, with
   chip j equal to (-1)^popcount(j AND c). A burst carries code c when its
   differential chips D_j follow that sign pattern.

FHT
   X_c = sum over j of D_j (-1)^popcount(j AND c), for c = 0 to 31, for I and
   Q alike. Each part lies in -224 to 224 (9 bits).

Code argmax
   The code with the largest ``|X_I| + |X_Q|`` wins. On equal values the lower
   code wins.

Hypothesis metric
   For the winning code, m = floor(sqrt(X_I^2 + X_Q^2)), 0 to 316. The
   argmax uses ``|I| + |Q|`` because it is cheap and the codes are orthogonal,
   but ``|I| + |Q|`` varies by a factor of 1.41 with the phase of the peak. A
   residual frequency offset turns the peak, so every comparison between bins,
   the bin sum, the peak and the threshold use m, which does not depend on the
   phase.

Metric record
-------------

Each hypothesis has one 32-bit record in the metric memory.

====== ======== ==============================================================
Bits   Field    Content
====== ======== ==============================================================
9:0    best     Largest m over the bins searched so far
14:10  code     Winning code of that bin
17:15  bin      Bin that gave ``best``
30:18  sum      Sum of m over the bins searched so far (at most 8 x 316 = 2,528)
31     spare    0
====== ======== ==============================================================

Pass p (0 to 8/ENGINES - 1) searches bins p * ENGINES to p * ENGINES +
ENGINES - 1, engine e taking bin p * ENGINES + e. The engines' results for one
hypothesis are merged first: the largest m wins, the lower bin on equal
values, and the m values are added. Pass 0 writes the merged result without
reading the record. Later passes read the record, replace best, code and bin
only if the merged m is strictly larger, add the merged sum, and write the
record back. The lowest bin therefore wins every tie.

Hypothesis h is held in metric bank h mod 4, at row h / 4.

Peak scan and threshold
-----------------------

After the last metric write of the last pass, the scan reads rows 0 to 495 of
the four banks in parallel and masks hypothesis 1,983, which no pass writes.
It finds the peak, the largest ``best`` with the lowest h on equal values, and
the window total T, the sum of ``sum`` over hypotheses 0 to 1,982, which is the
sum of all 1,983 x 8 = 15,864 metrics (at most 5,013,024, 23 bits).

The noise floor is NF = min(1023, (T * 529) >> 23), the window mean
T / 15,864 within 0.05%. The threshold THR is the dwell's 12-bit plan field in
units of 1/16. The peak is a detection when

   peak * 253,824 > T * THR

where 253,824 is 16 x 15,864. That is, the peak exceeds the mean times THR/16.
A window of all-zero samples gives T = 0 and no detection.

Every searched window gives one report, detection or not. The report
(doc/interface.rst, Report) carries the peak's m, code, bin and hypothesis,
the noise floor, the detect flag, the late flag, the dwell index and a
sequence number.

Search schedule and latency
---------------------------

The sizing parameter ``ENGINES`` is 1, 2 or 4, the number of bins searched in
parallel. Eight bins take 8/ENGINES passes of 2,048 samples, back to back,
with no gap between passes. The bound on the report is 16,384/ENGINES + 600
cycles from the window's last sample.

=================================================== ================ =========
Step                                                ENGINES = 2      Budget
=================================================== ================ =========
Search start after the window's last sample          4 at most
Passes                                               4 x 2,048
Pipeline drain, sample read to last metric write     48 at most       48
Peak scan, 496 rows and its pipeline                 496 + 6
Threshold test and report                            8 at most
Total                                                8,754            8,792
=================================================== ================ =========

The 600-cycle allowance is the same for every engine count, so the engines'
pipeline depth does not depend on ``ENGINES``. One engine needs 16,946 cycles,
inside the shortest dwell of 18,400.

The next window's first pass may start as soon as the engines have read the
last sample of the previous window's last pass, while the scan still runs. A
first pass writes only, and it writes row r at least 65 cycles after the scan
has read that row, so the two never meet on one record.

Plan spacing rule
   A window's report meets the bound if it, and every searched window before
   it back to one that found the engines idle, arrived at least
   16,384/ENGINES cycles after the searched window before it. Two windows closer than that need twice 16,384 engine-cycles in
   less time than the engines have, so no schedule with this buffer does
   better. The plan must keep to this spacing.

Late window
   A window whose search starts more than 4 cycles after its last sample,
   because the engines were still busy, is searched as soon as they are free.
   Its report has the late flag set, and LATE_COUNT counts it.

Dropped window
   A window that starts while neither half of the sample buffer is free is
   not captured. DROP_COUNT counts it.

Lost report
   A result that finds the report stage still holding an unaccepted report is
   discarded and counted in LOST_COUNT. The waiting report is never changed or
   withdrawn. The sequence number counts discarded results too, so the
   demodulator sees the gap. The search never stalls for the report stage.

Known limits of the search
--------------------------

The reference model shows three properties of this arithmetic that you should
know when you set thresholds and read reports. They are left as they are.

- Adjacent bins differ in m by only about 4%, the chip-integration loss of a
  carrier half a bin away. With QSHIFT at 8, the floor of the quantizer often
  decides between two neighbouring bins, and at low signal-to-noise ratio the
  reported bin is often a neighbour of the true one. The bin is a coarse
  estimate.
- Walsh codes shifted by four or eight chips correlate strongly, so a timing
  sidelobe can reach 75 to 90% of the peak, and at low signal-to-noise ratio
  the reported offset can be a sidelobe (16 samples off in one model run).
- The quantizer rounds towards minus infinity, so small negative products
  become -1. This adds a constant that correlates with code 0: noise-only
  windows tend to report code 0, and near-silent hypotheses show m = 22.

Sample buffer
-------------

The buffer has two halves of 1,024 words, two samples a word, with the even
sample in bits 15:0. Each half is two macros: window samples 0 to 1,023 are in
the first, 1,024 to 2,047 in the second. Capture writes one half while the
search reads the other. A half is free, filling, full or being searched.
Capture takes half 0 when both are free. The search takes the full half whose
window ended first. A half becomes free when the engines have read its last
sample in the last pass, or when its window is abandoned. An abandoned half
is free for a window that begins at the same beat.

Plan sequencer
--------------

The plan has one 32-bit entry for each of the 256 dwells of a superframe:
search enable, window offset and threshold (doc/interface.rst, Plan entry).
There are two copies in two plan macros: the active copy, which the sequencer
reads, and the shadow copy, which software writes through the plan window.

Prefetch
   At sample 8 of dwell d, the sequencer reads the entry of dwell
   (d + 1) mod 256 from the copy that will be active in that dwell. The entry,
   and capture's clock gate, are ready seven core_clk cycles after the beat
   of sample 8. A dwell whose entry was not prefetched (the first dwell after
   the index becomes valid, for example) is unsearched. A dwell that starts
   less than seven core_clk cycles after the beat of sample 8 of the dwell
   before it (at full rate, after a dwell of fewer than 15 samples) may be
   unsearched, and after a dwell 255 that short a pending commit may wait
   for the next dwell 255. The shortest dwell of the requirements is 18,400
   cycles.

Commit and swap
   Software writes the whole shadow plan, then writes COMMIT. From that write
   until the swap, commit_pending is set and every plan write ends with
   apb_pslverr, so no write can reach a copy that is about to become active.
   The commit is taken by the prefetch of dwell 0, during dwell 255, which
   reads entry 0 from the shadow copy. At the next superframe start the copies
   swap, plan_valid is set, commit_pending clears and swap_done is set. If
   that dwell start is a framing error, nothing swaps and the commit stays
   pending for the next dwell 255. A framing error after the prefetch that
   took the commit also leaves the commit pending for the next dwell 255.

Plan valid
   plan_valid is cleared by the core reset and by MBIST. Until a committed
   plan has swapped in, every dwell is unsearched, whatever the plan memories
   hold.

After a swap the new shadow copy holds the previous plan. Software writes
every entry that it wants before the next commit.

Memories
--------

========= ================================ ==================================
Instances Macro                            Use
========= ================================ ==================================
4         RM_IHPSG13_1P_512x32_c2_bm_bist  Sample buffer, two halves of two
4         RM_IHPSG13_2P_512x32_c2_bm_bist  Metric banks 0 to 3, read port A,
                                           write port B
2         RM_IHPSG13_1P_256x32_c2_bm_bist  Plan copies
========= ================================ ==================================

Each macro is instantiated in its wrapper (bhd_sram_sp512, bhd_sram_tp512,
bhd_sram_sp256), which ties A_DLY and B_DLY to 1 and all bit-mask bits to 1.
The slow-corner clock to output is 6.5 to 6.7 ns, which leaves about 1 ns of
the cycle. Every DOUT therefore goes straight into a register in the wrapper,
placed next to the macro and clocked by the macro's own clock, and nothing
uses the data before that register. A read issued at edge t gives registered
data after edge t + 1.

MBIST numbers the macros 0 to 3 for the sample macros, 4 to 7 for the metric
banks and 8 and 9 for the plan copies.

Clocks and resets
-----------------

======== ============ ======================== ==========
Clock    Source port  Functional period        Reset port
======== ============ ======================== ==========
core_clk core_clk     8.70 ns (115 MHz)        core_rst_n
pclk     pclk         20.0 ns (50 MHz)         presetn
tck      tck          100 ns (10 MHz)          trst_n
======== ============ ======================== ==========

The three clocks are asynchronous to each other in every functional mode.
Setup uncertainty is 3% of the period and hold uncertainty 50 ps. Each reset
has a synchronizer in its own domain, and the core reset has one in the pclk
and tck domains too, so that a request that waits on the core ends when the
core goes into reset. The core reset is asserted in the core at once and
released after two core_clk edges. trst_n is asserted in the TAP at once and
released after two tck edges, as IEEE 1149.1 requires, and the core reset
reaches the tck side in the same way. In the pclk domain the synchronizers of
the APB crossing sample their reset as data, so that it is asserted as well
as released at the second edge. Every pclk flip-flop that feeds or samples
the crossing then changes only just after its own clock edge, and only the
flip-flops that drive apb_pready and apb_pslverr take presetn at once, from a
synchronizer of their own. The TAP's crossing withdraws its request line at
once on trst_n or the core reset instead. The tck side keeps its own copy of
the line, which the core reset ends through a synchronizer, so no tck
flip-flop samples a reset edge. Both request words are cleared by the core
reset alone, because the core takes a word one or more cycles after it has
seen the line, and only a reset that the core shares may change the word in
between. trst_n withdraws the TAP's line and leaves its word as it is. The
core reset as pclk sees it clears the APB word while the core is in reset or,
after a core reset that spans a single rising edge of pclk, at least two
core_clk edges before the core can take it, so the core then reads ID, which
has no effect. The core's
response register has no reset, because the pclk or tck side may take the
response in the cycle in which the core reset arrives.

APB accesses and TAP requests cross into core_clk by four-phase handshakes.
The requesting side holds its request word in a register until the handshake
ends, and the core side holds the response the same way. The core accepts a
request only after it has seen the request line low since its own reset.

Modes
-----

===== ========= ====== ====== ============================================
Mode  core_clk  pclk   tck    Held by case analysis
===== ========= ====== ====== ============================================
func  8.70      20.0   100    scan_en = 0, test_mode = 0, trst_n = 0
shift 40.0      40.0   40.0   scan_en = 1, test_mode = 1
capt. 8.70      20.0   100    scan_en = 0, test_mode = 1
mbist 8.70      20.0   100    scan_en = 0, test_mode = 0, BIST active = 1
tap   8.70      20.0   100    scan_en = 0, test_mode = 0
===== ========= ====== ====== ============================================

The capture mode is named ``capture`` in the constraints. In shift, the tester
drives all three clocks on one edge, so they are timed together and the chains
cross them through lockup latches. test_mode is the output of the TAP's
SCAN_MODE register. In func the TAP is held in reset. In tap it runs while
the core runs, which is how MBIST is started from the TAP and the IDCODE is
read.

Clock gating and idle power
---------------------------

The clock gates sit near the root of the core_clk tree, above nearly every
flip-flop. Each is an sg13g2_slgcp_1 in the bhd_clock_gate wrapper, with SCE
driven by scan_en, so shift passes through every gate and capture exercises
the functional enables. A gate's enable comes straight from a flip-flop on
the ungated clock, because a gate high in the tree sees its clock up to a
subtree latency earlier than the flip-flops that launch its enable.

============================= ==============================================
Gate                          Open while
============================= ==============================================
capture                       a window is prefetched, filling or abandoned
search                        a search or its drain runs
engine front end (each)       a search runs
engine FHT and argmax (each)  a search or its drain runs
metric                        a pass, its drain, or the scan runs
report                        a result is loaded or a report waits
plan                          a prefetch, swap or register access runs
MBIST                         MBIST runs, and while a start is taken
SRAM clocks                   the macro's unit, or MBIST, uses it
============================= ==============================================

Only the reset synchronizers, the crossing synchronizers, the dwell counter
(which also counts samples in the dwell) and the gate-enable registers run on
the ungated clock. On pclk, the APB read-data register sits behind a gate that
opens only during an access.

Clock tree
----------

The flow builds each tree from sg13g2_buf_4 and sg13g2_buf_8, with leaf
clusters of at most eight sinks within 50 um and a repeater every 150 um,
because the Liberty fanout limit of 8 holds on clock nets too and clock-pin
slew must stay under 150 ps at the typical corner. The tree builder leaves the
root of a small tree (pclk, tck, report) driving 16 branch buffers, so every
clock net with more than eight loads is split into groups of eight, each behind
its own sg13g2_buf_8. Every load of such a net gets the same extra stage.

The tree builder balances the gated branches against each other only
coarsely. On the first routed block the core_clk arrivals spread over 1.1 ns
at the slow corner, and registers at the ports missed the sign-off limit of
0.5 ns from the mean arrival. After the tree is built, the flow therefore
measures the mean arrival below every core_clk gate and puts sg13g2_buf_4
stages ahead of the gates whose branches are reached more than 0.1 ns before
the latest one. The port delays then count from the mean arrival of the built
tree, and timing is repaired.

Hold is repaired with 0.15 ns of margin after the tree and at global route.
Extraction after detailed routing still reads hold at the SRAM inputs up to
0.39 ns worse than the global-route estimate, because the macros' hold times
(0.30 ns fast, 0.72 ns slow) sit on paths of one register and one buffer. An
ECO stage on the routed database (flow/eco.tcl) therefore works from
extracted parasitics. It repairs slew and capacitance, splits clock leaves
whose register pins see more than 0.17 ns of slew at the slow corner, buffers
any unbuffered input port, and puts a delay cell at each endpoint with less
than 0.08 ns of hold slack. It then routes the block again on its global
routes.

In a dwell that the plan leaves unsearched, only the dwell counter and the
ungated flip-flops toggle. Standard-cell power in such dwells must be at most
15% of full load. Full load is the power averaged over whole dwells when every
dwell is searched, which is the stricter reading.

Test
----

Scan
   Eight scan chains, one for each tester channel, hold every flip-flop except
   the TAP controller, its instruction and SCAN_MODE registers and the TAP's
   reset synchronizer (both of its flip-flops), which keep test_mode
   steady during shift. Flip-flops are sg13g2_sdfrbpq_1 after scan
   replacement. The chains are stitched in placement order and balanced to
   within 1% of the shortest. An sg13g2_dllrq_1 lockup latch goes wherever a
   chain passes from one clock, or from one clock gate's branch, to another.
   No chain ends on a synchronizer's first stage. In test_mode each reset
   synchronizer passes its reset pin straight through, so that the tester
   controls every reset. The tester holds core_rst_n, presetn and trst_n
   inactive through shift and capture.

MBIST
   March C- with solid backgrounds (all zeros and all ones) runs on all ten
   macros at once, through their BIST ports:
   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0).
   The 2P metric banks are written through port B and read through port A, as
   the function uses them. Each macro's comparator keeps its own done and
   fail flags. MBIST starts from the MBIST_CTRL register or the MBIST_CTRL
   TAP instruction.

   A start drops s_axis_tready, aborts the search and the peak scan, abandons
   the windows in the sample buffer, blocks the plan window, and clears
   plan_valid and the dwell index. It does not touch the report stage: a
   report that is waiting keeps rpt_valid and rpt_data until rpt_ready takes
   it. Every functional MEN is held low for two cycles on each side of every
   BIST_EN change. A start while MBIST runs is ignored and sets
   start_ignored. When MBIST ends, s_axis_tready rises again. MBIST leaves
   commit_pending set, so plan writes stay refused until the swap, which then
   makes the plan that MBIST left (every entry 0) active.

TAP
   An IEEE 1149.1 TAP with IDCODE, BYPASS and the private instructions
   SCAN_MODE, MBIST_CTRL and MBIST_STATUS (doc/interface.rst, TAP).

Floorplan
---------

The outline is a rectangle of 1.5:1, long east-west. The core area is the
total instance area, macros included, over 0.47, from the first synthesis.
With one engine that gives a core of 2,143.20 by 1,428.84 um in a die of
2,291.04 by 1,527.12 um, which is narrower than a strip of four macros plus
the 110 um south pin window (about 2,320 um). M1 and M3 therefore stand in a
column on the east edge with their pins facing west, and the report pins lie
between them. The sample macros and M0 and M2 stand in strips along the north
and south edges with their pins facing the core, and the plan copies stand on
the west edge, pins east, with the stream pins between them. The logic fills
the band between the strips in the order of the data flow, west to east.

.. code-block:: text

   +----------------------------------------------------------------------+
   |[   S0   ][   S1   ]                  [        M0        ]        [M1]|
   |[P0]                                                              [  ]|
   |     capture, plan                                                [  ]|
   |-> s_axis   search   front end > FHT > argmax   metric, scan, report  |-> rpt
   |[P1]        mbist                                                 [M3]|
   |[   S2   ][   S3   ]    south pins    [        M2        ]        [  ]|
   +----------------------------------------------------------------------+

S0 and S1 hold sample half 0, S2 and S3 half 1. M0 to M3 are the metric banks
and P0 and P1 the plan copies. Every macro has a 40 um keep-out, and a channel
between a macro's pins and the next macro is at least two keep-outs wide. The
channel between M0 or M2 and the east column is three keep-outs wide (120 um),
so that a 40 um band of rows lies in front of the column's output pins for
their read registers. The pin windows are 284.66 um on the south edge between
S3 and M2 (at least 110 um for 107 pins), 52.88 um for the stream pins between
P0 and P1, and 57.86 um for the report pins between M1 and M3. Macros move
before a pin window shrinks. The flow scripts derive the outline and place
every macro by query (flow/floorplan.tcl).

Power grid
----------

The block uses Metal1 to TopMetal1, and TopMetal2 is the chip's. Signals route
on Metal2 to Metal5, and TopMetal1 carries supply only. The grid is Metal1
rails, Metal5 straps that cross the macros' Metal4 supply pins, TopMetal1
straps, and a ring whose east and west sides are on TopMetal1 and whose north
and south sides are on Metal5, so that each rail's straps reach its own ring
without crossing the other's. Each rail is fed by five taps from the chip's
TopMetal2 straps, along the north and south edges: VDD at 1/6, 1/2 and 5/6 of
the width on the north edge and at 1/3 and 2/3 on the south edge, and VSS the
reverse. The block's supply pins are exactly these taps.

The static IR limit is 2% per rail at 1.25 times the sustained-search power.
Static drop is linear in current, so this is 1.6% at the sustained-search
power itself, which sign-off applies to the workload run at the slow corner.
The power window runs from a window's first sample read to its last metric
write, so the passes are not averaged with idle cycles.

Sizing
------

``ENGINES`` is a parameter of ``bhd``. It is set to the value (1, 2 or 4) whose
first synthesis comes nearest 32,000 instances, and the outline is drawn after
that choice. The counts are recorded in runs/.

Releases
--------

Release 1.0 is the block as the flow builds it, with the hold and electrical
ECO of flow/eco.tcl. Release 1.1 is that database after a timing ECO that
closes it against the kit's standard-cell Liberty 0.1.4 as well as the
platform's 0.1.3 (flow/eco_liberty.tcl). Neither changes the function.

Release 1.2 is a functional ECO on the final database of release 1.1. The RTL
and scripts of 1.0 and 1.1 stay as they are, so that ``make`` still rebuilds
both. The RTL and testbench change is a patch in eco/, which make applies to
a copy under build/, and the layout change is a scripted stage on the routed
database of 1.1.

Report counters (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The payload controller monitors each port's acquisition over APB without
reading the report stream. Release 1.2 adds two counters to the register unit,
REPORT_COUNT (reports taken at the report port) and DETECT_COUNT (those with
the detect bit set), at 0x024 and 0x028 (doc/interface.rst, Registers). ID
becomes 0x4248_4402 and the IDCODE version field 0x2.

The counters follow the existing ones. Each unit that makes events counts
them modulo 4 in two flip-flops on its own gated clock: the report stage for
reports taken and reports taken with detect set, capture for dropped and
abandoned windows, the search for late windows and the report stage for lost
results. The register unit keeps a copy of each count and adds the
difference, 0, 1 or 2, at each edge of its gated clock. A difference wakes
that clock, which opens two edges after the event, so a second event in the
next cycle is counted with the first instead of cancelling it. The copies and
the counters are reset by the core reset alone. No new clock gate, port or
crossing is added.

ECO method (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~

The stage (``make eco-function``) starts from the final database of release
1.1 and makes the change in five steps.

1. Synthesis. The patched RTL is synthesized with the project's own settings.
   The synthesis of 1.0 is the old netlist and this one the new.
2. Difference. Both designs are also taken to Yosys's internal gates, the same
   coarse synthesis stopped before ABC, where the structure still follows the
   RTL. Every net there gets a structural signature: a port, a register output
   or a macro output is named by its instance and pin, a constant is its
   value, and any other cell combines its type and the signatures at its
   pins in order. An endpoint (a register, macro or clock-gate input, or an
   output port) has changed if it is new or its signature differs. ABC
   restructures logic far from an edit, so the mapped netlists are not
   compared for this. Yosys appends a register's cell type to its name, and
   keeps either name of two equal registers that it merges, so a register of
   the new synthesis whose name differs from an old one only in that type,
   or else whose D input has the signature of exactly one old register left
   without a match, is taken for that old register. A renamed register whose
   reset changed has its reset pin moved as well.
3. Edit. Each changed endpoint takes its cone from the mapped new synthesis,
   down to registers, ports and any net whose mapped signature the old
   synthesis also has, which is reused. The new cells are created in the
   database under names ``eco12_N``, and new registers and their output nets
   keep their names from the new synthesis. A new register is
   sg13g2_sdfrbpq_1. Its clock, reset and scan enable come from the same
   sources as in the new synthesis. The new registers of each clock gate
   get leaves of their own, an sg13g2_buf_8 for at most eight of them,
   driven from a net of the gate's tree that feeds leaf buffers and has
   fewer than eight loads, because the Liberty fanout limit holds on clock
   nets, which repair leaves alone. In a tree without such a net, and for a
   clock that the new synthesis names by its port, each joins the nearest
   leaf that has room, and the stage stops if any clock buffer then drives
   more than eight pins. Every
   cell whose output loses its last load in the edit is removed, with any
   antenna diode on that net, and so on back through its inputs.
4. Scan. The new registers are stitched into the chains so that the shorter
   chains take more of them and the longest stays within 1% of the shortest.
   Each chain takes its share at the link nearest the new registers, and
   a lockup latch goes wherever the chain then changes clock branch. A new
   flip-flop of the TAP's reset synchronizer stays off the chains and holds
   its value through shift, as the flow keeps the others.
5. Layout. The fill is removed. Each new lockup latch and its tie cell,
   with the latch's launching flip-flop where that flip-flop is new, first
   take the nearest free run of sites in one row among the cells of 1.1;
   the other new cells are then legalized around them with every other cell
   locked, and the latches keep their places in later legalizations. Every
   signal net is routed globally again, and timing is
   repaired on those routes at the slow and fast corners of both Liberty
   revisions, with the cells of 1.1 that the edit did not touch held, and
   what repair adds is legalized the same way. Every net is routed again in
   detail and antennas are repaired. Up to four closing rounds then size
   cells for setup and put a delay cell at each hold miss on the extraction
   of the route, bring back beside its flip-flop any lockup latch that
   stands more than 10 um from it (a resized flip-flop may have moved), and
   route again the nets of what changed. The rows are
   filled again, and the stage writes the database, the chain order and the
   GDS.

New cells start at the centre of the existing cells that they connect to,
and a new register starts among the registers of its own clock gate. The
1.0 synthesis with the changed cones replaced is written as the reference
for equivalence with the final netlist, so the logic that did not change is
compared with the structure that it was built from.

Before the edit and again at the end, every mode's own constraints (func,
shift, capture, mbist and tap) are timed at the slow and the fast corner of
both Liberty revisions on extracted parasitics, scaled for each corner as
sign-off scales them, and the stage stops if any endpoint is negative.
