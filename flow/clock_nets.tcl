# Agate-BHD clock net fanout

# Split a clock net into groups of at most eight loads, one sg13g2_buf_8 a
# group at the group's centre. Every load of the net gets the same extra
# stage, so the net's own loads stay balanced.
proc split_clock_net {net limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
    }
  }
  set count [llength $loads]
  set groups [expr {($count + $limit - 1) / $limit}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -real -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0.0
    set y 0.0
    set pins {}
    foreach member $members {
      lassign $member member_x member_y iterm
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
      # Database names keep the netlist escapes, so they serve as pin patterns
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {$x / [llength $members] / $dbu}]
    set y [expr {$y / [llength $members] / $dbu}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -location [list $x $y] -buffer_name "clksplit_${group}_[$net getId]" -net_name "clksplit_[$net getId]"
  }
  puts "split_clock_net: [$net getName], $count loads in $groups groups"
}

# Split every clock net that drives more than the limit
proc split_clock_nets {limit} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > $limit} {
      split_clock_net $net $limit
      incr split
    }
  }
  puts "split_clock_nets: $split clock nets over a fanout of $limit"
}
