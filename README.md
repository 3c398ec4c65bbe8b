# Agate-BHD

Agate-BHD is the burst header detector of one receive port of a regenerative
satellite repeater chip. For every dwell that its plan selects, it captures a
2,048-sample window from an AXI4-Stream, searches it jointly over timing,
eight coarse frequency bins and 32 header codes (a 32-point fast Hadamard
transform a cycle), and sends a 64-bit report to the demodulator. It is one
flat block, `bhd`, in IHP SG13G2 at 115 MHz, with ten SRAM macros, an APB3
register file on its own clock, an IEEE 1149.1 TAP, March C- memory BIST and
eight scan chains.

![Routed block](runs/route.png)

The routed block of release 1.2 (run 47, `make picture` from the flow's final
routing image): sample buffer macros north-west and south-west, plan copies on
the west edge, metric banks M0 north and M2 south, M1 and M3 in the east
column, logic between them. runs/place.png shows an earlier placement alone.

**Status: release 1.2, with the TAP's request word mended and a diode beside
every macro input, is built (run 47) and signed off at both standard-cell
Liberty revisions. The kit's antenna rule, read on its GDS with a diode or
driver counted only on the layers whose metal joins it
(`make antenna-strict`), still marks two nets, at ratios of 200.2 and 200.6
against 200, so `make signoff` fails on that check (see Open items).**
Run 47 (runs/15) is run 44's layout followed by two ECO stages on its routed
database. flow/eco_antenna.tcl puts an antenna diode beside each of the
2,180 macro inputs and each of the 489 cell inputs on the nets that reach a
macro pin, routes those nets again, and runs the flow's antenna repair with
a ratio margin of 10%; flow/eco_antenna_close.tcl mends the
29 slew misses that the new loads made at macro pins. On the GDS of releases
1.0 and 1.1 the strict antenna check marks seven nets (ratios 200.6 to
245.0), six of them at macro inputs. Both sign-off runs of run 47 with
`--record` gave SIGNOFF PASS: bhd-r12 (the kit's Liberty 0.1.4) with setup
+0.011 ns on a report counter bit and hold +0.024 ns on a plan macro data
pin, and bhd-r12-lib013 (the platform's 0.1.3) with +0.153 ns (tdo, shift)
and +0.052 ns. Run 47 has not been
rebuilt from a fresh clone.
Run 44 (runs/14), the layout before the diodes, is the 1.2 stage of run 38
followed by a small ECO on its routed database (flow/eco_tap_word.tcl): one
multiplexer forms the tck side's core reset for the TAP's request word,
whose three flip-flops move their RESET_B pins onto it. Run 46 was one
`make signoff` of commit dc87d7f from a fresh clone with an empty build
folder (138 minutes), which rebuilt run 44's netlist and DEF byte for byte
and passed every part.
Release 1.1 is commit edefdd2. One `make signoff` of that commit from a
fresh clone with an empty build folder (run 16, runs/10) rebuilt the release
1.0 database, ran the Liberty ECO on it, and gave SIGNOFF PASS in both
sign-off configurations, each with its record check comparing all 25
figures. Release 1.0 is commit 57bfed5 (run 13, runs/08), closed against
0.1.3 only. `make signoff-1.1` and `make signoff-1.0` build and sign off
those releases as released.

Release 1.2 adds the REPORTS and DETECTS counters and the new ID and IDCODE
version as a functional ECO on the 1.1 database (runs/11). Its RTL patch
also mends the faults of the first 1.2 patch (runs/12 to runs/14): two
events of one counter in consecutive cycles were lost, search_busy fell
between the last pass and the peak scan, a reset of one domain could be
sampled in mid-change by the other side of a request crossing, and trst_n
and the core reset did not reach the TAP or the tck side of its crossing
while tck was stopped, and trst_n could clear the TAP's request word while
the core could still take it. The patched bench also checks that
search_busy is 0 while MBIST runs after a start in mid-search or in the peak
scan, which a start aborts (runs/15). The patches in eco/ pass the bench (17
of 17 items), mutants and coverage on the patched copy, and the counter unit
test passes, in CI. Gatesim passes 24 of 24 on the netlists of run 47. The
reset race check (`make reset-race`, a netlist simulation with extracted cell
delays) fails on the crossings of the patch before the first mends and
passes on run 47's database (all 150 steps of its five cases).
Runs 27 (the first patch) and 34 (before the TAP reset mend) were 1.2
databases with faults, and so were run 38 (before the request word mend)
and run 44 (before the macro diodes); all four are replaced by run 47. Run
47 comes from the same ECO stage as they did (`make eco-function`,
flow/eco_function.tcl) with the current patches, followed by the request
word ECO (flow/eco_tap_word.tcl) and the two diode stages, so no ECO script,
patch or metal change became unneeded: every one in eco/ and flow/ runs in
`make signoff` at the current commit, and there are no metal-only ECOs.

## Targets and results

The 1.2 figures are from run 47's database (the stages of commit 175b5b9),
its two sign-off runs with `--record`, the project's checks and the
hand-over reports on it (runs/15). The 1.1 figures are from run 16, the
release run of commit edefdd2, and the reports made on its database. Where
the two Liberty revisions differ, 0.1.4 comes first. The 1.0 figures are
from run 13, the release run of commit 57bfed5, at revision 0.1.3.

| Target | Limit | Release 1.2 (run 47) | Release 1.1 (run 16) | Release 1.0 (run 13) | Source |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS at 0.1.4 (30 passed) and at 0.1.3 (30 passed), `--record`; not yet run from a fresh clone | PASS at 0.1.4 (31 passed) and at 0.1.3 (30 passed), record 25 of 25 each | PASS (30 passed), record 25 of 25 | signoff |
| Report latency (ENGINES = 1) | 16,984 cycles | 16,911 cycles (73 to spare) | 16,911 cycles (73 to spare) | 16,911 cycles | signoff bench |
| Instances at first synthesis | nearest 32,000 | not applicable (ECO) | 26,939 without buffers (ENGINES = 1, runs/01, 2d01328) | same | runs/01 |
| Bench on RTL and both netlists | every run passes | 17 of 17 on the RTL; gatesim 24 of 24 | 16 of 16 items; gatesim 22 of 22 | same | signoff bench, gatesim |
| Mutants | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | 90% (27 of 30), 95% (19 of 20) | same | signoff mutants |
| Coverage, lines and branches | 90% | 99.41%, 96.39% | 99.30%, 95.38% | same | signoff coverage |
| Equivalence, final netlist | proved | synthesized (3,559 of 3,559 registers) and RTL (3,756 of 3,762 registers proved) | synthesized and RTL (6 of 13,230 points by 20,000 random cycles) | same | signoff equiv, rtl |
| Starting utilization | 47% | 51.47% final | 46.29% (runs/02, bae4527); 50.66% final | 50.64% final | runs/02, signoff placement |
| South pin window | at least 110 um | same (pins frozen) | 284.66 um | same | floorplan check in CI |
| Setup in every mode, extracted, 5% OCV | 0 ns | +0.011 ns (func, report counter into u_regs.report_count_q[4]); +0.153 ns (tdo, shift; func +0.285 ns) | +0.061 ns (func, FHT magnitude); +0.162 ns (tdo, shift) | +0.115 ns (tdo, shift) | signoff slack |
| Hold in every mode, slow and fast | 0 ns | +0.024 ns (fast, plan macro P0 A_DIN[3]); +0.052 ns (fast, the same pin) | +0.026 ns; +0.052 ns (fast, plan macro P0 A_DIN[26]) | +0.014 ns (fast, scan_in[6]) | signoff slack |
| Hold from scan_in, tdi and tms, fast | +0.050 ns (1.1) | +0.127 ns (tdi; scan_in[2] +0.128 ns); +0.141 ns (tdi) | +0.112 ns (scan_in[3]); +0.135 ns (tdi) | +0.014 ns (scan_in[6]) | make port-hold |
| core_clk port registers from mean arrival | at most 0.5 ns | 0.235 ns | 0.265 ns | 0.265 ns | signoff clocks |
| Clock-pin slew, typical corner | at most 150 ps | 107.1 ps; 106.0 ps | 107.9 ps; 106.8 ps | 107.0 ps | signoff clocks |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no miss (antenna diodes are not fanout); worst SRAM pin slew 0.586 ns (at most 0.595) | no miss; worst SRAM pin slew 0.533 ns (at most 0.595) | no miss; 0.534 ns | signoff electrical |
| Static IR drop per rail, search | 1.6% at search power | 0.334% (3.60 mV) at 38.91 mW; 0.329% at 38.32 mW | 0.333% (3.59 mV) at 38.71 mW; 0.328% at 38.13 mW | 0.328% (3.54 mV) at 38.12 mW | signoff power, ir |
| Static IR drop in shift, capture, MBIST | 2% at 1.25 times the power | 0.139%, 0.369%, 0.497% (VDD; activity from netlist simulations, cells at 0.1.4) | 0.137%, 0.410%, 0.486% (VDD; activity from netlist simulations, cells at 0.1.4) | 0.137%, 0.414%, 0.487% (cells at 0.1.4) | make ir-reports |
| DRC (main and extra rules), LVS | no marker | none; no open, no short | none; every pin on its net; no fill drawn | same | signoff drc, lvs |
| Antenna ratio on the GDS, a diode or driver counted only on the layers that join it, macros included | Ant.b 200, no marker | **miss**: 2 nets, 200.2 (Metal3, a gate of sample macro S2 at 94.79, 237.05 um, by the input pins at its corner next to plan macro P1) and 200.6 (Metal3, place9754/A, standard cells only) | 7 nets, 200.6 to 245.0 (six macro inputs) | 7 nets, 200.6 to 245.0 | make antenna-strict |
| Idle standard-cell power | at most 15% of full load | 8.90% (2.644 of 29.709 mW, slow corner, extracted, cells at 0.1.4) | 8.79% (2.60 of 29.56 mW, slow corner, extracted, cells at 0.1.4) | 8.87% (2.58 of 29.09 mW) | make idle-power |
| Longest chain against shortest | within 1% | 0.00% (441 flops in every chain, 153 lockup latches, at most 11.0 um from their flip-flops) | 0.23% (434 and 435 flops, 143 lockup latches, all 3,477 flops) | 0.23% (434 and 435 flops, 143 lockup latches, all 3,477 flops) | make scan-chains |
| Scan shift, every chain, final netlist | pass | passes, 8 chains, 8,000 bits | passes, 8 chains, 8,000 bits | same | make scan-shift |
| Hold buffers | under 8% of cell area | 2.50% (873 cells) | 2.61% (868 cells, of which 27 from the Liberty ECO; the check of edefdd2 missed those 27 and gave 2.53%) | 2.53% (841 cells) | make hold-area |
| Netlist MBIST, all ten macros | pass, one injected fault found | passes from APB and TAP (000003ff), finds the fault in M2 (000103ff) | passes from APB and TAP (000003ff), finds the fault in M2 (000103ff) | same | make bist-netlist |
| Control outputs known after reset | no X | none unknown, RTL and final netlist | none unknown, RTL and final netlist | same | make reset-x |
| Lockup-latch exception outside shift | proved | 153 latches reach only SCD pins, SCE held at 0 in four modes | 143 latches reach only SCD pins, SCE held at 0 in four modes | 143 latches reach only SCD pins, SCE held at 0 in four modes | make lockup-proof |
| SRAM read-path slack, func, slow | 0 ns | +1.042 ns (M3); +1.066 ns (M3) | +1.052 ns (M3); +1.072 ns | +1.070 ns (M3) or more | make read-paths |

## Hand-over

`make handoff` writes the views of the current release for the chip top
from its final database into build/handoff and reads each one back (runs/07).
It points at release 1.2 (run 47's database, runs/15; both sets written
and read back there), and
`make handoff-1.1` and `make handoff-1.0` write the views of those releases
(each built and read back once, runs/11): GDS,
DEF, the scan-stitched netlist, a LEF abstract, Liberty timing models for
functional mode and scan shift at the slow and fast corners, SPEF at both
corners and one stand-alone SDC per mode. The models are written with the
kit's standard-cell Liberty 0.1.4 and name it (`HANDOFF_LIB_DIR` picks another
copy). The integration notes (doc/integration.rst) describe how to use them,
which Liberty revision each release was closed against, the pin order
(doc/pins.csv, `make pin-order`), the chain order with lockup-latch placement
(doc/scan_chains.csv, `make chain-order`), the TAP instruction table
(doc/interface.rst, checked by `make tap-table`), the IR budget and fill.
`make timing-reports` writes setup and hold of every mode at both corners
(excerpts in runs/timing), `make ir-reports` the static IR of shift, capture
and MBIST (runs/ir), `make read-paths` the SRAM read paths and
`make port-hold` the hold slack from each test input. These targets take the
standard-cell Liberty from `STDCELL_LIB_DIR`, by default the flow platform's
0.1.3. The read paths and the hand-off extraction count 131 drivers without
parasitics: the B_DOUT pins of the four metric banks and the inputs
apb_paddr[1:0] and apb_penable, none of which has a load (the APB unit takes
an access in its setup phase and decodes word addresses).

## Test command

    bash .ci/run

This runs `make ci`: the model self-check; `signoff run signoff/bhd.toml
--only lock,design,bench,mutants,coverage` on the RTL of releases 1.0 and
1.1; the same with signoff/bhd_r12.toml on the patched copy of release 1.2
(`make eco-copy` applies eco/r12_rtl.patch and eco/r12_bench.patch to a copy
of rtl/, tb/ and tests/ under build/r12/src); the counter test of the
patched register unit (`make regs-count`); the flow through global and
detailed placement with its own checks (unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies); `signoff run --early` on
the placed database; the floorplan check; the TAP table bench on the 1.2
copy, whose interface the document describes; and `make lockup-proof` on its
small bad cases, each of which must fail. On a clean clone with an empty
HOME it took 919 s at commit ae1e0d5, at a low priority beside
other runs.

`make signoff` builds release 1.2 from a clean checkout: synthesis,
floorplan, scan, placement, clock tree, routing and the 1.0 ECO stage
(`make eco`) give the release 1.0 database, the Liberty ECO
(`make eco-liberty`) gives 1.1, and the functional ECO (`make eco-function`)
with the request word's ECO and the two macro diode stages gives 1.2 and
its GDS. The two sign-off runs of 1.2 then go side by side
(signoff/bhd_r12.toml at the kit's Liberty 0.1.4 and
signoff/bhd_r12_lib013.toml at the platform's 0.1.3), each comparing its
figures with its own rows of runs/signoff.csv, and the project's own checks
run on the final netlist and database (scan chains, scan shift, netlist
MBIST, four-state reset, idle power, hold-buffer area, clock report, lockup
proof, and the antenna ratios of the GDS by the kit's deck with diodes
counted by layer), followed by `make port-hold` at both revisions. The
target fails if any part fails; at this commit it fails on the antenna
check (Open items). `make signoff-1.1` and `make signoff-1.0` sign off those
releases exactly as released, with their own checks. `make record`,
`make record-1.1` and `make record-1.0` run the sign-off with `--record`
instead, and are used only when a change is meant to move the recorded
figures.

The sign-off command `signoff` is the tool that judges the block; the project
needs it installed, with ORFS in `$FLOW_HOME` and the IHP SG13G2 kit in
`$PDK_ROOT`.

Other targets: `make bench`, `make coverage`, `make synth`, `make place`,
`make route`, `make eco`, `make eco-liberty`, `make handoff`,
`make timing-reports`, `make ir-reports`, `make read-paths`,
`make port-hold`, `make pin-order`, `make chain-order`, `make tap-table`,
`make scan-chains`, `make scan-shift`, `make bist-netlist`, `make reset-x`,
`make idle-power`, `make hold-area`, `make clock-report`,
`make lockup-proof`, `make reset-race`, `make antenna-strict`,
`make picture`.

## Open items

signoff/pending is empty. What is open, and what the runs did not check:

- The kit's antenna rule, read on run 47's GDS with a diode or driver
  counted only on the layers whose metal joins it (`make antenna-strict`),
  marks two nets, so `make signoff` fails: a gate of sample macro S2 at
  ratio 200.2 on Metal3, by the input pins at the corner next to plan macro
  P1, where the nearest free site for a diode lies outside both macros'
  halos (117 macro diodes sit over 100 um from their pins, at most 274.5
  um), and the input of place9754 at 200.6 on Metal3, on a net of standard
  cells alone (the same net reads 200.6 on releases 1.0 and 1.1). In both,
  no diode or driver joins the gate at or below Metal3. The flow's own
  check reads place9754/A at a cumulative 199.93 on Metal3, and a net of S2's
  corner pins (net434) at 194.82 without the macro's wire, yet
  `repair_antennas -ratio_margin 10` in the diode stage repaired neither: it
  found 10 other nets. A diode forced beside every gate whose cumulative
  ratio by the flow's count is within a margin of the limit, read from
  `check_antennas -verbose`, is the next step that this reading suggests; it
  was not tried. Run 44's GDS was not checked.
- Run 47 was built once, from an empty build folder, by the stage targets
  one at a time, and has not been rebuilt by `make signoff` from a fresh
  clone.
- The bench of releases 1.0 and 1.1 (tb/) is held fixed by the lock, so the
  mutant that keeps the scan's read stage through MBIST (rtl/bhd_metric.sv)
  survives that bench; the 1.2 bench catches it (runs/15).
- The project's timing reports of run 47 (runs/timing/1.2-*) count antenna
  diodes as loads, and show 53 pins over the fanout limit of 8 (worst
  place9129/X, 8 loads and 8 diodes); sign-off's electrical check, which
  does not count diodes, passes every pin at 8 or fewer.
- Release 1.2's hold margin at 0.1.4 is +0.024 ns (plan macro P0 A_DIN[3],
  fast corner), down from +0.050 ns before the diodes.
- Release 1.2's setup margin at 0.1.4 is +0.011 ns, on a report counter
  bit whose events come from u_report, about 1,000 um from the register unit.
  The stage's closing rounds stop as soon as the route meets timing, and
  they cannot restructure logic: the three full stages that synthesized the
  request word mend missed setup on these counters (runs 40 and 43 by
  0.118 and 0.292 ns after their closing rounds, run 41 by 2.444 ns at its
  first route), because both ABC scripts chain the counters' carry, so
  1.2 lays that mend out as an ECO on run 38's routed database.
- The bench's functional power-up with tck never running passes on the
  patches before and after the TAP reset mend, since the two-state bench
  powers every flip-flop up at 0; the power-up case of the tap_reset run
  parks the TAP in Pause-DR first to stand in for another power-up state.
  The bench, like the sign-off command's, starts from zeros; with random
  starting values the MBIST fail flags are not cleared in simulation,
  because no edge reaches their asynchronous reset (not a fault of the
  silicon, where the reset is a level).
- The reset race check models violated windows with fixed per-cell figures
  and Icarus honours the SDF's cell delays but not its wire delays. With
  X-pessimism it shows a mixed request word as unknown bits, not as the
  concrete wrong write. It steps only around each of two timed pins' critical
  offsets per case, not across the offsets between them.
- The bench's runs take about 41 to 52 s together against the sign-off
  tool's 40 s guide (a note, not a failure), so gatesim and mutants are
  slower.
- The stage writes back the wires of 1.1 only where a wire with an extended
  point provably continues a straight segment; 2,320 nets of 1.1 are routed
  again for that reason alone (the router misreads a turn into such a point,
  DRT-1010).
- The 1.2 bench passes on the RTL and on both 1.2 netlists (gatesim), but
  the counter clear can be placed only to within a core cycle at the ports;
  the register-unit test places it exactly.
- The rtl check proves all but 6 of 13,230 compare points (FHT square root),
  which rest on 20,000 random cycles. A kept carry-save tree in the RTL proved
  them in a trial, but it is an RTL change after the freeze (runs/06).
- Release 1.1 keeps +0.026 ns of hold at 0.1.4 (fast corner) on the data
  pins of plan macro P0, whose hold time is the block's longest. It passes,
  but it is the thinnest margin of the block.
- The Liberty ECO repairs every mode through the flow's own SDC, which leaves
  scan_en and test_mode free. Paths that only the shift mode's common 40 ns
  edge creates are left to sign-off, which found no miss in them (runs/10).
- Release 1.0 was timed with 0.1.4 only by the project's own reports, not by
  the sign-off command. Its IR reports of the test modes (runs/ir) read the
  kit's 0.1.4 cells, while its timing, sign-off and idle power read 0.1.3;
  the scripts now all read `STDCELL_LIB_DIR`, by default 0.1.3. The same
  shift run gave 1.47 mV with 0.1.3 against 1.48 mV with 0.1.4.
- The views of 1.0 as built at run 13 carry no Liberty revision, and the
  read-back failed on them. `make handoff-1.0` builds them again with it,
  and `make handoff-1.0` and `make handoff-1.1` were each run once on run
  16's databases, both reading back (runs/11).
- The block draws no fill, and the kit's density rules can only be met by the
  chip's fill over its area (doc/integration.rst).
- Dynamic IR was not analysed, and the tap mode was not run for IR. Capture
  IR rests on pseudo-random chain loads, not on an ATPG pattern set.
- No timing models are written for capture, MBIST and TAP access, and the
  functional and shift models were not compared with flat timing of a chip.
- The project's own timing reports count antenna diodes as loads. On 1.0
  they showed one pin over the fanout limit (place8962/X, 5 loads and 4
  diodes), where sign-off's electrical check, which does not count diodes,
  passed. On 1.1 they show none.
- Four mutants survive because no port or register shows them: bit 6 of the
  search unit's pass dwell (the metric unit copies it an even number of
  cycles later), bit 9 of the peak (the metric never exceeds 316), the choice
  of the older full half (both halves are never full and waiting at once),
  and one MBIST control mutant (op_read held at 0, so no element reads) that
  only a faulty memory shows. The 1.2 bench plants such a memory in the
  metric banks' model and fails on that mutant (runs/11); the bench of 1.0
  and 1.1 cannot.
