# Agate-BHD hold and electrical ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_nets.tcl]
read_db $::env(BHD_ROUTED)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Read the constraints against the built tree
set ::clock_tree_built 1
source $::env(BHD_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires, as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join [file dirname $::env(BHD_ECO_DB)] eco_in.spef]
write_spef $spef
read_spef $spef

puts "ECO start"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note where every instance stands, to find what the ECO adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Take the filler out, and keep the global routes up to date from here on
remove_fillers
global_route -start_incremental

# Repair slew and capacitance 20% inside their limits, then clock fanout
repair_design -slew_margin 20 -cap_margin 20 -verbose
split_clock_nets 8

# Repair hold with 0.10 ns to spare, for the corners' RC spread that one
# extraction does not show, and without giving up setup
repair_timing -hold -hold_margin 0.10 -setup_margin 0.0 -verbose

# Legalize new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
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

# Route every signal net again on its guides. The router rejects some of its
# own wires at macro pins when it reads them back from the database (DRT-1010),
# so no old wire is kept.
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
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the rerouted nets
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report with the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "ECO end"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BHD_ECO_DB)
