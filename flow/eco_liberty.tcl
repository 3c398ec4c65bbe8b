# Agate-BHD release 1.1 ECO

# Read both standard-cell revisions, each at the slow and the fast corner
# Repair sees the kit's 0.1.4 and the platform's 0.1.3 at once, so that the
# block closes at both. The 0.1.4 corners come first, so the resizer's cell
# views are those of the kit.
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
foreach corner {slow_014 fast_014} {
  set stream [open [lindex [dict get $corner_libs $corner] 0]]
  regexp {\$Revision: ([0-9.]+) \$} [read $stream] -> revision
  close $stream
  if {$revision ne "0.1.4"} {
    error "ECO: $corner reads standard-cell revision $revision, not 0.1.4"
  }
}

read_db $::env(BHD_RELEASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires, scaled for each corner as sign-off scales them
# The rules are nominal. Sign-off takes 1.12 times their capacitance at the
# slow corners and 0.88 times at the fast ones.
define_process_corner -ext_model_index 0 X
set spef_dir [file dirname $::env(BHD_ECO_DB)]
proc read_corner_spefs {name} {
  foreach corner {slow_014 slow_013 fast_014 fast_013} {
    read_spef -corner $corner [file join $::spef_dir ${name}_[string range $corner 0 3].spef]
  }
}
proc read_corner_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal [file join $::spef_dir $name.spef]
  write_spef $nominal
  set text [read [set channel [open $nominal]]]
  close $channel
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set channel [open [file join $::spef_dir ${name}_$corner.spef] w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
    close $channel
  }
  read_corner_spefs $name
}
read_corner_parasitics eco_in

# Read the constraints against the built tree
# The port budgets count from the mean clock arrival, so the SDC follows the
# extracted wires, and the SPEF is read again for the loads that it sets.
set ::clock_tree_built 1
source $::env(BHD_FLOW_SDC)
set_propagated_clock [all_clocks]
read_corner_spefs eco_in

# Report each corner's worst slack and the electrical limits
proc corner_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
proc report_state {label} {
  puts "ECO $label"
  foreach corner {slow_014 fast_014 slow_013 fast_013} {
    puts "ECO $label $corner setup [corner_slack $corner max]"
    puts "ECO $label $corner hold [corner_slack $corner min]"
  }
  report_tns -max
  report_check_types -max_slew -max_capacitance -violators
}
report_state start

# Note every instance, to find what the ECO adds or resizes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_corner_spefs eco_in

# Repair setup with 150 ps to spare at every corner
# Repair times its new wires from their global routes, and the detailed
# routes of the first trial came out up to 60 ps slower, which left
# right_transform[7] of FHT node 4 at -0.012 ns with a 50 ps margin.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -verbose

# Repair slew and capacitance 20% inside their limits
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Delay the test inputs at their ports
# scan_in, tdi and tms have no minimum input delay, and the first register
# behind each is clocked late by its tree, so hold rests on the wire alone.
# A delay cell between the port and its input buffer keeps at least the
# target slack at both fast corners, and the buffer still drives the wire.
set port_target 0.12
proc port_hold {port} {
  set worst ""
  foreach corner {fast_014 fast_013 slow_014 slow_013} {
    set paths [find_timing_paths -from $port -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}
for {set round 1} {$round <= 3} {incr round} {
  set delayed 0
  foreach port [get_ports {scan_in[*] tdi tms}] {
    set name [get_full_name $port]
    set slack [port_hold $port]
    if {$slack eq ""} {
      error "ECO: no hold path from $name"
    }
    puts [format "ECO port %s round %d hold %.3f" $name $round $slack]
    if {$slack >= $port_target} continue
    set bterm [$block findBTerm $name]
    lassign [$bterm getFirstPinLocation] found x y
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set cell [expr {$port_target - $slack > 0.25 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    set tag [regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -load_pins $loads -buffer_cell $cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "port_delay_${round}_$tag" -net_name "port_delay_${round}_$tag"
    incr delayed
  }
  puts "ECO port delay round $round: $delayed delay cells"
  if {!$delayed} break
}

# Repair hold at each failing endpoint with a delay cell right at the pin, so
# that no long wire is driven by a weak cell. The macro data, address and
# control pins hold for 0.3 to 0.8 ns, and their setup paths have several ns
# to spare. A flip-flop endpoint gets the cell only with 1 ns of setup slack.
set hold_margin 0.05
for {set round 1} {$round <= 4} {incr round} {
  set fixed 0
  set skipped 0
  # Take the pins first: a later timing query frees the path ends
  set pins [lmap end [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1] { $end pin }]
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set setup [get_property $pin slack_max]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && (![string is double -strict $setup] || $setup < 1.0)} {
      incr skipped
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd1_1 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "hold_eco11_${round}_$fixed"
    incr fixed
  }
  puts "ECO hold round $round: $fixed delay cells, $skipped endpoints left for setup"
  if {!$fixed} break
}
repair_timing -hold -hold_margin $hold_margin -verbose
report_state repaired

# Legalize the new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO cells: [llength $changed] added or resized"

# Route every signal net again on its guides
# The router rejects some of its own wires at macro and edge pins when it
# reads them back from the database (DRT-1010), so no old wire is kept.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO nets: $rerouted wires taken up"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_liberty_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the new wires
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patch wires
write_db $::env(BHD_ECO_DB)

# Report with the new wires, and stop on what sign-off would fail
read_corner_parasitics eco_out
report_state end
foreach port [get_ports {scan_in[*] tdi tms}] {
  puts [format "ECO end port %s hold %.3f" [get_full_name $port] [port_hold $port]]
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "ECO end: %d slew and %d capacitance misses, setup %.3f ns, hold %.3f ns" \
  $slew_misses $cap_misses $setup_slack $hold_slack]
if {$slew_misses || $cap_misses || $setup_slack < 0 || $hold_slack < 0} {
  error "ECO leaves setup, hold, slew or capacitance misses"
}
