# Agate-BHD release 1.2 request word ECO

# The TAP's request word takes the tck side's core reset instead of trst_n
# (eco/r12_tap_word.patch). The routed database of the functional stage gets
# one multiplexer, which forms that reset as bhd_reset_sync does (the pin in
# test mode, else the synchronizer), and the word's flip-flops move their
# RESET_B pins onto it. Nothing else is placed or routed again, so the
# timing of the stage stands.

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

read_db $::env(BHD_FUNCTION_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(BHD_FLOW_SDC)
set_propagated_clock [all_clocks]

# Find the word's flip-flops and the three inputs of the new reset
# The database keeps the backslashes of escaped bus indices in its names
proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set word [find_inst {u_tap_cdc.dst_request*}]
lappend word {*}[find_inst {u_tap_cdc.request_q*}]
if {![llength $word]} {
  error "ECO tap word: no flip-flop of u_tap_cdc's request word"
}
set sync [find_inst {u_tck_core_reset_sync.stage2_q$*}]
set mode [find_inst {u_tap.test_mode$*}]
if {[llength $sync] != 1 || [llength $mode] != 1} {
  error "ECO tap word: [llength $sync] tck synchronizers of the core reset and [llength $mode] test_mode flip-flops"
}
set sync [lindex $sync 0]
set mode [lindex $mode 0]
set sync_net [[$sync findITerm Q] getNet]
set pin_net [[$sync findITerm RESET_B] getNet]
set mode_net [[$mode findITerm Q] getNet]
set old_net [[[lindex $word 0] findITerm RESET_B] getNet]
foreach inst $word {
  if {[[$inst findITerm RESET_B] getNet] ne $old_net} {
    error "ECO tap word: [$inst getName] takes another reset than [[lindex $word 0] getName]"
  }
}
puts "ECO tap word: [llength $word] flip-flops ([join [lmap inst $word {$inst getName}] {, }]) on [$old_net getName]"
puts "ECO tap word: reset from [$sync_net getName], pin [$pin_net getName], test_mode [$mode_net getName]"

# Place the multiplexer among the flip-flops
remove_fillers
set x 0
set y 0
foreach inst $word {
  set box [$inst getBBox]
  incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set x [expr {$x / [llength $word]}]
set y [expr {$y / [llength $word]}]
set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] eco12_tap_word_reset]
$mux setLocation $x $y
$mux setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $mux && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [$mux getLocation] mx my
puts [format "ECO tap word: eco12_tap_word_reset at %.2f %.2f um" [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]]
filler_placement $::env(FILL_CELLS)
global_connect

# Connect the multiplexer and move the RESET_B pins onto it
set reset_net [odb::dbNet_create $block eco12_tap_word_reset_n]
[$mux findITerm A0] connect $sync_net
[$mux findITerm A1] connect $pin_net
[$mux findITerm S] connect $mode_net
[$mux findITerm X] connect $reset_net
foreach inst $word {
  set iterm [$inst findITerm RESET_B]
  $iterm disconnect
  $iterm connect $reset_net
}

# Route the five nets that changed
set dirty [list $old_net $sync_net $pin_net $mode_net]
foreach net $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_iterations 100 -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_tap_word_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_placement -verbose
write_db $::env(BHD_ECO_DB)

# Extract, scale for each corner as sign-off does, and stop on what sign-off would fail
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
    puts [format "ECO tap word end %s %s %.3f %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "ECO tap word end: %d slew and %d capacitance misses, setup %.3f ns, hold %.3f ns" \
  $slew_misses $cap_misses $setup_slack $hold_slack]
if {$slew_misses || $cap_misses || $setup_slack < 0 || $hold_slack < 0} {
  error "ECO leaves setup, hold, slew or capacitance misses"
}
