# Utilization, clock skew and insertion delay at one corner

source scripts/clock_tree.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CLOCK_CORNER)

read_design $::env(CLOCK_DB)
set block [ord::get_db_block]
read_liberty $::env(CLOCK_CELL_LIBERTY)
foreach macro $::env(CLOCK_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$::env(CLOCK_MACRO_CORNER).lib
}
set ::clock_tree_built 1
read_sdc constraints/bhd_func.sdc

# Parasitics
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics SPEF $::env(CLOCK_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Utilization
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lassign [cell_areas $block] cells macros
puts [format "utilization core_area %.1f cell_area %.1f macro_area %.1f percent %.2f" \
  $core_area $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]

# Skew over the timing paths of each clock
# report_clock_skew -clocks fails in this OpenROAD build, so every clock is
# reported at once and the report is split by clock.
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 4
  set text [sta::redirect_string_end]
  puts $text
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set clock $name
      set uncertainty 0.0
    } elseif {[regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> value]} {
      set uncertainty $value
    } elseif {$clock != "" && [regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value]} {
      puts "skew $clock $check $value uncertainty $uncertainty"
    }
  }
}

# Tree and arrivals at the register clock pins, one clock at a time
foreach port $::env(CLOCK_CLOCKS) {
  lassign [clock_network $block $port] buffers gates sinks fanout
  puts "tree $port buffers $buffers gates $gates sinks $sinks largest_fanout $fanout"

  foreach edge {rise fall} {
    set arrivals {}
    foreach pin [all_registers -${edge}_clock [get_clocks $port] -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_$edge]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals]} {
      set arrivals [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
      puts [format "arrival %s %s_edge registers %d min %.4f mean %.4f max %.4f spread %.4f" $port $edge \
        [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
  }
}

# Macro clock pins on core_clk
set arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ *_CLK"] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
  }
}
if {[llength $arrivals]} {
  set arrivals [lsort -real $arrivals]
  puts [format "arrival macros pins %d min %.4f max %.4f" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}
puts "clock report done"
