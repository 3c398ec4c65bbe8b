Agate-BHD interface
===================

This is what you see at the ports and registers of ``bhd``. It is complete
enough to verify the block from, and it gives the outcome, or says that the
order is free, wherever two requests meet on one address or resource. The
function behind it is in the specification (doc/spec.rst).

Ports
-----

=================== ===== ==== ======== ============================================
Port                Dir   Bits Clock    Function
=================== ===== ==== ======== ============================================
core_clk            in    1             Core clock, 115 MHz
core_rst_n          in    1             Core reset, active low, asynchronous
pclk                in    1             APB clock, 50 MHz
presetn             in    1             APB reset, active low, asynchronous
tck                 in    1             TAP clock, 10 MHz
trst_n              in    1             TAP reset, active low, asynchronous
s_axis_tdata        in    16   core_clk Sample: I in 7:0, Q in 15:8, signed
s_axis_tvalid       in    1    core_clk Sample valid
s_axis_tready       out   1    core_clk Sample ready
s_axis_tuser        in    2    core_clk 0: dwell start, 1: superframe start
rpt_data            out   64   core_clk Report word
rpt_valid           out   1    core_clk Report valid
rpt_ready           in    1    core_clk Report ready
apb_paddr           in    12   pclk     Byte address
apb_psel            in    1    pclk     Select
apb_penable         in    1    pclk     Enable (access phase)
apb_pwrite          in    1    pclk     Write
apb_pwdata          in    32   pclk     Write data
apb_prdata          out   32   pclk     Read data
apb_pready          out   1    pclk     Ready
apb_pslverr         out   1    pclk     Error
tms                 in    1    tck      Test mode select
tdi                 in    1    tck      Test data in
tdo                 out   1    tck      Test data out, changes on the falling edge
scan_in             in    8    shift    Scan chain inputs
scan_out            out   8    shift    Scan chain outputs
scan_en             in    1    shift    Scan enable
=================== ===== ==== ======== ============================================

The driver at every input is sg13g2_buf_4 and every output drives 20 fF.

=============== ===== ======================================
Interface       Edge  Input and output delay
=============== ===== ======================================
Sample stream   west  3.5 ns
Report          east  4.3 ns
APB             south 9.0 ns
TAP and scan    south 45% of the clock period
Clocks, resets  south asynchronous resets
=============== ===== ======================================

The parameter ``ENGINES`` (1, 2 or 4) sets the number of bins searched in
parallel. CONFIG reads it back. The parameter ``MANUFACTURER`` (11 bits,
default 0) fills the IDCODE's manufacturer field (TAP).

Sample stream
-------------

A beat is a cycle with s_axis_tvalid and s_axis_tready both high. Each beat
carries one sample. s_axis_tready is low while the core is in reset and while
MBIST runs, and high otherwise. Gaps in tvalid are allowed anywhere, and a
dwell's samples are counted in beats.

s_axis_tuser[0] on a beat marks sample 0 of a dwell. s_axis_tuser[1] marks a
superframe start and must come with tuser[0]. Dwell and framing rules are in
the specification (Sample stream and dwells).

Report
------

rpt_valid and rpt_data follow the valid/ready rule: once rpt_valid is high,
it and rpt_data hold until a cycle with rpt_ready high, in which the report
is taken. rpt_valid is low while the core is in reset. A result that arrives
in the cycle in which the waiting report is taken is loaded, not lost. Nothing else, MBIST
included, withdraws a report. A result that finds a report waiting is
discarded and counted (LOST_COUNT).

====== =========== ============================================================
Bits   Field       Content
====== =========== ============================================================
9:0    metric      m of the peak hypothesis
19:10  noise_floor NF, the window mean
30:20  offset      Peak hypothesis h, 0 to 1,982 (window samples h to h + 65)
33:31  bin         Bin of the peak
38:34  code        Code of the peak
39     detect      The peak passed the threshold test
40     late        The search started more than 4 cycles after the last sample
48:41  dwell       Dwell index of the window's dwell
55:49  reserved    0
63:56  sequence    Count of completed searches since the core reset, mod 256,
                   including discarded results; the first is 0
====== =========== ============================================================

The report leaves, rpt_valid rising, within 16,384/ENGINES + 600 cycles of the
beat that carried the window's last sample, for every window that keeps to the
plan spacing rule and finds the report stage empty.

