# Agate-BHD release 1.2 macro diode ECO

# The antenna rule of the kit counts, for each gate, the metal that joins it
# up to each layer, over its gate area, and a driver or diode protects it
# only from the layer that joins them. A macro input also carries the
# macro's own wire (the LEF's ANTENNAPARTIALMETALAREA: 12.4 um2 of Metal2 on
# a gate of 0.20 um2, a ratio of 62 against the limit of 200, at A_ADDR[7]
# of the 512-word single-port macro), which the flow's antenna check does
# not count. So every net that reaches a macro pin gets a diode
# (sg13g2_antennanp) beside each macro input on it and beside each
# standard-cell input on it, whatever its route is now, since any new route
# moves a margin from one net to another. The routed database of the request
# word stage gets the diodes on the nearest free sites; the nets that they
# join are routed again, and no other cell moves.

# Read both standard-cell revisions, each at the slow and the fast corner
set kit_lib $::env(BHD_KIT_LIB_DIR)
set flow_lib $::env(PLATFORM_DIR)/lib
set corner_libs [dict create \
  slow_014 [list $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$::env(ADDITIONAL_SLOW_LIBS)] \
  fast_014 [list $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}$::env(ADDITIONAL_FAST_LIBS)] \
  slow_013 [list $flow_lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$::env(ADDITIONAL_SLOW_LIBS)] \
  fast_013 [list $flow_lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}$::env(ADDITIONAL_FAST_LIBS)]]
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

read_db $::env(BHD_TAP_WORD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(BHD_FLOW_SDC)
set_propagated_clock [all_clocks]

set diode_master [$db findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "ECO diodes: no sg13g2_antennanp in the libraries"
}
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Find the macro pins and the standard-cell inputs on their nets
# Each target is an input pin and the spot where its diode should go: for a
# macro pin, just outside the macro's halo, straight out from the pin's edge;
# for a cell input, the pin itself.
proc edge_spot {inst x y} {
  set box [$inst getBBox]
  set gaps [dict create \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set out [expr {$::halo + $::row_height}]
  switch $edge {
    south { return [list $x [expr {[$box yMin] - $out}]] }
    north { return [list $x [expr {[$box yMax] + $out}]] }
    west  { return [list [expr {[$box xMin] - $out}] $y] }
    east  { return [list [expr {[$box xMax] + $out}] $y] }
  }
}

set targets {}
set macro_nets [dict create]
set macro_inputs 0
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set macro_nets [$net getName] $net
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "ECO diodes: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    lappend targets [list $iterm $net {*}[edge_spot $inst $x $y]]
    incr macro_inputs
  }
}
set cell_inputs 0
dict for {name net} $macro_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend targets [list $iterm $net $x $y]
    incr cell_inputs
  }
}
puts "ECO diodes: $macro_count macros, [dict size $macro_nets] nets, $macro_inputs macro inputs and $cell_inputs cell inputs"
if {!$macro_count || !$macro_inputs} {
  error "ECO diodes: no macro input found"
}

# Place the diodes on the nearest free sites, every other cell locked
remove_fillers
set diodes {}
set number 0
foreach target $targets {
  lassign $target iterm net x y
  set diode [odb::dbInst_create $block $diode_master "macro_diode_$number"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diodes [list $diode $iterm $net]
  incr number
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match macro_diode_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

# Join each diode to its pin's net, and report how far it sits from the pin
set report [open $::env(REPORTS_DIR)/eco_antenna_diodes.rpt w]
puts $report "diode pin net distance_um"
set far 0
set worst 0.0
foreach entry $diodes {
  lassign $entry diode iterm net
  [$diode findITerm A] connect $net
  lassign [$iterm getAvgXY] found px py
  set box [$diode getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) / double($dbu)}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py) / double($dbu)}]
  set distance [expr {$dx + $dy}]
  if {$distance > $worst} {
    set worst $distance
  }
  puts $report [format "%s %s/%s %s %.2f" [$diode getName] [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] $distance]
}
close $report
puts [format "ECO diodes: %d diodes placed, at most %.2f um (Manhattan) from their pins" [llength $diodes] $worst]

# Route the nets that the diodes joined
set dirty 0
dict for {name net} $macro_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dirty
  }
}
puts "ECO diodes: $dirty wires taken up"
global_route -congestion_iterations 100 -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_antenna_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# The flow's antenna repair runs with a ratio margin of 10% too, since the
# kit's rule, read on the GDS, counts the drawn gates and metal, and on
# release 1.0 it found a net of standard cells alone at 200.6 that the flow's
# count passed. In run 47 the margin did not reach that net, which the flow
# reads at a cumulative 199.93. The repair places its diodes itself, which
# needs the fillers out.
remove_fillers
repair_antennas -ratio_margin 10
filler_placement $::env(FILL_CELLS)
detailed_route {*}$route_args
proc route_antennas {} {
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    detailed_route {*}$::route_args
    incr rounds
  }
}
route_antennas

# Extract, scale for each corner as sign-off does, and read the result, which
# the closing stage (flow/eco_antenna_close.tcl) reads with this database
define_process_corner -ext_model_index 0 X
set spef_dir [file dirname $::env(BHD_ECO_DB)]
proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal [file join $::spef_dir eco_diodes.spef]
  write_spef $nominal
  set text [read [set channel [open $nominal]]]
  close $channel
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set channel [open [file join $::spef_dir eco_diodes_$corner.spef] w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
    close $channel
  }
  foreach corner {slow_014 slow_013 fast_014 fast_013} {
    read_spef -corner $corner [file join $::spef_dir eco_diodes_[string range $corner 0 3].spef]
  }
}

# The database is written before the extraction: a route after an extraction
# in the same session stopped on DRT-1010 in a trial of run 47
check_placement -verbose
write_db $::env(BHD_ECO_DB)
read_extraction

# Report what the closing stage has to mend
foreach corner {slow_014 fast_014 slow_013 fast_013} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set path [lindex $paths 0]
    puts [format "ECO diodes end %s %s %.3f %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
puts [format "ECO diodes end: %d slew and %d capacitance misses, setup %.3f ns, hold %.3f ns" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
