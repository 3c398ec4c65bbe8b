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

The routed block (runs/04): sample buffer macros north-west and south-west,
plan copies on the west edge, metric banks north-east, south-east and in the
east column, logic between them. runs/place.png shows the placement alone.

**Status: not signed off.** The RTL, bench, model and the flow are in place,
and the block has been routed once to GDS with the eight scan chains
stitched. Sign-off timing on that database meets setup in every mode and
misses hold by up to 0.219 ns; the rest of the sign-off run is open (see Open
items).

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Report latency (ENGINES = 1) | 16,984 cycles | 16,911 cycles | bench test=workload, 142b82a |
| Instances at first synthesis | nearest 32,000 | 26,939 without buffers (ENGINES = 1) | runs/01, 2d01328 |
| Bench on RTL | every run passes | 16 of 16 items | signoff bench, 142b82a |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff mutants, 3054384 |
| Coverage, lines and branches | 90% | passes | signoff coverage, 2d01328 |
| Setup after placement, slow corner | within 5% of the period | +0.24 ns (func, capture); +0.45 ns with chains stitched | runs/02, bae4527; runs/03, 000447a |
| Starting utilization | 47% | 46.29% (49.20% placed) | runs/02, bae4527 |
| South pin window | at least 110 um | 324.66 um | runs/02, bae4527 |
| Setup in every mode, routed, extracted | 0 ns | +0.186 ns (shift, slow); func +0.365 ns | signoff timing on runs/04, 000447a |
| Hold in every mode, routed, extracted | 0 ns | -0.219 ns (slow), -0.175 ns (fast) | signoff timing on runs/04, 000447a |
| Static IR drop per rail | 1.6% at search power | 0.38% (4.1 mV) at 38.4 mW, search window, slow corner | signoff ir on runs/04, 000447a |
| Idle standard-cell power | at most 15% of full load | 7.77%, estimate on the trial clock tree | runs/02, bae4527 |
| Longest chain against shortest | within 1% | 0.23% (430 and 431 flops, 143 lockup latches), routed | make scan-chains on runs/04, 000447a |
| Scan shift, every chain, final netlist | pass | passes, 1,000 bits a chain | make scan-shift on runs/04, 000447a |
| Hold buffers | under 8% of cell area | 1.00% (317 cells), routed | make hold-area on runs/04, 000447a |
| Netlist MBIST, all ten macros | pass, one injected fault found | passes on the final netlist, from APB and TAP, and finds the fault in M2 | make bist-netlist on runs/04, 000447a |
| Control outputs known after reset | no X | none unknown, RTL and final netlist | make reset-x on runs/04, 000447a |

## RTL freeze

The RTL is frozen at commit d92d8f9, the last commit that changed rtl/. The
outline is fixed with it:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 2,291.04 | 1,527.12 | 3,498,693 |
| Core, at (73.92, 49.14) | 2,143.20 | 1,428.84 | 3,062,290 |

From here on an RTL change needs a reason from a report, a review finding or a
failing test, and its record in runs/.

## Layout of the repository

| Path | Content |
|---|---|
| doc/ | Specification (spec.rst), interface (interface.rst), review table (design_review.rst) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | Self-checking top-level bench (eleven runs) |
| model/ | Bit-exact reference model and the case generator |
| tests/cases/ | Generated bench windows and expected reports, bad inputs for own checks |
| tests/faults/ | Memory faults for the netlist MBIST check |
| constraints/ | One SDC per mode, clocks and ports |
| flow/ | Flow settings and Tcl: floorplan, macros, pins, power grid, scan, clock |
| scripts/ | Own checks: floorplan, netlist MBIST, four-state reset, idle power, hold area, clock |
| signoff/ | Sign-off configuration, locked limits, open items (pending) |
| runs/ | Runs table and run records |

## Tools

The project needs OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, the
IHP SG13G2 kit (in `$PDK_ROOT`), and the sign-off command `signoff`, which
judges the design. Only its verdict SIGNOFF PASS is signed off.

## Test command

    bash .ci/run

This runs `make ci`: the model self-check, `signoff run signoff/bhd.toml --only
lock,design,bench,mutants,coverage`, the flow through global and detailed
placement with its own checks (unconstrained endpoints, unmatched constraints,
illegal macros, unconnected supplies), `signoff run --early` on the placed
database and the floorplan check. The bench, mutants and coverage run beside
the flow.

`make signoff` rebuilds the block from a clean checkout: synthesis, floorplan,
scan, placement, clock tree, routing, the ECO stage on the routed database
(`make eco`), fill, GDS, then the whole sign-off run and the project's own
checks on the final netlist (scan chains, scan shift, netlist MBIST, four-state
reset, idle power, hold-buffer area, clock report).

Other targets: `make bench`, `make coverage`, `make synth`, `make place`,
`make bist-netlist`, `make reset-x`, `make idle-power`, `make hold-area`,
`make clock-report`.

## Open items

The rows of signoff/pending list every known miss with its figure. In short:
hold after extraction misses by up to 0.219 ns (mostly into the metric banks'
data inputs), the core_clk tree spreads about 1.1 ns and breaks the port-skew
and clock-slew limits, a few SRAM input pins exceed their slew limit, and the
pclk and tck tree roots drive 16 loads. On the routed database the sign-off command passes placement, macros, grid,
routing, antenna, power, IR drop, structure, crossings, size, corners,
parasitics, sdc, constrained and exceptions. Gate-level simulation,
equivalence (equiv and rtl), DRC and LVS have not been run on it yet, and the
committed flow has not been rebuilt end to end since the lockup-latch
constraint was added. Coverage passes when run (make coverage) but is not yet
part of CI. The RTL is not frozen yet.