APB
---

APB3, 32-bit, with 12-bit byte addresses. Address bits 1:0 are ignored. Every
access except ID and CONFIG crosses into the core domain and back, so
apb_pready is low for several pclk cycles (about ten). apb_pslverr is valid in
the cycle with apb_pready high. A read that ends with an error returns 0.

An access ends with apb_pslverr, and has no effect, when:

- its address is not in the map below, or it writes a read-only register;
- the core is in reset, as the pclk side sees it, at any time while the
  access waits for its answer (ID and CONFIG excepted). A plan write that
  meets the core reset may already have written its entry, and a write that
  begins before the fifth rising edge of pclk after a core reset shorter
  than two rising edges of pclk may have taken effect;
- it writes the plan window while commit_pending is set or MBIST runs, or
  reads the plan window while MBIST runs;
- it writes COMMIT with bit 0 set while commit_pending is already set.

Registers
~~~~~~~~~

============= ============ ====== ============ ===============================================
Address       Name         Access Reset        Content
============= ============ ====== ============ ===============================================
0x000         ID           RO     0x4248_4402  Block identifier and version
0x004         CONFIG       RO     ENGINES      2:0 ENGINES
0x008         CTRL         RW     0x0000_0008  3:0 QSHIFT, the quantizer's shift
0x00C         STATUS       RO/W1C 0x0000_0008  See below
0x010         COMMIT       WO     -            Writing 1 to bit 0 commits the shadow plan
0x014         DROP         RO/WC  0            15:0 DROP_COUNT, windows dropped
0x018         LATE         RO/WC  0            15:0 LATE_COUNT, late windows
0x01C         LOST         RO/WC  0            15:0 LOST_COUNT, discarded results
0x020         ABORT        RO/WC  0            15:0 ABORT_COUNT, windows cut short
0x024         REPORTS      RO/WC  0            15:0 REPORT_COUNT, reports taken
0x028         DETECTS      RO/WC  0            15:0 DETECT_COUNT, reports taken with detect set
0x030         MBIST_CTRL   WO     -            Writing 1 to bit 0 starts MBIST
0x034         MBIST_STATUS RO     0            9:0 done, 19:10 fail, 20 busy, 21 start_ignored
0x400-0x7FC   PLAN         RW     memory       Shadow plan entry d at 0x400 + 4d
============= ============ ====== ============ ===============================================

Bits that no table defines read 0. Counters saturate at 0xFFFF. Events of one
counter in consecutive core_clk cycles are each counted, so a counter can
count two events in one cycle. A write of any value clears a counter (WC).
The events counted in the same cycle as the clearing write are kept, so the
counter reads 1 or 2 afterwards, and on a W1C bit a set in the same cycle as
the clear wins. Bits 31:16 of a counter read 0. ABORT_COUNT counts windows
whose dwell ended, or whose stream had a framing error, before the window was
complete. Windows that MBIST abandons are not counted. A dropped window is
counted in DROP_COUNT alone. A beat with tuser[1] but not tuser[0] carries no
window sample, so a window still filling, even one that lacks only that
sample, is abandoned and counted.

REPORT_COUNT counts reports taken at the report port, that is, cycles with
rpt_valid and rpt_ready both high. DETECT_COUNT counts those of them whose
detect bit (rpt_data[39]) is set. Read DETECTS before REPORTS: a report can be
taken between the two reads, and in this order DETECT_COUNT never exceeds
REPORT_COUNT unless a counter was cleared alone. A report is counted in both counters in the
same core cycle, one or two core_clk cycles after the handshake, so an APB
read whose setup phase begins after the handshake returns a count that
includes it. A report taken up to two cycles before the clearing write takes
effect may be counted after the clear. Each counter is cleared only by its own
address. The counters count through MBIST, since a report that waits when MBIST
starts is still taken. Addresses 0x02C to 0x02F are not mapped.

Release 1.2 added REPORTS and DETECTS, and changed ID from 0x4248_4401 (releases
1.0 and 1.1) to 0x4248_4402. In releases 1.0 and 1.1, 0x024 and 0x028 are not
mapped. Reads of COMMIT and
MBIST_CTRL return 0, and writing 0 to their bit 0 does nothing.
Writes to CTRL bits above 3 are ignored and those bits read 0. A new QSHIFT
applies to the next pass that starts.

