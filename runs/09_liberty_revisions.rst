Standard-cell Liberty 0.1.3 against 0.1.4
==========================================

The block is built and signed off against the flow's platform copy of the
standard-cell Liberty, revision 0.1.3. The kit carries revision 0.1.4, and
with it the release 1.0 final database of run 13 misses setup by 0.230 ns at
the slow corner and hold by 0.012 ns at the fast corner (runs/08, Timing by
mode). This run compares the two revisions at the slow, typical and fast
corners, cell by cell, and times the same database with each of them to find
what moves the worst paths.

In short, the timing tables hardly changed. What changed is the input pin
capacitance range of nearly every cell. In 0.1.3 both ends of each
rise_capacitance_range and fall_capacitance_range equal the nominal value,
and in 0.1.4 the range opens to about 11% below and 11% above it. The timer
takes the upper end for late paths and the lower end for early ones, so every
late load grows and every early load shrinks, which moves setup and hold the
wrong way at once.

Liberty changes
---------------

scripts/liberty_compare.py read both revisions of each corner and counted
the final netlist of run 13 (33,675 standard cells of 51 types and the ten
macros). Both revisions hold the same 84 cells, with the same timing arcs
(related_pin, timing_type, timing_sense and when), the same table templates
and indices, and the same max_capacitance and max_transition on every pin.
The summary (runs/liberty/summary.txt):

.. code-block:: text

   slow_1p08V_125C: 84 -> 84 cells, added none, removed none, 80 changed
     tables changed 400, arcs added or removed 0
     netlist-weighted mean change: delay -0.00%, transition -0.00%, internal power +0.01%
     netlist-weighted capacitance range: lower end -10.60%, upper end +10.44%
     instances of cells with a changed table 4514, with a changed range 32333 of 33675
   fast_1p32V_m40C: 84 -> 84 cells, added none, removed none, 80 changed
     netlist-weighted capacitance range: lower end -11.41%, upper end +12.63%

The changed tables belong to seven cell types that the block uses (4,478
instances), and at the slow corner to sg13g2_sdfrbpq_2 as well, in the last
digit of four power entries. No entry of a cell_rise or cell_fall table of
any cell moves by more than 0.27%, and no transition entry by more than
0.68%. The largest constraint change is 3 ps, on the hold and removal arcs of
sg13g2_dfrbpq_1. Single entries of the internal power tables move by up to
29% (sg13g2_a21oi_1, B1 to Y), but the mean of every table of the cells in
the netlist stays within 1%, except one sg13g2_dfrbpq_1 table at the typical
corner (4.2%). The xor, xnor, inverter, buffer and sg13g2_sdfrbpq_1 tables
are unchanged at every corner.

The rest of the difference does not time. cell_footprint takes lowercase
names (48 cells), 150 sequential and three-state arcs gain sdf_edges,
sdf_cond writes && for &, and the clear, preset, enable and next_state
functions are rewritten with the same meaning (checked over every input).
Leakage values move by at most 0.02%. The nominal capacitance of a pin moves
by at most 0.06% on the cells in the netlist (by up to 5.7% on the
sg13g2_sdfrbp cells, which it does not use).

The capacitance range is the change that matters. All 412 ranges of 0.1.3
have equal ends at every corner, and 394 of them open up in 0.1.4. At the
slow corner the lower end falls by 10.4% and the upper end rises by 12.1% on
average. The timer reads them as each pin's capacitance from low to high
(runs/liberty/pin_ranges.txt, report_lib_cell in fF), here at 0.1.3 and at
0.1.4:

.. code-block:: text

   Cell sg13g2_xor2_1
    A input 5.22-5.41
    B input 4.75-4.93

   Cell sg13g2_xor2_1
    A input 4.56-6.48
    B input 4.20-5.57

The table gives the cells that the block uses most, the cells whose tables
changed, and the clock cells. Range figures are the mean change of the lower
and upper ends over a cell's input pins. The delay and slew column gives the
largest change of any cell_rise or cell_fall entry and of any
rise_transition or fall_transition entry at the slow corner, and its last
row the netlist-weighted mean (``runs/liberty/cells_*.txt`` for every cell).

==================== ========= ======== ============== ========== ========== ==========
Cell                 Instances Tables   Largest delay, Lower end, Upper end, Upper end,
                               changed  slew (%)       slow (%)   slow (%)   fast (%)
