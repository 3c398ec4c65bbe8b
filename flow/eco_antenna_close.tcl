# Agate-BHD release 1.2 macro diode ECO, closing stage

# The diodes of flow/eco_antenna.tcl and the new routes of their nets add
# load. The sample macros' BIST data pins share buffers, seven macro pins and
# a cell to a net, each now with a diode: in the first route of run 47, 28 of
# them, and one metric bank data pin behind a hold delay cell, rose to 0.60 to
# 0.67 ns against the macros' slew limit of 0.60 ns. This stage reads that
# database with its extraction, gives each driver of a slew or capacitance
# miss the next larger size of its cell, or a buffer at its output where its
# cell has no larger size (the delay cells), and routes the nets of those
# cells again. It runs in a session of its own, because a route after an
# extraction in the same session stopped on DRT-1010.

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

read_db $::env(BHD_DIODES_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(BHD_FLOW_SDC)
set_propagated_clock [all_clocks]

# The diode stage's extraction, scaled per corner
set diodes_dir [file dirname $::env(BHD_DIODES_DB)]
foreach corner {slow_014 slow_013 fast_014 fast_013} {
  read_spef -corner $corner [file join $diodes_dir eco_diodes_[string range $corner 0 3].spef]
}

# Drivers of pins over their slew or capacitance limit
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set drivers [dict create]
set misses 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  incr misses
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "ECO close: no pin $name"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "ECO close: $name misses its limit and its net has no cell driver"
  }
  dict set drivers [[$driver getInst] getName] $driver
}
puts "ECO close: $misses pins over a slew or capacitance limit, [dict size $drivers] drivers"

# Upsize each driver, or buffer its output where its cell has no larger size
set sizes [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_.*_)([0-9]+)$} [$master getName] -> family size]} {
      dict lappend sizes $family $size
    }
  }
}
set changed {}
set buffered 0
dict for {name iterm} $drivers {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set larger {}
  if {[regexp {^(sg13g2_.*_)([0-9]+)$} $master -> family size]} {
    set larger [lsort -integer [lmap other [dict get $sizes $family] {
      if {$other <= $size} continue
      set other
    }]]
  }
  if {[llength $larger]} {
    $inst swapMaster [$db findMaster $family[lindex $larger 0]]
    puts "ECO close: $name $master to $family[lindex $larger 0]"
    lappend changed $inst
    continue
  }
  # The buffer takes every load of the driver, and sits at the driver
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "eco12_diode_buffer_$buffered"]
  set inner [odb::dbNet_create $block "eco12_diode_buffer_${buffered}_in"]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  puts "ECO close: $name ($master) buffered by [$buffer getName]"
  lappend changed $inst $buffer
  incr buffered
}

# Legalize the changed cells with every other cell locked, and route their nets again
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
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
set dirty 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dirty
    }
  }
}
puts "ECO close: [llength $changed] cells changed, $dirty wires taken up"
global_route -congestion_iterations 100 -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_antenna_close_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 5} {
  remove_fillers
  repair_antennas
  filler_placement $::env(FILL_CELLS)
  detailed_route {*}$route_args
  incr rounds
}
check_placement -verbose
write_db $::env(BHD_ECO_DB)

# Extract, scale for each corner as sign-off does, and stop on what sign-off
# would fail. The extraction replaces the request word stage's (eco_out),
# which the timing of make eco-function reads with the final database.
define_process_corner -ext_model_index 0 X
set spef_dir [file dirname $::env(BHD_ECO_DB)]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal [file join $spef_dir eco_out.spef]
write_spef $nominal
set text [read [set channel [open $nominal]]]
close $channel
foreach {corner factor} {slow 1.12 fast 0.88} {
  set channel [open [file join $spef_dir eco_out_$corner.spef] w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
  close $channel
}
foreach corner {slow_014 slow_013 fast_014 fast_013} {
  read_spef -corner $corner [file join $spef_dir eco_out_[string range $corner 0 3].spef]
}
foreach corner {slow_014 fast_014 slow_013 fast_013} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set path [lindex $paths 0]
    puts [format "ECO close end %s %s %.3f %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_check_types -max_slew -max_capacitance -violators
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "ECO close end: %d slew and %d capacitance misses, setup %.3f ns, hold %.3f ns" \
  $slew_misses $cap_misses $setup_slack $hold_slack]
if {$slew_misses || $cap_misses || $setup_slack < 0 || $hold_slack < 0} {
  error "ECO leaves setup, hold, slew or capacitance misses"
}
