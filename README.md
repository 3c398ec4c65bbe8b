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

The routed block after its ECO (runs/05): sample buffer macros north-west and
south-west, plan copies on the west edge, metric banks north-east, south-east
and in the east column, logic between them. runs/place.png shows the
placement alone.

**Status: signed off.** `signoff run signoff/bhd.toml` gives SIGNOFF PASS on
the ECO database of commit f338c15 (29 checks passed, none open), and the
project's own checks pass on its final netlist: scan shift through all eight
chains, netlist MBIST of all ten macros, four-state reset, idle power, chain
balance, hold-buffer area and the clock report (runs/05). The last
`make signoff` ended on a stale row of signoff/pending, with every check
passing. The PASS is from the same command run again on the same database
once the row was removed.

## Targets and results

Figures are from the sign-off runs of runs/05 on the ECO database of commit
f338c15, unless the row says otherwise.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 0 open | runs/05, f338c15 database, 975adec sources |
| Report latency (ENGINES = 1) | 16,984 cycles | 16,911 cycles (73 to spare) | signoff bench, f338c15 |
| Instances at first synthesis | nearest 32,000 | 26,939 without buffers (ENGINES = 1) | runs/01, 2d01328 |
| Bench on RTL and both netlists | every run passes | 16 of 16 items; gatesim 22 of 22 | signoff bench, gatesim, f338c15 |
| Mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | signoff mutants, f338c15 |
| Coverage, lines and branches | 90% | 99.30%, 95.38% | signoff coverage, f338c15 |
| Equivalence, final netlist | proved | synthesized and RTL (6 of 13,230 points by 20,000 random cycles) | signoff equiv, rtl, f338c15 |
| Starting utilization | 47% | 46.29% (50.72% final) | runs/02, bae4527; runs/05 |
| South pin window | at least 110 um | 324.66 um | runs/02, bae4527 |
| Setup in every mode, extracted, 5% OCV | 0 ns | +0.184 ns (shift, slow); func +0.310 ns | signoff slack, f338c15 |
| Hold in every mode, slow and fast | 0 ns | +0.030 ns (fast); +0.112 ns (slow) | signoff slack, f338c15 |
| core_clk port registers from mean arrival | at most 0.5 ns | 0.318 ns | signoff clocks, f338c15 |
| Clock-pin slew, typical corner | at most 150 ps | 149.0 ps | signoff clocks, f338c15 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no miss | signoff electrical, f338c15 |
| Static IR drop per rail | 1.6% at search power | 0.37% (3.94 mV) at 39.7 mW, search window, slow corner | signoff power, ir, f338c15 |
| DRC (main and extra rules), LVS | no marker | none; every pin on its net | signoff drc, lvs, f338c15 |
| Idle standard-cell power | at most 15% of full load | 8.63% (2.67 of 30.91 mW, slow corner, extracted) | make idle-power, f338c15 |
| Longest chain against shortest | within 1% | 0.23% (430 and 431 flops, 143 lockup latches) | make scan-chains, f338c15 |
| Scan shift, every chain, final netlist | pass | passes, 8,000 bits | make scan-shift, f338c15 |
| Hold buffers | under 8% of cell area | 2.86% (824 from the flow, 123 from the ECO) | make hold-area, f338c15, pattern of a399992 |
| Netlist MBIST, all ten macros | pass, one injected fault found | passes from APB and TAP, finds the fault in M2 | make bist-netlist, f338c15 |
| Control outputs known after reset | no X | none unknown, RTL and final netlist | make reset-x, f338c15 |
| Utilization, skew, insertion delay | reported | 50.72% utilization; core_clk insertion 3.35 ns mean, 3.90 ns max, spread 0.88 ns at the slow corner (placement parasitics) | make clock-report, f338c15 |

## Test command

    bash .ci/run

This runs `make ci`: the model self-check, `signoff run signoff/bhd.toml --only
lock,design,bench,mutants,coverage`, the flow through global and detailed
placement with its own checks (unconstrained endpoints, unmatched constraints,
illegal macros, unconnected supplies), `signoff run --early` on the placed
database and the floorplan check. The bench, mutants and coverage run beside
the flow. On a clean clone with an empty HOME it took 1,194 s at commit
1391802, and 1,329 s at e62eb56 beside a sign-off run.

`make signoff` rebuilds the block from a clean checkout: synthesis, floorplan,
scan, placement, clock tree, routing, the ECO stage on the routed database
(`make eco`), fill, GDS, then the whole sign-off run, which writes its
figures to runs/signoff.csv, and the project's own checks on the final
netlist (scan chains, scan shift, netlist MBIST, four-state reset, idle
power, hold-buffer area, clock report). It takes about three hours on 8
threads, most of it in detailed routing (twice, because the ECO routes the
block again) and in the DRC deck (44 minutes).

Other targets: `make bench`, `make coverage`, `make synth`, `make place`,
`make route`, `make eco`, `make scan-chains`, `make scan-shift`,
`make bist-netlist`, `make reset-x`, `make idle-power`, `make hold-area`,
`make clock-report`.

## Open items

signoff/pending is empty: no check of the sign-off command is open. What is
left, and what the runs did not check:

- The Makefile writes the GDS, DEF, netlist, SPEF and SDC of the final
  database, but not yet the LEF abstract and the Liberty timing views for the
  chip top.
- The kit's density rules were not run (the drc check notes that density was
  not checked). Metal fill is drawn on Metal1 to TopMetal1.
- Clock-pin slew is 149.0 ps at the typical corner against 150 ps, so a
  change to the tree or the ECO can break it.
- The read registers of metric bank 3 lie up to 345.6 um from their DOUT
  pins, over the review's 300 um. Setup on those paths is met.
- The rtl check proves all but 6 of 13,230 compare points, which rest on
  20,000 random cycles. The lockup-latch hold exception inside one clock has
  its reason in the SDC and is exercised by the scan shift simulation, but
  has no formal proof.
- Four mutants survive because no port or register shows them: bit 6 of the
  search unit's pass dwell (the metric unit copies it an even number of
  cycles later), bit 9 of the peak (the metric never exceeds 316), the choice
  of the older full half (both halves are never full and waiting at once),
  and one MBIST control mutant that only a faulty memory would show.