==================== ========= ======== ============== ========== ========== ==========
sg13g2_nand2_1       4,292     0 of 12  0              -11.5      +10.6      +15.3
sg13g2_sdfrbpq_1     3,443     0 of 69  0              -8.3       +7.3       +8.9
sg13g2_inv_1         3,021     0 of 6   0              -11.5      +11.1      +17.3
sg13g2_xnor2_1       2,863     0 of 36  0              -12.5      +16.6      +15.0
sg13g2_buf_1         2,676     0 of 6   0              -8.4       +6.9       +8.6
sg13g2_o21ai_1       2,626     24 of 24 0.08, 0.31     -12.6      +10.3      +12.1
sg13g2_xor2_1        2,480     0 of 36  0              -12.4      +16.5      +14.5
sg13g2_nor2_1        1,945     0 of 12  0              -12.6      +10.6      +13.7
sg13g2_a21oi_1       1,339     36 of 36 0.17, 0.39     -11.5      +11.1      +13.2
sg13g2_buf_8         1,115     0 of 6   0              -6.8       +6.2       +8.0
sg13g2_dlygate4sd3_1 679       0 of 6   0              -3.9       +4.0       +6.4
sg13g2_buf_4         389       0 of 6   0              -6.0       +5.8       +8.4
sg13g2_a22oi_1       296       60 of 60 0.22, 0.49     -10.9      +9.9       +11.6
sg13g2_nand4_1       159       24 of 24 0.15, 0.32     -10.2      +9.5       +14.6
sg13g2_dllrq_1       143       0 of 46  0              -6.0       +17.5      +18.1
sg13g2_a21oi_2       31        36 of 36 0.23, 0.38     -12.6      +11.9      +14.3
sg13g2_dfrbpq_1      25        42 of 51 0.08, 0.68     -4.5       +13.5      +14.6
sg13g2_slgcp_1       13        0 of 24  0              -7.5       +16.9      +16.4
sg13g2_nor4_2        2         24 of 24 0.12, 0.43     -12.1      +11.1      +15.0
All 33,675 cells                        0.00 (mean)    -10.6      +10.4      +12.6
==================== ========= ======== ============== ========== ========== ==========

The tie cells (1,342 instances) have no input pin. The other 30 cell types in
the netlist change only in their ranges.

Setup at the slow corner
------------------------

In func mode at the slow corner the worst endpoint is the same at both
revisions, and so is its path, from line_q[21] of the front end through 21
gates into the magnitude stage of the FHT. The end of the path at 0.1.3 and at
0.1.4:

.. code-block:: text

                     2.820    2.820   clock network delay (propagated)
                             10.530   data arrival time
                     2.588   11.288   clock network delay (propagated)
                     0.036   11.064   clock reconvergence pessimism
                    -0.370   10.694   library setup time
                              0.164   slack (MET)

                     2.845    2.845   clock network delay (propagated)
                             10.903   data arrival time
                     2.564   11.264   clock network delay (propagated)
                     0.042   11.045   clock reconvergence pessimism
                    -0.372   10.673   library setup time
                             -0.230   slack (VIOLATED)

The same twelve endpoints fail at 0.1.4, and each loses 0.37 to 0.44 ns
(``runs/liberty/setup_slow_*.txt``):

==================================================== ======== ========
Endpoint (gen_engine[0].u_engine.u_fht., pin D)      0.1.3    0.1.4
==================================================== ======== ========
g_magnitude[24].sign_q$_DFF_PN0_                     +0.164   -0.230
g_magnitude[8].sign_q$_DFF_PN0_                      +0.191   -0.214
transform_q[70]$_DFF_PN0_                            +0.184   -0.208
g_level[0].g_node[5].right_transform[7]$_DFF_PN0_    +0.241   -0.153
transform_q[196]$_DFF_PN0_                           +0.255   -0.146
transform_q[214]$_DFF_PN0_                           +0.255   -0.143
g_level[0].g_node[5].right_transform[8]$_DFF_PN0_    +0.267   -0.128
g_magnitude[10].sign_q$_DFF_PN0_                     +0.292   -0.111
g_level[0].g_node[4].right_transform[7]$_DFF_PN0_    +0.361   -0.045
transform_q[52]$_DFF_PN0_                            +0.406   -0.032
g_level[0].g_node[13].right_transform[7]$_DFF_PN0_   +0.394   -0.018
g_magnitude[0].sign_q$_DFF_PN0_                      +0.361   -0.011
==================================================== ======== ========

