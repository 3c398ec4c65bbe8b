Clock tree, hold and the routed ECO
===================================

This run rebuilt the block from a clean build folder with the flow of commit
7de3e8e, then ran the ECO stage of flow/eco.tcl on the routed database and
the whole sign-off on its result. It answers the misses of runs/04: hold
into the SRAM inputs, the core_clk arrival spread and port skew, clock-pin
slew, fanout at small tree roots, and SRAM pin slew and capacitance.

Clock tree
----------

Three changes went into the tree step. Repeaters come every 150 um instead of
300 um and leaf clusters stay within 50 um instead of 60 um, for clock-pin
slew. Every clock net that drives more than eight loads is split into groups
of eight behind sg13g2_buf_8 cells (flow/clock_nets.tcl), which on this tree
were the roots of the tck, pclk and report trees. Each gated core_clk branch
is then brought within 0.1 ns of the latest one by sg13g2_buf_4 stages ahead of
its gate.

A first try used the tree builder's level balancing (-balance_levels) instead
of the alignment. It widened the spread, so it was dropped before routing:

=========================== ============ ================= =================
core_clk at the slow corner runs/04 tree -balance_levels   Aligned branches
=========================== ============ ================= =================
Clock buffers               837          935               981
Mean insertion (ns)         2.765        2.930             3.341
Arrival spread (ns)         1.099        1.481             0.717
Arrival spread, fast (ns)   0.582        0.698             0.550
=========================== ============ ================= =================

Figures are from make clock-report on each 4_1_cts.odb, with placement
parasitics. Before the alignment the branch means ran from 2.44 ns (plan) to
3.30 ns (front end). After ten rounds they lie between 3.22 and 3.36 ns, and
what is left is the spread inside each branch, about 0.5 ns in the largest.

Routing and sign-off on the routed block
----------------------------------------

Global routing used 16.95% of the resources with no overflow and repaired 3
antenna violations. Detailed routing ended with no violation, and
check_antennas found none. Hold
was repaired with 0.15 ns of margin after the tree (701 buffers) and at
global route. Sign-off timing on this database (``-D variant=base``) passes
clocks: port registers lie within 0.5 ns of the mean arrival, and clock-pin
slew stays under 150 ps at the typical corner. Setup is met in every mode.
What was left:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.2334 ns (at least 0), u_metric.write_data_q[15]$_DFF_PN0_/Q
        to u_metric.u_metric_sram_3.u_macro/B_DIN[15]; 9 of 7939 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.11456 ns (at least 0), u_metric.write_row_q[5]$_DFF_PN0_/Q
        to u_metric.u_metric_sram_2.u_macro/B_ADDR[5]; 28 of 7939 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_metric.u_metric_sram_3.u_macro/A_DOUT[31] 68.35 fF (at most 64)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

The flow saw hold at +0.125 ns at global route and at -0.267 ns after
extraction, so the estimate misses the extracted SRAM input paths by about
0.39 ns. Every miss is at a macro data, address or enable pin, whose hold time
is 0.30 ns at the fast corner and 0.72 ns at the slow one, and whose setup
slack is 4.7 to 8 ns. Setup repair had removed the input buffer of scan_in[2].

ECO stage
---------

flow/eco.tcl reads the routed database, extracts it with the flow's rules,
and repairs slew and capacitance 20% inside their limits. It splits the
clock leaves whose register or latch pins see more than 0.17 ns of slew at
the slow corner into groups of sinks within 100 um, each behind its own
sg13g2_buf_8, and puts a buffer at every switching input port that lacks one.
It then puts a sg13g2_dlygate4sd1_1 right at each endpoint whose hold slack is
under 0.08 ns, in up to four rounds. It legalizes only the new cells, routes
the block again on its global routes, and writes the database before the
extraction of its closing report.

On this block the ECO split 13 clock leaves (the worst one reached two
enable registers and two lockup latches 1.2 mm apart), buffered scan_in[2],
and added 70, 41, 10 and 2 delay cells, all at SRAM data, address and enable
pins. The flow's own extracted view went from hold -0.27 ns to +0.07 ns, with
setup unchanged at +0.19 ns.

Three other ECO forms were tried first and dropped:

- The generic hold repair (repair_timing -hold) on the runs/04 database
  took hold from -0.27 to -0.02 ns but put delay cells on input port nets
  and long SRAM data nets. Setup fell from +0.19 to -0.48 ns (s_axis_tuser[1],
  51 endpoints), and slew at sample SRAM data pins rose to 1.045 ns.
- Routing only the changed nets stopped with
  ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on nets that the ECO
  had not touched (at macro pins and east-edge pins). With every net on a
  port or macro pin routed again too, the router reported 205,107 violations
  after its first pass. The ECO therefore takes up every signal wire and
  routes the whole block again on the kept global routes (about 25 minutes on
  8 threads).