======= ================= ====== ==============================================
Bit     Name              Access Content
======= ================= ====== ==============================================
0       plan_valid        RO     A committed plan is active
1       commit_pending    RO     Set by COMMIT, cleared at the swap
2       swap_done         W1C    Set at each swap
3       core_reset_seen   W1C    Set by the core reset (reset value 1)
4       framing_error     W1C    Set by a framing error on the sample stream
5       bist_busy         RO     MBIST runs
6       bist_done         RO     The last MBIST run has ended on every macro
7       bist_fail         RO     A macro failed in the last MBIST run
8       start_ignored     W1C    A start came while MBIST ran
9       search_busy       RO     A search or peak scan runs
======= ================= ====== ==============================================

search_busy is 1 from the start of a window's search until its peak scan has
ended, through the last read-modify-writes between the last pass and the
scan, so you can wait for it to fall before you start MBIST without losing
the report.

MBIST_STATUS bit i (done) and bit 10 + i (fail) belong to macro i: 0 to 3 the
sample macros S0 to S3, 4 to 7 the metric banks M0 to M3, 8 and 9 the plan
copies P0 and P1. done and fail clear at each start. start_ignored is the same
flag as STATUS bit 8.

Plan entry
~~~~~~~~~~

====== ========= ==========================================================
Bits   Field     Content
====== ========= ==========================================================
31     enable    Search this dwell
30:28  reserved  Stored and read back as written, ignored by the sequencer
27:14  offset    Window start, in samples from the dwell start (0 to 16,383)
13:12  reserved  Stored and read back as written, ignored by the sequencer
11:0   threshold THR, in units of 1/16
====== ========= ==========================================================

The plan window reads and writes the shadow copy. After the core reset the
plan memories hold whatever they held, and which copy the plan window then
reads is free. After MBIST every entry of a passing macro reads 0.
plan_valid is 0 after both.

TAP
---

The TAP follows IEEE 1149.1. Its instruction register is 4 bits, captures
0b0101, and holds IDCODE after Test-Logic-Reset. tdo changes on the falling
edge of tck and is low when no register is shifted.

============ ====== ======== ====================================================
Instruction  Code   DR bits  Function
============ ====== ======== ====================================================
IDCODE       0b0001 32       Captures the IDCODE
SCAN_MODE    0b1000 1        Captures test_mode, Update-DR loads it
MBIST_CTRL   0b1001 1        Captures bist_busy, Update-DR with 1 starts MBIST
MBIST_STATUS 0b1010 22       Captures the last MBIST_STATUS snapshot
BYPASS       0b1111 1        Captures 0
(others)            1        Act as BYPASS
============ ====== ======== ====================================================

``make tap-table`` reads this table and checks every row on the RTL. Its
testbench loads each code, counts the data register with a marker bit shifted
through it, and compares the first capture after reset with the value stated
here (the IDCODE below with ``MANUFACTURER`` at 0, test_mode 0 and BYPASS 0).
It also checks that every Capture-IR loads 0b0101, that each of the eleven
unlisted codes gives a 1-bit register that captures 0 and whose Update-DR
leaves test_mode at 0, and that each listed instruction does what its
Function entry says.

The IDCODE is version 0x2 in bits 31:28, part number 0xB4D1 in bits 27:12,
the manufacturer code in bits 11:1 and 1 in bit 0. The block does not choose
the manufacturer code: it is the parameter ``MANUFACTURER``, which the chip
sets to its own JEDEC code when it instantiates and hardens the block. The
hand-off views are built with 0. Releases 1.0 and 1.1 have version 0x1.

An MBIST_STATUS snapshot is requested from the core at the Update-IR that
selects MBIST_STATUS or MBIST_CTRL, and again after each answer for as long as
either stays selected. The first snapshot arrives before the earliest
Capture-DR that can follow the Update-IR. One round trip takes six tck cycles
at the rated clocks. An MBIST_CTRL start waits for the status request in
flight and then takes a round trip of its own, so a capture less than 20 tck
cycles after a start can still show the snapshot from before it. Begin a poll
for the end of MBIST 20 tck cycles after the last start. Outside those 20
cycles a captured snapshot is at most ten tck cycles old, counting the wait
behind an APB access that the core serves first, so a poll of bist_busy
through MBIST_CTRL sees the end of MBIST. While the core is in reset a
snapshot reads 0, and an MBIST_CTRL start is lost.