The worst path, stage by stage with its clock paths
(runs/liberty/stages_setup.txt):

============================= ======== ======== ========
Part (ns)                     0.1.3    0.1.4    Change
============================= ======== ======== ========
Launch clock (late)           2.820    2.845    +0.025
Data path (late)              7.710    8.058    +0.348
Capture clock (early)         2.588    2.564    -0.024
Clock reconvergence pessimism 0.036    0.042    +0.006
Library setup time            -0.370   -0.372   -0.002
Slack                         +0.164   -0.230   -0.394
============================= ======== ======== ========

Of the 0.348 ns on the data path, the five sg13g2_xor2_1 stages give 0.118
ns, the four sg13g2_xnor2_1 stages 0.102 ns and the six sg13g2_o21ai_1 stages
0.070 ns. Every stage is 2 to 8% slower. The wires are unchanged, and the
load that each stage sees is the extracted wire plus the upper end of its
fanout's pin ranges. Two stages at 0.1.3 and at 0.1.4:

.. code-block:: text

        Cap     Slew    Delay     Time   Description
      0.021    0.316    0.416    3.739 ^ _35904_/X (sg13g2_xor2_1)
      0.030    0.441    0.467    5.431 ^ _41230_/Y (sg13g2_xnor2_1)

      0.024    0.342    0.443    3.799 ^ _35904_/X (sg13g2_xor2_1)
      0.033    0.470    0.497    5.592 ^ _41230_/Y (sg13g2_xnor2_1)

Neither cell has a changed table, so the whole move comes from the larger
load and the slower slew that it passes on to the next stage. The launch
clock through 15 sg13g2_buf_8 stages and the front-end clock gate is 25 ps
later for the same reason, and the capture clock, timed early on the lower
ends, is 24 ps earlier. The wider spread between late and early on the
shared part of the two clock paths gives 6 ps back as reconvergence
pessimism.

Hold at the fast corner
-----------------------

In shift mode and in func mode the worst hold path is the same, from
scan_in[6] through its port buffer into the SCD pin of the first flip-flop of
chain 6, and the two modes give the same figures to the picosecond
(``runs/liberty/hold_fast_*.txt``). At 0.1.3 and at 0.1.4:

.. code-block:: text

                     1.041    1.041   clock network delay (propagated)
   0.089    0.058    0.064    1.110 v port_buffer_3416612059/X (sg13g2_buf_4)
                     1.177    1.177   clock network delay (propagated)
                    -0.104    1.123   library hold time
                              0.014   slack (MET)

                     1.030    1.030   clock network delay (propagated)
   0.088    0.058    0.064    1.098 v port_buffer_3416612059/X (sg13g2_buf_4)
                     1.190    1.190   clock network delay (propagated)
                    -0.104    1.136   library hold time
                             -0.012   slack (VIOLATED)

============================================ ======== ======== ========
Part (ns)                                    0.1.3    0.1.4    Change
============================================ ======== ======== ========
Reference register clock (early)             1.041    1.030    -0.011
Port to SCD (early)                          0.096    0.094    -0.002
Capture clock (late)                         1.177    1.190    +0.013
Library hold time                            -0.104   -0.104   0.000
Slack                                        +0.014   -0.012   -0.026
============================================ ======== ======== ========

The input delay of scan_in[6] counts from the clock pin of the register
nearest the mean core_clk latency, which the constraints choose in each
session. The mean is 1.096 ns at 0.1.3 and 1.095 ns at 0.1.4, but the
nearest register changes from u_search.read_word[9]$_DFFE_PN0P_ to the
lockup latch scan_lockup_0_278. The old reference register's own early
clock arrival falls from 1.041 to 1.028 ns at 0.1.4
(runs/liberty/stages_hold_reference.txt). The lower early loads along that
clock path (12 sg13g2_buf_8, two sg13g2_buf_4, the search clock gate and
their wires) so take 13 ps off the launch, and the change of reference gives
2 ps back. The capture clock path to the FHT flip-flop (16 sg13g2_buf_8, two
sg13g2_buf_4 and the FHT clock gate) is timed late on the upper ends and
arrives 13 ps later. The port buffer and the SCD hold time are unchanged, because
sg13g2_buf_4 and sg13g2_sdfrbpq_1 have no changed table.

The SRAM data and address pins next in the list lose 21 to 26 ps each. The
worst of them, A_DIN[19] of plan macro 0, falls from +0.032 to +0.006 ns in
func mode (+0.007 ns in shift mode).

