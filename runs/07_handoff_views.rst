Hand-off views
==============

``make handoff`` writes the views that chip integration needs into
build/handoff, all from the final database, and then reads each one back with
the tool that would use it. This run used the ECO database of the current build
folder (build/flow/orfs/results/ihp-sg13g2/bhd/eco/6_final.odb), which is the
signed-off database of row 09 of the run table, made with the flow of commit
f338c15 and recorded under "Clock tree, hold and the routed ECO". The scripts
are those committed with this record.

You run it from the project root. The database and netlist come from the
Makefile's FINAL_RESULTS, FINAL_DB and FINAL_NETLIST, so a clean rebuild into
another folder only needs those on the command line::

   make handoff
   make handoff FINAL_RESULTS=other/results/ihp-sg13g2/bhd/eco
   make handoff-readback HANDOFF_DIR=some/copy     # read back only, no rebuild

From an empty build/handoff the whole target took 5 min 32 s, one session at a
time with 4 threads each, of which the readback took 47 s.

========================================= ============ =================================================
View                                      Size (bytes) Made by
========================================= ============ =================================================
bhd.gds                                   56,761,690   copy of 6_final.gds
bhd.def                                   56,876,441   write_def on the database
bhd.v                                     4,294,558    copy of 6_final.v, the scan-stitched netlist
bhd.lef                                   32,689       write_abstract_lef, obstructions redrawn
bhd_slow_1p08V_125C.spef                  32,298,641   extract_parasitics, capacitance x 1.12
bhd_fast_1p32V_m40C.spef                  32,317,147   extract_parasitics, capacitance x 0.88
bhd_{func,shift,capture,mbist,tap}.sdc    104 to 117 k write_sdc after the mode's constraints
bhd_{func,shift}_{slow,fast}\*.lib        152 k each   write_timing_model, one session each
========================================= ============ =================================================

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` already gives VDD and VSS as
supply pins (USE POWER and USE GROUND, five 5 by 20 um shapes each on
TopMetal1 at the taps) and obstructions on Metal1 to TopMetal1 only. Each
obstruction, however, covers its whole layer, the block's own pins included,
and stops at the top of the north taps (1523.98 um) instead of the outline
(1527.12 um). Read back as written, that abstract fails on every pin::

   ERROR: lef: an obstruction covers pin apb_paddr[0] on Metal2
   ...
   handoff-readback: FAIL (203 problem(s) ...)

The obstructions are therefore drawn again over the whole outline with each
pin cut out, one routing pitch of the kit's technology LEF around it (3.28 um
on TopMetal1, where the flow's copy of that LEF says 2.28). The south pins lie
close enough together that Metal2 gets one cut-out for the whole window. The
readback against the kit's technology and cell LEFs gives::

   lef: signal pins 66 east on Metal3, 107 south on Metal2, 20 west on Metal3; VDD and VSS 5 and 5 shapes on TopMetal1
   lef: obstructions cover Metal1 100.000%, Metal2 99.996%, Metal3 99.998%, Metal4 100.000%, Metal5 100.000%, TopMetal1 99.912% of the outline

Every one of the 193 signal pins matches the DEF's pin on layer and
rectangle, and reaches the outline. The GDS has nothing on TopVia2 or
TopMetal2 (GDS layers 133 and 134).

Parasitics
----------

The platform has one OpenRCX deck (rcx_patterns.rules, the same as the kit's
IHP_rcx_patterns.rules), at nominal, and it is the deck that the flow's final
report and the ECO use. The kit also ships maximum, nominal and minimum decks
derived for Magic. A trial extraction of this database with those gave 937,
841 and 741 pF of total net capacitance against 324 pF with the platform's
deck, so they describe the wires quite differently from what the block was
closed with, and they are not used. Their spread is used instead: maximum lies
11.4% above nominal and minimum 11.9% below (resistance 3% either way). Each
corner is therefore extracted with the platform's deck and its capacitance
scaled with ``adjust_rc`` by 1.12 for slow and 0.88 for fast, with resistance
left nominal. The totals are 362.9 pF at slow and 285.2 pF at fast.

The final netlist has none of the 175 antenna diodes (sg13g2_antennanp) of the
database, and some routes pass through a diode pin. Read against the netlist,
the extracted SPEF gave 967 warnings (``net ANTENNA_96 not found`` and the
like) and 18 drivers whose loads were cut off from the rest of their net. Each
diode pin is now written as an internal node of its net that carries the
diode's input capacitance from the corner's Liberty (1.12 fF slow, 1.05 fF
fast). The readback then reads both files with no warning::

   spef slow_1p08V_125C: 131 drivers without parasitics, each with no load; 0 partly annotated
   spef fast_1p32V_m40C: 131 drivers without parasitics, each with no load; 0 partly annotated

The 131 are the B_DOUT pins of the four two-port macros (128), whose port B
only writes, and the unread inputs apb_paddr[1:0] and apb_penable. None of
them has a wire.

Constraints
-----------

Each mode's constraints are read as the project reads them, with
``::clock_tree_built`` set, on the database with both corners and both SPEFs
loaded, and written with ``write_sdc``. The port budgets then stand as plain
``set_input_delay`` and ``set_output_delay`` against a register clock pin that
suits both corners (for core_clk
``gen_engine[0].u_engine.u_fht.g_level[0].g_node[0].right_transform[4]$_DFF_PN0_/CLK``),
and no file sources another. Each file, read alone by sta on the netlist and
written again, comes out the same, command for command. check_setup on the
read-back files reports what the project's constraints leave open on purpose,
the reset ports that are bounded by set_max_delay rather than given an input
delay::

   sdc func: ... check_setup: Warning: There are 2 input ports missing set_input_delay.
   sdc shift: ... check_setup: clean
   sdc capture: ... check_setup: clean
   sdc mbist: ... check_setup: Warning: There are 3 input ports missing set_input_delay.
   sdc tap: ... check_setup: Warning: There are 3 input ports missing set_input_delay.

Timing models
-------------

The four models come from four OpenROAD sessions, each with one corner's
Liberty and SPEF. They read the mode's stand-alone SDC with every
set_driving_cell line removed, not only those of the clock ports, because the
model's arcs start at the block's pins and a top counts its own drivers. Cell
timing is the platform's Liberty (revision 0.1.3), which the flow and
sign-off use. ``write_timing_model`` writes VDD and VSS as signal inputs,
which a top netlist leaves unconnected, so they are rewritten as pg_pin
groups with a voltage_map. Each session's own slack, before the model is
written:

============================ ============== ==============
Session                      Setup (ns)     Hold (ns)
============================ ============== ==============
func, slow_1p08V_125C        +0.310         +0.112
func, fast_1p32V_m40C        +1.737         +0.030
shift, slow_1p08V_125C       +0.162         +0.113
shift, fast_1p32V_m40C       +0.537         +0.030
============================ ============== ==============

Each model links as cell bhd of a one-instance top in sta, with 193 pins and
101 clock-to-output, 74 hold and 78 setup arcs in func (74 setup in shift).
The clock-to-output of rpt_valid is 3.94 ns at slow and 1.60 ns at fast, so
the fast model carries its own corner. The arcs count from the block's clock
pins, so they include the block's insertion delay, which the models give as
core_clk min and max clock tree paths of 2.39 to 3.18 ns at slow and 0.98 to
1.37 ns at fast. An input's hold time is large for the same reason
(s_axis_tvalid 1.59 ns at slow), and you must balance the chip's tree against
those figures.

With the kit's own Liberty (libs.ref, revision 0.1.4) in place of the
platform's, the same func sessions read -0.095 ns of setup at slow
(gen_engine[0].u_engine.u_fht.transform_q[187]) and -0.002 ns of hold at
fast. The views, like the sign-off, rest on revision 0.1.3.

Bad inputs
----------

The readback fails the target on a missing, empty or unreadable view. It was
run with ``make handoff-readback HANDOFF_DIR=build/handoff_work/bad`` on a copy
of the views:

- With bhd.lef cut at 20,000 bytes, it stopped at
  ``[ERROR ODB-0292] LEF data from build/handoff_work/bad/bhd.lef is discarded due to errors``
  and make ended with status 2.
- With the abstract as write_abstract_lef wrote it, the extracted SPEF before
  its diode pins were rewritten, an empty bhd_tap.sdc and no
  bhd_shift_fast_1p32V_m40C.lib, it failed with 207 problems. Among them were
  ``spef_slow_1p08V_125C: 18 drivers partly annotated``,
  ``bhd_tap.sdc is empty`` and ``bhd_shift_fast_1p32V_m40C.lib is missing``.

What was not checked
--------------------

- No chip-level placement or routing has used the abstract, so pin access
  through the cut-outs is not proven by a router.
- The DEF names the via rules of the flow's technology LEF (viagen56 and
  others), so it is read back with that LEF. With the kit's, it stops at
  ODB-0421.
- ``report_lib_cell`` stops with a segmentation fault at a model's clock tree
  path arcs, which have no related pin. The readback counts the arcs on an
  instance of the cell instead.
- The models carry only the late clock-to-output, as OpenSTA writes them, and
  their input slews are ideal. No flat timing of a top was compared with
  them.
- The GDS is the flow's own and was only opened here, not checked for DRC or
  LVS. There are no views at the typical corner.

On the run 11 database
----------------------

``make handoff`` ran again on the ECO database of run 11 (the clean rebuild
of commit 38b3680), in that run's build folder, and passed. The readback
there gave::

   netlist: bhd linked, 33680 instances, 193 ports, 34202 nets
   spef fast_1p32V_m40C: 131 drivers without parasitics, each with no load; 0 partly annotated
   liberty bhd_func_slow_1p08V_125C: cell bhd linked, 193 pins, arcs Reg Clk to Q 101, hold 74, setup 78; core_clk to rpt_valid rising 3.75 ns
   liberty bhd_func_fast_1p32V_m40C: cell bhd linked, 193 pins, arcs Reg Clk to Q 101, hold 74, setup 78; core_clk to rpt_valid rising 1.53 ns
   lef: signal pins 66 east on Metal3, 107 south on Metal2, 20 west on Metal3; VDD and VSS 5 and 5 shapes on TopMetal1
   gds: top cell bhd, 413 cells, bounding box 0 0 2291.04 1527.12 um, 35 layers
   handoff-readback: PASS

That database did not pass sign-off (one SRAM address pin's slew and one
hold path at the fast corner, record Clean rebuild and review findings), so
these views are not for release.

Release views
-------------

The views of release 1.0 come from the ECO database of run 13, the one
``make signoff`` of commit 57bfed5 (record Release 1.0). ``make handoff``
ran in that build folder after sign-off, from an empty build/handoff, and
took 6 min 2 s with 4 threads a session (11:27:42 to 11:33:34, readback
43 s). Its readback gave::

   netlist: bhd linked, 33685 instances, 193 ports, 34207 nets
   spef slow_1p08V_125C: 131 drivers without parasitics, each with no load; 0 partly annotated
   spef fast_1p32V_m40C: 131 drivers without parasitics, each with no load; 0 partly annotated
   sdc shift: stands alone, 831 commands, 3 clocks, the same when written again; check_setup: clean
   sdc capture: stands alone, 1125 commands, 3 clocks, the same when written again; check_setup: clean
   liberty bhd_func_slow_1p08V_125C: cell bhd linked, 193 pins, arcs Reg Clk to Q 101, hold 74, setup 78; core_clk to rpt_valid rising 3.71 ns
   liberty bhd_func_fast_1p32V_m40C: cell bhd linked, 193 pins, arcs Reg Clk to Q 101, hold 74, setup 78; core_clk to rpt_valid rising 1.52 ns
   def: die 2291.04 x 1527.12 um, 136409 instances, 34209 nets, 195 pins
   lef: signal pins 66 east on Metal3, 107 south on Metal2, 20 west on Metal3; VDD and VSS 5 and 5 shapes on TopMetal1
   gds: top cell bhd, 413 cells, bounding box 0 0 2291.04 1527.12 um, 35 layers
   handoff-readback: PASS

The func, mbist and tap constraints leave the two or three reset ports
without an input delay, as on the earlier databases. Each model session's own
slack, with the handoff's extraction (capacitance scaled by 1.12 and 0.88)
rather than sign-off's:

============================ ============== ==============
Session                      Setup (ns)     Hold (ns)
============================ ============== ==============
func, slow_1p08V_125C        +0.164         +0.132
func, fast_1p32V_m40C        +1.714         +0.019
shift, slow_1p08V_125C       +0.094         +0.132
shift, fast_1p32V_m40C       +0.514         +0.019
============================ ============== ==============

Sign-off gave +0.115 ns of setup in shift and +0.014 ns of hold at the fast
corner on the same database, with its own extraction. The models carry the
handoff's extraction, so their figures can differ from sign-off's by about
that much (21 ps of setup in shift, 5 ps of hold at the fast corner).

Release 1.1 views
-----------------

The views of release 1.1 come from the Liberty ECO database of run 15, which
run 16 rebuilt (record Release 1.1: the Liberty ECO). ``make handoff`` with
the defaults of commit 75849c4 (variant r11, models from the kit's
standard-cell Liberty 0.1.4) ran from an empty build/handoff and took 7 min
36 s with 4 threads a session. The read-back now also names the Liberty
revision of each model and fails on a model made with another one::

   netlist: bhd linked, 33724 instances, 193 ports, 34246 nets
   spef slow_1p08V_125C: 131 drivers without parasitics, each with no load; 0 partly annotated
   spef fast_1p32V_m40C: 131 drivers without parasitics, each with no load; 0 partly annotated
   sdc shift: stands alone, 831 commands, 3 clocks, the same when written again; check_setup: clean
   sdc capture: stands alone, 1125 commands, 3 clocks, the same when written again; check_setup: clean
   liberty bhd_func_slow_1p08V_125C: ... core_clk to rpt_valid rising 3.73 ns; standard cells revision 0.1.4
   liberty bhd_func_fast_1p32V_m40C: ... core_clk to rpt_valid rising 1.53 ns; standard cells revision 0.1.4
   def: die 2291.04 x 1527.12 um, 136423 instances, 34248 nets, 195 pins
   lef: signal pins 66 east on Metal3, 107 south on Metal2, 20 west on Metal3; VDD and VSS 5 and 5 shapes on TopMetal1
   gds: top cell bhd, 413 cells, bounding box 0 0 2291.04 1527.12 um, 35 layers
   handoff-readback: PASS

The 39 added cells are the only change of the netlist, and the pins, the
abstract and the GDS layers are those of 1.0. Each model session's own
slack, with the handoff's extraction and the kit's 0.1.4:

============================ ============== ==============
Session                      Setup (ns)     Hold (ns)
============================ ============== ==============
func, slow_1p08V_125C        +0.062         +0.194
func, fast_1p32V_m40C        +1.725         +0.027
shift, slow_1p08V_125C       +0.136         +0.194
shift, fast_1p32V_m40C       +0.525         +0.027
============================ ============== ==============

Sign-off with 0.1.4 gave +0.061 ns of setup and +0.026 ns of hold on the
same database. ``make handoff HANDOFF_LIB_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib``
writes models of revision 0.1.3 instead, and was not run on 1.1.
