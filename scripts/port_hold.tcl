# Hold from the test input ports

set out $::env(PORT_HOLD_OUT)
file mkdir $out/paths

proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# Read the design and libraries
puts "database $::env(PORT_HOLD_DB)"
read_db $::env(PORT_HOLD_DB)
foreach liberty $::env(PORT_HOLD_LIBERTY) {
  puts "liberty $liberty"
  read_liberty $liberty
}

# Read parasitics and constraints
# The SPEF is read before the constraints, so that the port budgets are taken
# from the mean clock arrival with extracted wires, and again after them,
# because a set_load that follows a SPEF is not timed until the SPEF is read
# again.
puts "parasitics $::env(PORT_HOLD_SPEF)"
read_spef $::env(PORT_HOLD_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PORT_HOLD_SDC) {
  puts "== reading constraints $sdc"
  read_sdc $sdc
  puts "== constraints read"
}
read_spef $::env(PORT_HOLD_SPEF)

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set report "mode $::env(PORT_HOLD_MODE) corner $::env(PORT_HOLD_CORNER)\n"
append report "scan_in ports [llength [get_ports -quiet {scan_in[*]}]]\n"

# Count unannotated drivers
# A driver counts only when its net has loads, because an unread input or an
# unused macro output has no wire to extract.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      set net [get_nets -quiet -of_objects $pins]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
append report "unannotated drivers $unannotated with loads [llength $loaded] [lrange $loaded 0 9]\n"
append report "partially unannotated drivers $partial\n"

# Find the hold endpoints of each port
# The endpoint limit is far above the fanout of any test input. Reaching it
# would leave endpoints out, so it is reported and fails the check.
set limit $::env(PORT_HOLD_LIMIT)
set index 0
foreach name $::env(PORT_HOLD_PORTS) {
  puts "port $name"
  set port [get_ports -quiet $name]
  append report "== port $name\n"
  append report "found [llength $port]\n"
  if {[llength $port] != 1} {
    continue
  }
  append report "case [sta::pin_case_logic_value [sta::get_port_pin $port]]\n"
  set setup [find_timing_paths -from $port -path_delay max -group_path_count $limit -endpoint_path_count 1]
  append report "setup endpoints [llength $setup]\n"
  set hold [find_timing_paths -from $port -path_delay min -group_path_count $limit -endpoint_path_count 1]
  append report "hold endpoints [llength $hold]\n"
  foreach path $hold {
    append report [format "hold %.4f %s %s\n" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]]]
  }

  # Report the worst path of each group apart, as a cross-check
  set stream [open $out/paths/$index.rpt w]
  puts $stream [capture {
    report_checks -from $port -path_delay min -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3
  }]
  close $stream
  append report "path report paths/$index.rpt\n"
  incr index
}

append report "== end\n"
set stream [open $out/port_hold.rpt w]
puts -nonewline $stream $report
close $stream
puts "port hold session done"