Cause and fix
-------------

Both moves have one cause. Revision 0.1.4 gives nearly every input pin a
capacitance range about 22% wide where 0.1.3 gave a single value, and the
timer loads a late path with the upper end and an early path with the lower
end. At setup the data path and the launch clock see larger loads and the
capture clock smaller ones. At hold the port path and the launch reference
see smaller loads and the capture clock larger ones. The table changes of
0.1.4 are too small to show in either path.

No fix was made in this run. The block stays signed off against 0.1.3, which
flow and sign-off both read. Closing it against 0.1.4 needs 0.230 ns on the
twelve FHT endpoints and 12 ps at the SCD pin behind scan_in[6], while the
SRAM input paths, down to +0.006 ns, must stay met.

How it was run
--------------

The comparison runs in a few seconds, and each timing session took 70 to
85 s on two threads, two sessions at a time. The inputs are the release 1.0
final database of run 13 (netlist, database and the sign-off SPEF of each
corner), with BUILD standing for its build folder:

.. code-block:: text

   python3 scripts/liberty_compare.py tables --labels 0.1.3 0.1.4 --out runs/liberty \
     --netlist $BUILD/flow/orfs/results/ihp-sg13g2/bhd/eco/6_final.v \
     --corner slow_1p08V_125C $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
     --corner typ_1p20V_25C ... --corner fast_1p32V_m40C ...

   PATHS_DB=$BUILD/flow/orfs/results/ihp-sg13g2/bhd/eco/6_final.odb \
   PATHS_SPEF=$BUILD/signoff/bhd/parasitics/slow_1p08V_125C.spef \
   PATHS_LIBERTY="<stdcell Liberty of the revision> <the three SRAM Liberty files at slow_1p08V_125C>" \
   PATHS_SDC=constraints/bhd_func.sdc PATHS_MODE=func PATHS_CORNER=slow PATHS_REVISION=0.1.4 \
   PATHS_DELAY=max PATHS_GROUP=core_clk PATHS_COUNT=20 PATHS_OUT=<report> \
   PATHS_ENDPOINTS="<the twelve endpoints>" PATHS_NAMED="<from> <to> ..." \
     openroad -no_init -no_splash -threads 2 -exit scripts/liberty_paths.tcl

   python3 scripts/liberty_compare.py paths --labels 0.1.3 0.1.4 --section "== path " \
     --old <report at 0.1.3> --new <report at 0.1.4> --out runs/liberty/stages_setup.txt

scripts/liberty_paths.tcl reads the SPEF before and again after the SDC,
with ::clock_tree_built set, and sets the 5% derates after the SDC, as
scripts/timing_modes.tcl does. Six sessions ran: func at the slow corner and
shift and func at the fast corner, each at both revisions, with the SRAM
Liberty at slow_1p08V_125C and fast_1p32V_m55C. The pin ranges come from sta
(report_lib_cell with set_cmd_units -capacitance fF). The
``runs/liberty/*.txt`` files hold the script's tables and the tool's lines,
trimmed to the core_clk group.

The comparison fails when an input is missing, broken or holds a group that
it cannot classify. It was run once on each kind of bad input:

.. code-block:: text

   ERROR: .../truncated_lines_slow_1p08V_125C.lib: unexpected end of file
   ERROR: .../truncated_slow_1p08V_125C.lib: line 15545: cannot read '"0.0186, 0.0966, 0.1'
   ERROR: .../unknown_group_slow_1p08V_125C.lib: line 985: group dynamic_current () inside cell cannot be classified
   ERROR: .../missing.lib does not exist
   liberty-compare: FAIL

Each ended with status 1. A timing session given an endpoint that does not
exist stopped with STA-0511 and status 1.

What was not checked
--------------------

- Only func at the slow corner for setup, and shift and func at the fast
  corner for hold, were timed at 0.1.4 here. Capture, mbist and tap, hold at
  the slow corner and setup at the fast corner were not compared stage by
  stage, and the typical corner was compared as Liberty only.
- Slew, capacitance and fanout, power and IR drop were not rerun with 0.1.4.
  The internal power changes are weighed above by table, not in a power run.
- The SPEF and the SRAM Liberty are the same at both revisions. The layout
  was not repaired or rebuilt against 0.1.4, and the sign-off command was not
  run with it.
- That the timer takes the upper end of a range for late paths and the lower
  end for early ones rests on its report_lib_cell ranges and on the cap column
  of the two path reports, not on its source.
