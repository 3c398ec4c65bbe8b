# Paths of one mode and corner at one Liberty revision

set out $::env(PATHS_OUT)
file mkdir [file dirname $out]

proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# Read the design and libraries
puts "database $::env(PATHS_DB)"
read_db $::env(PATHS_DB)
foreach liberty $::env(PATHS_LIBERTY) {
  puts "liberty $liberty"
  read_liberty $liberty
}

# Read parasitics and constraints
# The SPEF is read before the constraints for the port budgets, and again
# after them, because a set_load that follows a SPEF is not timed until the
# SPEF is read again.
puts "parasitics $::env(PATHS_SPEF)"
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  puts "== reading constraints $sdc"
  read_sdc $sdc
  puts "== constraints read"
}
read_spef $::env(PATHS_SPEF)

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set delay $::env(PATHS_DELAY)
set stream [open $out w]
puts $stream "mode $::env(PATHS_MODE) corner $::env(PATHS_CORNER) revision $::env(PATHS_REVISION) path_delay $delay"
foreach liberty $::env(PATHS_LIBERTY) {
  puts $stream "liberty [file tail $liberty]"
}

# Record the port budget references
# The port delays count from the register nearest the mean clock latency,
# which the constraints choose in this session, so the reference can differ
# between revisions.
foreach clock {core_clk pclk tck} {
  puts $stream "mean latency $clock [format %.3f [mean_clock_arrival $clock]]"
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts $stream "reference $name"
}

# Report the worst slack and the worst endpoints of one group
puts "reporting worst $delay endpoints"
puts $stream "== worst slack"
puts $stream [capture {report_worst_slack -$delay -digits 3}]
puts $stream [capture {report_tns -$delay -digits 3}]
puts $stream "violating endpoints [sta::endpoint_violation_count $delay]"
puts $stream "== endpoints"
puts $stream [capture {
  report_checks -path_delay $delay -path_group $::env(PATHS_GROUP) -group_path_count $::env(PATHS_COUNT) \
    -endpoint_path_count 1 -format end -digits 3
}]

# Report the named endpoints
if {[info exists ::env(PATHS_ENDPOINTS)] && $::env(PATHS_ENDPOINTS) ne ""} {
  puts $stream "== named endpoints"
  foreach pin $::env(PATHS_ENDPOINTS) {
    set report [capture {report_checks -path_delay $delay -to $pin -format end -digits 3}]
    set found 0
    foreach line [split $report "\n"] {
      if {[string first $pin $line] == 0} {
        puts $stream $line
        incr found
      }
    }
    if {!$found} {
      error "no $delay path ends at $pin"
    }
  }
}

# Report the worst path
puts "reporting worst $delay path"
puts $stream "== worst path"
puts $stream [capture {report_checks -path_delay $delay -fields {slew cap input_pins} -digits 3}]

# Report the named paths with their clock paths
# The same start and end points are reported at both revisions, so that the
# stages can be compared one for one even where the worst path moves. A dash
# for the end point reports the worst path from the start point.
set named [expr {[info exists ::env(PATHS_NAMED)] ? $::env(PATHS_NAMED) : {}}]
foreach {from to} $named {
  puts "reporting $from -> $to"
  puts $stream "== path $from -> $to"
  set ends [expr {$to eq "-" ? {} : [list -to $to]}]
  puts $stream [capture {
    report_checks -path_delay $delay -from $from {*}$ends -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 3
  }]
}
close $stream
puts "paths session done"
