# Hold-buffer area on a database

source scripts/clock_tree.tcl

read_design $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock tree
foreach port $::env(HOLD_CLOCKS) {
  lassign [clock_network $block $port] buffers gates sinks fanout
  puts "clock $port buffers $buffers gates $gates sinks $sinks largest_fanout $fanout"
}

# Buffers and delay cells by instance name prefix
set pattern $::env(HOLD_PATTERN)
set hold_count 0
set hold_area 0.0
set count [dict create]
set sum [dict create]
set hold_masters [dict create]
set unmatched {}
set counted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set delay [regexp {^sg13g2_dlygate} [$master getName]]
  if {$delay && ![regexp $pattern $name] && [regexp $::env(HOLD_COUNTED_DELAY) $name]} {
    lappend counted $name
  }
  if {[regexp $pattern $name] || ($delay && [regexp $::env(HOLD_COUNTED_DELAY) $name])} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  } elseif {$delay} {
    lappend unmatched $name
  }
  if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
    continue
  }
  if {![regexp {^[A-Za-z]+} $name prefix]} {
    set prefix "(netlist)"
  }
  dict incr count $prefix
  if {![dict exists $sum $prefix]} {
    dict set sum $prefix 0.0
  }
  dict set sum $prefix [expr {[dict get $sum $prefix] + $area}]
}
foreach prefix [lsort [dict keys $count]] {
  puts [format "buffers named %-12s %6d %12.1f um2" $prefix [dict get $count $prefix] [dict get $sum $prefix]]
}
foreach master [lsort [dict keys $hold_masters]] {
  puts "hold master $master [dict get $hold_masters $master]"
}

lassign [cell_areas $block] cells macros
puts [format "hold_buffers %d area %.3f" $hold_count $hold_area]
puts "counted_delay_cells [llength $counted] [lrange [lsort $counted] 0 4]"
puts "unmatched_delay_cells [llength $unmatched] [lrange [lsort $unmatched] 0 4]"
puts [format "cell_area %.3f macro_area %.3f" $cells $macros]