- The ECO of commit 469de91 wrote its database after the closing extraction,
  which drops the router's patch wires. Its sign-off run found
  ``rules/Min_Area/Metal2: 8524`` (and 900 on Metal3, 366 on Metal4), and
  still 20 clock pins over 150 ps at the typical corner
  (scan_lockup_2_401/GATE_N, 181.9 ps). Both were fixed in commit f338c15,
  whose database is the one signed off below.

Sign-off
--------

The ECO database was made by the commands of ``make eco`` (flow/eco.tcl on 8
threads, then the flow's fill, final report and GDS steps), run by hand into
a scratch variant while the previous sign-off run finished, and copied into
the eco variant. ``make signoff`` with the sources of commit e62eb56 (the
flow of f338c15, with the passing rows taken out of signoff/pending) then
rebuilt nothing, since every stage was up to date from the runs above, and
ran the sign-off command on the ECO database with ``--record``. Every check
passed, and the verdict was
``SIGNOFF FAIL bhd (not signed off): 29 passed; failed: record``, only
because signoff/pending still held its row for the missing runs/signoff.csv
(``fail pending/*: nothing fails under the pending row bhd:record: remove the
row``). The row was removed and the same command, ``signoff run
signoff/bhd.toml -j 8 --record``, was run again on the same database with the
sources of commit 975adec, which differs from e62eb56 in signoff/pending, the
hold-area script, runs/ and the documents:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2568 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bhd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv holds its figures, and the next recorded run is compared
with them.

============================= ================= =============== =================
Figure                        runs/04           Routed (run 07) ECO (run 09)
============================= ================= =============== =================
Setup, worst mode and corner  +0.186 ns         +0.182 ns       +0.184 ns (shift)
Setup, func, slow             +0.365 ns         -               +0.310 ns
Hold, slow                    -0.219 ns         -0.233 ns       +0.112 ns
Hold, fast                    -0.175 ns         -0.115 ns       +0.030 ns
core_clk port skew            0.619 ns          0.292 ns        0.318 ns
Clock-pin slew, typical       203.6 ps          182.1 ps        149.0 ps
SRAM pin slew and capacitance 0.723 ns, 66.1 fF 68.35 fF        no miss
Fanout at tree roots          16                no miss         no miss
Power, search window          38.37 mW          -               39.72 mW
IR drop                       0.38%             -               0.37% (3.94 mV)
Cell area                     517,124 um2       530,277 um2     532,866 um2
DRC, LVS                      not run           not run         pass, pass
============================= ================= =============== =================

The worst setup path is a shift-mode path at the slow corner (+0.184 ns), and
the worst func path +0.310 ns, from the front end's delay line into the FHT.
The worst hold path is at the fast corner (+0.030 ns), at an SRAM input that
the ECO's delay cells left just inside its margin. The clock-pin slew of
149.0 ps lies 1.0 ps inside its limit, so a later change to the tree or the
ECO must keep an eye on it. The project's own checks on the final netlist and
database:

.. code-block:: text

   scan-chains: 8 chains of 430 to 431 flip-flops, 0.23% against 1%, 143 lockup latches ... PASS
   scan-shift: FIGURE scan_shift_bits 8000, FIGURE scan_shift_chains 8 ... PASS
   bist-netlist: APB 000003ff, APB with the M2 fault 000103ff, TAP 000003ff ... PASS
   reset-x: 0 of 750 samples with an unknown control output, RTL and netlist ... PASS
   idle-power: standard-cell power idle 2.667 mW, full load 30.913 mW, ratio 8.63% against at most 15% ... PASS
   hold-area: 824 hold buffers, 13453.8 um2 of 532865.7 um2 of standard cells, 2.52% against under 8% ... PASS
   clock-report: core_clk insertion mean 3.345 ns, max 3.899 ns, spread 0.880 ns (slow, placement parasitics) ... PASS

The hold-area script counted only the flow's hold buffers (named holdN), not
the ECO's 123 delay cells (hold_eco_*). Its pattern now takes both, and on
the same database it gives 947 cells, 15,239.1 um2 and 2.86%. On its bad
input (tests/cases/hold_area_excess.def) it still fails at 11.64%.

What was not checked: the kit's density rules (``note: density was not
checked``), and glitch power (activity comes from a run without cell delays).
The rtl check rests on 20,000 random cycles for 6 of 13,230 compare points
in the FHT's square-root stages. The lockup-latch hold exception inside one
clock (constraints/bhd_ports.sdc) is reasoned in its comment and exercised by
the scan shift simulation, but has no formal proof.