test_mode is 0 after trst_n and after Test-Logic-Reset. While it is 1, every
reset synchronizer passes its reset pin straight through.

Resets
------

Each reset acts on its own domain alone, and may be asserted at any time.
core_rst_n takes effect in the core at once, and trst_n in the TAP at once.
Neither needs a clock edge, and tck may be stopped while either is low and at
power-up. presetn, and the core reset as the pclk side sees it, take effect
at the second rising edge of pclk after the reset falls, so hold presetn low
for at least two rising edges of pclk, and core_rst_n for at least two rising
edges of core_clk. apb_pready and apb_pslverr are the exception: presetn
clears them at once, with or without pclk. An APB access or a TAP request
that meets a reset reaches the core whole or not at all.

core_rst_n
   Every core register, the plan sequencer, the sample buffer state, the
   search, the metric unit, the report stage and MBIST return to reset.
   s_axis_tready and rpt_valid are low. plan_valid is 0, the dwell index is
   invalid, the counters (REPORT_COUNT and DETECT_COUNT included) are 0 and
   core_reset_seen is 1. A waiting report is
   lost. An APB access that waits on the core, or starts while the pclk side
   sees the core in reset, ends with apb_pslverr, unless the core answered it
   before the pclk side saw the reset: it then ends with that answer, and a
   read returns the register's data. A core reset shorter than two rising
   edges of pclk may go unseen by the pclk side: an access that waits on the
   core then ends with apb_pslverr, or is served again after the reset and
   ends with its answer. A TAP request that waits is lost, whether tck runs
   or not, and the core does not serve it after the reset. The core accepts
   the next request only after it has seen the request line low. The pclk
   and tck sides see the core in reset until the fourth or fifth rising edge
   of their own clock after core_rst_n rises, so an access that begins before
   then may end with apb_pslverr and a TAP request may be lost.

presetn
   The APB side returns to idle, with apb_pready low. An access in progress
   is abandoned, and may or may not have taken effect in the core. The first
   access after presetn rises is served normally, once the core has finished
   any request that it was serving. The counters, which are core registers,
   keep their values and keep counting.

trst_n
   The TAP goes to Test-Logic-Reset, the instruction register to IDCODE and
   test_mode to 0, without a tck edge. The TAP stays in Test-Logic-Reset
   through the first two rising edges of tck after trst_n rises, whatever
   tms is. A TAP request that waits on the core is withdrawn, and may or may
   not have taken effect. Whether it takes effect depends only on when
   trst_n falls, and not on an APB access that the core serves first.

Where requests meet
-------------------

======================================== =====================================================
Case                                     Outcome
======================================== =====================================================
Plan write while commit_pending          apb_pslverr, no write
COMMIT while commit_pending              apb_pslverr, the pending commit stands
Plan access while MBIST runs             apb_pslverr
Prefetch and plan read on one macro      Order free, both served; the prefetch goes first
MBIST start during a search              Search and scan aborted, no report for that window
MBIST start while MBIST runs             Ignored, start_ignored set
TAP and APB starts in one core cycle     The APB start is taken, the TAP start finds MBIST
                                         running and sets start_ignored
MBIST start with a report waiting        The report stays valid until taken
New result while a report waits          Result discarded, LOST_COUNT, sequence advances
Window while no half is free             Window not captured, DROP_COUNT
Window ending after the spacing limit    Searched when the engines are free, late flag,
                                         LATE_COUNT
Dwell ends inside its window             Window abandoned, ABORT_COUNT
Access to the core while it is in reset  apb_pslverr; a TAP request is lost
Events counted in the cycle of a counter The counter reads the events counted in that
clear                                    cycle, 1 or 2 (the clear goes first)
Two events of one counter in consecutive Both counted
core_clk cycles
core_rst_n asserted in the cycle of a    The report is not taken, since rpt_valid falls
report handshake                         with the reset, and both counters read 0
presetn during a clearing write          The clear may or may not have taken effect; the
                                         counters keep counting
presetn, trst_n or core_rst_n as an      The request reaches the core whole or not at all
access or TAP request starts
core_rst_n as an answered access ends    apb_pslverr, or the answer (a read returns the
                                         register's data)
======================================== =====================================================
