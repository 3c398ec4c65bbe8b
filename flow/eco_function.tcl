# Agate-BHD release 1.2 ECO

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

read_db $::env(BHD_RELEASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(BHD_FLOW_SDC)
set_propagated_clock [all_clocks]

# Keep the wires of 1.1
# Global routing and repair need every net without a wire (the global router
# skips a net that has one, and the resizer then finds no route for it,
# RSZ-0074), and the two trials that detached the wires from their nets
# around them and attached them again stopped on heap corruption. So each
# wire is saved here, before any extraction, as the steps of the wire
# encoder, and written again before detailed routing into every net
# whose pins, cells, places and orientations are as they were. The router
# then routes only the other nets, and the paths of 1.1 keep their wires and
# their slack. A wire with a point with a wire extension is kept only where
# that point provably continues a straight segment: the router reads a turn
# into such a point as a diagonal wire (DRT-1010, run 18), and a test for
# turns alone let 25 such nets through on the 1.1 database (run 24), so
# the other nets are routed again. The steps replay a wire exactly: on the routed
# database of 1.0, every one of 33,313 wires written back had the same
# opcodes and data as before (runs/11).

# Save a net's wire as a list of encoder steps. With the keep test, a wire
# that holds a point with a wire extension that does not continue a straight
# segment gives "" instead.
# One decoder and one encoder serve every wire: a decoder made and deleted
# for each wire crashed OpenROAD with heap corruption (signals 6 and 11) in
# the probes of runs/11, and the two trials before them used one the same way.
set ::wire_decoder [odb::dbWireDecoder]
set ::wire_encoder [odb::dbWireEncoder]
proc wire_steps {wire {keep_test 1}} {
  set dec $::wire_decoder
  $dec begin $wire
  # The decoder gives no patch rectangle to Tcl, so they are read from the
  # wire's own opcodes (the rectangle opcode is 14, and its four operands
  # follow it), in the order that the decoder meets them
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  # last holds the path's last two points, and where holds the place of
  # each junction, so that a point with an extension is kept only where it
  # provably continues a straight segment of its path
  set steps {}
  set last {}
  set where [dict create]
  while {1} {
    set op [$dec next]
    switch -- $op {
      0 {
        lappend steps [list path [$dec getLayer] [$dec getWireType]]
        set last {}
      }
      1 {
        set junction [$dec getJunctionValue]
        lappend steps [list junction $junction [$dec getWireType]]
        set last [expr {[dict exists $where $junction] ? [list [dict get $where $junction]] : {}}]
      }
      2 {
        lappend steps [list short [$dec getJunctionValue] [$dec getLayer] [$dec getWireType]]
        set last {}
      }
      3 {
        lappend steps [list vwire [$dec getJunctionValue] [$dec getLayer] [$dec getWireType]]
        set last {}
      }
      4 {
        lassign [$dec getPoint] x y
        set id [$dec getJunctionId]
        lappend steps [list point $id $x $y [$dec getProperty]]
        dict set where $id [list $x $y]
        set last [lrange [concat $last [list [list $x $y]]] end-1 end]
      }
      5 {
        lassign [$dec getPoint_ext] x y ext
        if {$keep_test} {
          if {[llength $last] != 2} {
            return ""
          }
          lassign $last a b
          set vertical [expr {[lindex $a 0] == [lindex $b 0] && [lindex $b 0] == $x}]
          set horizontal [expr {[lindex $a 1] == [lindex $b 1] && [lindex $b 1] == $y}]
          if {!$vertical && !$horizontal} {
            return ""
          }
        }
        set id [$dec getJunctionId]
        lappend steps [list pointext $id $x $y $ext [$dec getProperty]]
        dict set where $id [list $x $y]
        set last [lrange [concat $last [list [list $x $y]]] end-1 end]
      }
      6 - 7 {
        set id [$dec getJunctionId]
        if {$op == 6} {
          lappend steps [list via $id [$dec getVia]]
        } else {
          lappend steps [list techvia $id [$dec getTechVia]]
        }
        if {[llength $last]} {
          dict set where $id [lindex $last end]
          set last [lrange $last end end]
        }
      }
      8 {
        if {![llength $rects]} {
          error "wire_steps: more patch rectangles than opcodes"
        }
        lappend steps [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 { lappend steps [list iterm [$dec getITerm]] }
      10 { lappend steps [list bterm [$dec getBTerm]] }
      11 { lappend steps [list rule [$dec getRule]] }
      12 { break }
      default { error "wire_steps: opcode $op" }
    }
  }
  return $steps
}

# Write saved encoder steps into a new wire of the net; 0 when a step cannot
# be replayed, and the net is then left without a wire
proc wire_replay {net steps} {
  set wire [odb::dbWire_create $net]
  set enc $::wire_encoder
  $enc begin $wire
  set ids [dict create]
  set n [llength $steps]
  set ok 1
  for {set i 0} {$i < $n && $ok} {incr i} {
    set step [lindex $steps $i]
    set rule ""
    if {[lindex $steps [expr {$i + 1}] 0] eq "rule"} {
      set rule [lindex $steps [expr {$i + 1}] 1]
    }
    set kind [lindex $step 0]
    if {$kind in {junction short vwire}} {
      if {![dict exists $ids [lindex $step 1]]} {
        set ok 0
        break
      }
      set junction [dict get $ids [lindex $step 1]]
    }
    switch -- $kind {
      path {
        lassign $step - layer type
        if {$rule ne ""} { $enc newPath $layer $type $rule; incr i } else { $enc newPath $layer $type }
      }
      junction {
        set type [lindex $step 2]
        if {$rule ne ""} { $enc newPath $junction $type $rule; incr i } else { $enc newPath $junction $type }
      }
      short {
        lassign $step - - layer type
        if {$rule ne ""} { $enc newPathShort $junction $layer $type $rule; incr i } else { $enc newPathShort $junction $layer $type }
      }
      vwire {
        lassign $step - - layer type
        if {$rule ne ""} { $enc newPathVirtualWire $junction $layer $type $rule; incr i } else { $enc newPathVirtualWire $junction $layer $type }
      }
      point {
        lassign $step - old x y property
        if {$property != 0} { set ok 0; break }
        dict set ids $old [$enc addPoint $x $y]
      }
      pointext {
        lassign $step - old x y ext property
        if {$property != 0} { set ok 0; break }
        dict set ids $old [$enc addPoint $x $y $ext]
      }
      via { dict set ids [lindex $step 1] [$enc addVia [lindex $step 2]] }
      techvia { dict set ids [lindex $step 1] [$enc addTechVia [lindex $step 2]] }
      rect { $enc addRect {*}[lrange $step 1 4] }
      iterm { $enc addITerm [lindex $step 1] }
      bterm { $enc addBTerm [lindex $step 1] }
      default { set ok 0 }
    }
  }
  if {$ok} {
    $enc end
  } else {
    $enc clear
  }
  if {!$ok} {
    odb::dbWire_destroy $wire
  }
  return $ok
}

# Pins of a net with their cells' masters, places and orientations
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# Extract and scale the parasitics for each corner as sign-off does
define_process_corner -ext_model_index 0 X
set spef_dir [file dirname $::env(BHD_ECO_DB)]
proc read_corner_spefs {name} {
  foreach corner {slow_014 slow_013 fast_014 fast_013} {
    read_spef -corner $corner [file join $::spef_dir ${name}_[string range $corner 0 3].spef]
  }
}
# Extraction rewrites the wires and drops the router's patch wires (runs/05),
# so every wire is saved before it and written back after it
proc read_corner_parasitics {name} {
  set saved {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend saved $net [wire_steps $wire 0]
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set failed 0
  foreach {net steps} $saved {
    odb::dbWire_destroy [$net getWire]
    if {![wire_replay $net $steps]} {
      incr failed
    }
  }
  if {$failed} {
    error "ECO: $failed wires could not be written back after extraction"
  }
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

proc corner_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
proc report_state {label} {
  foreach corner {slow_014 fast_014 slow_013 fast_013} {
    puts "ECO $label $corner setup [corner_slack $corner max]"
    puts "ECO $label $corner hold [corner_slack $corner min]"
  }
  report_check_types -max_slew -max_capacitance -violators
}

set kept_wires [dict create]
set extended 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set steps [wire_steps $wire]
  if {$steps eq ""} {
    incr extended
    continue
  }
  dict set kept_wires [$net getName] [list [net_signature $net] $steps]
}
puts "ECO wires: [dict size $kept_wires] saved, $extended with a wire extension left to the router"

read_corner_parasitics eco_in
report_state start

# Note every instance, to find what the ECO adds, resizes or removes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# Edit the netlist
# scripts/eco_diff.py writes the edit list from the two syntheses. A new
# cell is created first, placed from the existing cells that it connects to,
# and then joined to its nets. A pin on a wide net (a clock, a reset) joins
# the leaf of that net's tree nearest to it.
set eco_cells {}
set eco_anchor [dict create]
set eco_driver_of [dict create]
set eco_pending {}
set eco_old_nets {}
set eco_touched [dict create]

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "ECO: no master $name"
  }
  return $master
}

proc eco_new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_register {name master q anchors} {
  if {$master ne "sg13g2_dfrbpq_1"} {
    error "ECO: register $name is $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $::block [eco_master sg13g2_sdfrbpq_1] $name]
  [$inst findITerm Q] connect [eco_new_net $q]
  lappend ::eco_cells $inst
  dict set ::eco_anchor $name $anchors
  dict set ::eco_driver_of $q $name
}

proc eco_cell {name master pin out anchors} {
  set inst [odb::dbInst_create $::block [eco_master $master] $name]
  [$inst findITerm $pin] connect [eco_new_net $out]
  lappend ::eco_cells $inst
  dict set ::eco_anchor $name $anchors
  dict set ::eco_driver_of $out $name
}

proc eco_endpoint {inst pin net} {
  set name [dict get $::eco_driver_of $net]
  dict lappend ::eco_anchor $name $inst
}

proc eco_connect {name pin spec} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  lappend ::eco_pending [list $iterm $spec]
}

proc eco_move {name pin spec} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: endpoint $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_old_nets $old
    foreach other [$old getITerms] {
      dict set ::eco_touched [[$other getInst] getName] 1
    }
  }
  dict set ::eco_touched $name 1
  $iterm disconnect
  lappend ::eco_pending [list $iterm $spec]
}

# An output port moves at the input of its output buffer
proc eco_move_port {port spec} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ECO: no port $port"
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "ECO: port $port has no output buffer"
  }
  eco_move [$driver getName] A $spec
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The leaf nets below a driver, through buffers, with the loads that they reach
# Delay cells count as buffers: rpt_ready of 1.1 feeds only a hold delay cell,
# and run 21 hung two new gates on the port net itself, which sign-off's
# electrical check fails (port_buffers).
proc eco_tree_leaves {net} {
  set leaves {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
          [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend work $out
        }
      } else {
        lappend sinks $inst
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# A clock net keeps the Liberty fanout limit of 8, which repair leaves alone
# on clock nets, so a clock pin joins only a leaf with room.
proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
proc eco_nearest_leaf {net inst {room 0}} {
  lassign [eco_center $inst] x y
  set best ""
  set best_distance ""
  foreach leaf [eco_tree_leaves $net] {
    lassign $leaf candidate sinks
    if {$room && [eco_loads $candidate] >= 8} continue
    foreach sink $sinks {
      lassign [eco_center $sink] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "ECO: [$net getName] reaches no load[expr {$room ? " with room" : ""}]"
  }
  return $best
}

# The net at the top of a buffer tree
proc eco_tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc eco_resolve {iterm spec} {
  set kind [lindex $spec 0]
  set inst [$iterm getInst]
  switch $kind {
    new {
      set net [$::block findNet [lindex $spec 1]]
      if {$net eq "NULL"} {
        error "ECO: no new net [lindex $spec 1]"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm [lindex $spec 1]]
      if {$bterm eq "NULL"} {
        error "ECO: no port [lindex $spec 1]"
      }
      # A port whose every load moved (trst_n, presetn) is joined behind its
      # input buffers
      set net [$bterm getNet]
      if {![llength [eco_tree_leaves $net]]} {
        set found 1
        while {$found} {
          set found 0
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
              set net [[[$load getInst] findITerm X] getNet]
              set found 1
              break
            }
          }
        }
        return $net
      }
      return [eco_nearest_leaf [$bterm getNet] $inst [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}]]
    }
    old {
      lassign $spec kind name pin wide
      set driver [$::block findInst $name]
      if {$driver eq "NULL"} {
        error "ECO: driver $name of the old synthesis is not in the database"
      }
      set net [[$driver findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "ECO: $name/$pin drives no net"
      }
      if {$wide} {
        return [eco_nearest_leaf $net $inst [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}]]
      }
      return $net
    }
    const {
      set value [lindex $spec 1]
      set tie_name "eco12_tie_[incr ::eco_ties]"
      set tie [odb::dbInst_create $::block [eco_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] $tie_name]
      lassign [eco_center $inst] x y
      $tie setLocation [expr {int($x)}] [expr {int($y)}]
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $::block ${tie_name}_net]
      [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
      lappend ::eco_cells $tie
      return $net
    }
  }
  error "ECO: unknown net kind $kind"
}
set eco_ties 0

source $::env(BHD_ECO_EDITS)
puts "ECO edit: [llength $eco_cells] cells created, [llength $eco_old_nets] endpoints moved"

# Place the new cells where their connections pull them
# Each new cell starts at the centre of the existing cells that it connects
# to, and cells that connect only to new cells follow their neighbours.
set neighbours [dict create]
set is_new [dict create]
foreach inst $eco_cells {
  dict set is_new [$inst getName] 1
}
foreach item $eco_pending {
  lassign $item iterm spec
  set to [[$iterm getInst] getName]
  if {[lindex $spec 0] eq "new" && [dict exists $is_new $to]} {
    set from [dict get $eco_driver_of [lindex $spec 1]]
    dict lappend neighbours $from $to
    dict lappend neighbours $to $from
  }
}
set fixed_x [dict create]
set fixed_y [dict create]
set all_x 0.0
set all_y 0.0
set all_count 0
foreach inst $eco_cells {
  set name [$inst getName]
  if {![dict exists $eco_anchor $name]} continue
  set xs {}
  set ys {}
  foreach anchor [dict get $eco_anchor $name] {
    set other [$block findInst $anchor]
    if {$other eq "NULL"} continue
    lassign [eco_center $other] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs]} {
    dict set fixed_x $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    dict set fixed_y $name [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set all_x [expr {$all_x + [dict get $fixed_x $name]}]
    set all_y [expr {$all_y + [dict get $fixed_y $name]}]
    incr all_count
  }
}
if {!$all_count} {
  error "ECO: no new cell connects to an existing cell"
}

# A new register starts among the registers of its own clock branch
# The bits of a new register stand in a column, one column a register, with
# a single-bit register in the middle. In run 18 every new register of a
# branch started on one spot, so legalization scattered each carry chain
# over 100 um, one gate after another.
set clock_weight [dict create]
set branch_center [dict create]
set columns [dict create]
foreach item $eco_pending {
  lassign $item iterm spec
  if {[[$iterm getMTerm] getName] ne "CLK" || [lindex $spec 0] ne "old"} continue
  set name [[$iterm getInst] getName]
  set root [[[$block findInst [lindex $spec 1]] findITerm [lindex $spec 2]] getNet]
  set xs {}
  set ys {}
  foreach leaf [eco_tree_leaves $root] {
    foreach sink [lindex $leaf 1] {
      lassign [eco_center $sink] x y
      lappend xs $x
      lappend ys $y
    }
  }
  dict set branch_center $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [$root getName]]
  if {[regexp {^(.*?)\\?\[([0-9]+)\\?\]} $name -> stem bit]} {
    set key [list [$root getName] $stem]
    dict set columns $key [expr {max($bit, [dict exists $columns $key] ? [dict get $columns $key] : 0)}]
  }
  dict set clock_weight $name 6
}
set column_pitch [expr {30 * $dbu}]
set bit_pitch [expr {6 * $dbu}]
dict for {name center} $branch_center {
  lassign $center x y root
  if {[regexp {^(.*?)\\?\[([0-9]+)\\?\]} $name -> stem bit]} {
    set stems [lsort [lmap key [dict keys $columns] {
      if {[lindex $key 0] ne $root} continue
      lindex $key 1
    }]]
    set column [lsearch $stems $stem]
    set x [expr {$x + ($column - ([llength $stems] - 1) / 2.0) * $column_pitch}]
    set y [expr {$y + ($bit - [dict get $columns [list $root $stem]] / 2.0) * $bit_pitch}]
  }
  dict set fixed_x $name $x
  dict set fixed_y $name $y
}

set position_x [dict create]
set position_y [dict create]
foreach inst $eco_cells {
  set name [$inst getName]
  dict set position_x $name [expr {$all_x / $all_count}]
  dict set position_y $name [expr {$all_y / $all_count}]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $eco_cells {
    set name [$inst getName]
    set xs {}
    set ys {}
    if {[dict exists $fixed_x $name]} {
      set weight [expr {[dict exists $clock_weight $name] ? [dict get $clock_weight $name] : 2}]
      lappend xs {*}[lrepeat $weight [dict get $fixed_x $name]]
      lappend ys {*}[lrepeat $weight [dict get $fixed_y $name]]
    }
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        lappend xs [dict get $position_x $other]
        lappend ys [dict get $position_y $other]
      }
    }
    if {[llength $xs]} {
      dict set position_x $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      dict set position_y $name [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
}
foreach inst $eco_cells {
  set name [$inst getName]
  $inst setLocation [expr {int([dict get $position_x $name])}] [expr {int([dict get $position_y $name])}]
  $inst setPlacementStatus PLACED
}

# Join every pending pin to its net
# The clock pins of new registers are left for their own leaves below.
set clock_pins [dict create]
foreach item $eco_pending {
  lassign $item iterm spec
  if {[[$iterm getMTerm] getName] eq "CLK" && [lindex $spec 0] eq "old" && [lindex $spec 3]} {
    set root [[[$block findInst [lindex $spec 1]] findITerm [lindex $spec 2]] getNet]
    dict lappend clock_pins [$root getName] $iterm
    continue
  }
  $iterm connect [eco_resolve $iterm $spec]
}

# Give the new registers leaves of their own
# A leaf of the tree holds at most eight sinks (the Liberty fanout limit),
# and a register hung on a distant leaf with room came 0.5 ns late in the
# first trial. The new registers of each clock gate are grouped by place, at
# most eight a group, and each group gets an sg13g2_buf_8 driven from the
# nearest net of the tree that feeds leaf buffers and has room, so that the
# new leaves sit at the depth of the old ones.
set clock_buffers 0
dict for {root_name pins} $clock_pins {
  set root [$block findNet $root_name]
  set parents {}
  set work [list $root]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set feeds_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
          [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        set leaf 1
        foreach sink [$out getITerms] {
          if {[$sink isInputSignal] && [string match sg13g2_buf_* [[[$sink getInst] getMaster] getName]]} {
            set leaf 0
          }
        }
        if {$leaf} {
          set feeds_leaf 1
        } else {
          lappend work $out
        }
      }
    }
    if {$feeds_leaf} {
      lappend parents $net
    }
  }
  set order [lsort -real -index 0 [lmap iterm $pins {list [lindex [eco_center [$iterm getInst]] 0] $iterm}]]
  set groups [expr {([llength $order] + 7) / 8}]
  for {set g 0} {$g < $groups} {incr g} {
    set members [lmap item [lrange $order [expr {$g * [llength $order] / $groups}] [expr {($g + 1) * [llength $order] / $groups - 1}]] {lindex $item 1}]
    set sx 0.0
    set sy 0.0
    foreach iterm $members {
      lassign [eco_center [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set best ""
    foreach net $parents {
      if {[eco_loads $net] >= 8} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [eco_center [$iterm getInst]] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
    if {$best eq ""} {
      # A small tree has no such net with room, so each register joins the
      # nearest leaf that has room
      foreach iterm $members {
        set leaf [eco_nearest_leaf $root [$iterm getInst] 1]
        $iterm connect $leaf
        puts "ECO clock: [[$iterm getInst] getName] on leaf [$leaf getName] of $root_name"
      }
      continue
    }
    incr clock_buffers
    set buffer [odb::dbInst_create $block [eco_master sg13g2_buf_8] "clkbuf_eco12_$clock_buffers"]
    $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
    $buffer setPlacementStatus PLACED
    lappend eco_cells $buffer
    set leaf [odb::dbNet_create $block "clknet_eco12_$clock_buffers"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm X] connect $leaf
    foreach iterm $members {
      $iterm connect $leaf
    }
    puts [format "ECO clock: leaf %d of %s with %d registers, from %s at %.0f um" $clock_buffers $root_name \
      [llength $members] [[lindex $best 1] getName] [expr {[lindex $best 0] / $dbu}]]
  }
}

# Remove what no longer drives anything
# Only cells behind a moved endpoint are candidates, so that spare outputs
# elsewhere are left alone.
set removed {}
set work $eco_old_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}]} continue
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loaded 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded || $driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]
      || [string match sg13g2_dl* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal] && ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
          set busy 1
        }
      }
    }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  foreach diode $diodes {
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend work {*}$inputs
}
puts "ECO edit: [llength $removed] cells removed"

# No clock buffer may drive more than the kit's fanout limit of 8
# Run 32 joined two new TAP flip-flops to a tck leaf that then drove 9 pins,
# because a clock pin named by its port took the nearest leaf without room.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] || ![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [eco_loads $net] > 8} {
    error "ECO: clock buffer [$inst getName] drives [eco_loads $net] pins, over the limit of 8"
  }
}


# Trace the scan chains
# A chain runs from scan_in through buffers and delay cells to a scan
# flip-flop's SCD or a lockup latch's D, and on from each Q, to scan_out.
proc scan_is_pass {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc scan_next {net} {
  set found {}
  set work [list $net]
  set seen [dict create]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && $pin eq "SCD"} {
        lappend found [list flop $inst $net]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list lockup $inst $net]
      } elseif {[scan_is_pass $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend work $out
        }
      }
    }
  }
  return $found
}
proc scan_trace {} {
  set chains {}
  for {set i 0} {$i < 8} {incr i} {
    set net [[$::block findBTerm "scan_in\[$i\]"] getNet]
    set chain {}
    while {1} {
      set next [scan_next $net]
      if {[llength $next] != 1} {
        error "scan: chain $i has [llength $next] successors after [$net getName]"
      }
      lassign [lindex $next 0] kind object feed
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$i\]"} {
          error "scan: chain $i ends at [$object getName]"
        }
        break
      }
      lappend chain [list $kind $object $feed]
      set net [[$object findITerm Q] getNet]
      if {[llength $chain] > 2000} {
        error "scan: chain $i does not end"
      }
    }
    lappend chains $chain
  }
  return $chains
}

# Trace a clock pin back to the clock gate or port whose branch it is on
proc scan_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName] [expr {$inverted ? "fall" : "rise"}]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return "[$driver getName] [expr {$inverted ? "fall" : "rise"}]"
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master match kind]} {
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by $master"
    }
  }
}

proc scan_distance {a b} {
  lassign [eco_center $a] ax ay
  lassign [eco_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Put a lockup latch, transparent while the launching clock is low, in front of a pin
set lockups 0
set lockup_launch [dict create]
proc scan_lockup {launch feed near} {
  incr ::lockups
  set name "scan_lockup_eco12_$::lockups"
  dict set ::lockup_launch $name $launch
  set latch [odb::dbInst_create $::block [eco_master sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $::block [eco_master sg13g2_tiehi] ${name}_tie]
  lassign [eco_center $near] x y
  foreach inst [list $latch $tie] {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
  }
  set high [odb::dbNet_create $::block ${name}_high]
  set latched [odb::dbNet_create $::block ${name}_q]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [eco_nearest_leaf [eco_tree_root [[$launch findITerm CLK] getNet]] $latch 1]
  [$latch findITerm D] connect $feed
  [$latch findITerm Q] connect $latched
  return $latched
}

# Stitch the new registers into the chains
# Shorter chains take more of them, so that the chains stay within one flip-flop
# of each other. Each chain takes its share at the link, between two
# flip-flops of one clock branch, nearest the new registers of that branch,
# so that no lockup latch is needed; a lockup latch goes wherever the branch
# still changes.
set chains [scan_trace]
set lengths {}
foreach chain $chains {
  set count 0
  foreach item $chain {
    if {[lindex $item 0] eq "flop"} {
      incr count
    }
  }
  lappend lengths $count
}
puts "ECO scan before: flip-flops per chain $lengths"
# The TAP's reset synchronizers stay off the chains and hold through shift,
# as the flow keeps them (flow/scan_stitch.tcl), because a shifted 0 would
# reset test_mode.
set new_registers {}
set scan_en_net [$block findNet scan_en]
foreach inst $eco_cells {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    if {[string match u_tap_*reset_sync.* [$inst getName]]} {
      [$inst findITerm SCE] connect $scan_en_net
      puts "ECO scan: [$inst getName] held off the chains"
      continue
    }
    lappend new_registers $inst
  }
}
set quota [lrepeat 8 0]
set shares $lengths
foreach inst $new_registers {
  set shortest 0
  for {set i 1} {$i < 8} {incr i} {
    if {[lindex $shares $i] < [lindex $shares $shortest]} {
      set shortest $i
    }
  }
  lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
  lset quota $shortest [expr {[lindex $quota $shortest] + 1}]
}
set groups [dict create]
foreach inst $new_registers {
  dict lappend groups [scan_branch $inst] $inst
}
set order [lsort -command {apply {{a b} {expr {[llength [dict get $::groups $a]] - [llength [dict get $::groups $b]]}}}} [dict keys $groups]]
set inserted [dict create]
foreach branch $order {
  set waiting [dict get $groups $branch]
  while {[llength $waiting]} {
    # Find the best link of any chain with room, for the first waiting register
    set anchor [lindex $waiting 0]
    set best ""
    for {set i 0} {$i < 8} {incr i} {
      if {![lindex $quota $i]} continue
      set chain [lindex $chains $i]
      for {set k 0} {$k < [llength $chain] - 1} {incr k} {
        lassign [lindex $chain $k] kind_a a
        lassign [lindex $chain [expr {$k + 1}]] kind_b b
        if {$kind_a ne "flop" || $kind_b ne "flop"} continue
        if {[dict exists $inserted "$i $k"]} continue
        if {[string match *.stage1_q* [$a getName]]} continue
        set cost [expr {[scan_distance $a $anchor] + [scan_distance $anchor $b] - [scan_distance $a $b]}]
        if {[scan_branch $a] ne $branch} {
          set cost [expr {$cost + 200.0 * $::dbu}]
        }
        if {[scan_branch $b] ne $branch} {
          set cost [expr {$cost + 200.0 * $::dbu}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $i $k]
        }
      }
    }
    if {$best eq ""} {
      error "scan: no chain has room for [$anchor getName]"
    }
    lassign $best cost i k
    set take [expr {min([lindex $quota $i], [llength $waiting])}]
    lset quota $i [expr {[lindex $quota $i] - $take}]
    dict set inserted "$i $k" 1

    # Take the nearest waiting registers, in order from the link's start
    set chain [lindex $chains $i]
    lassign [lindex $chain $k] kind a
    lassign [lindex $chain [expr {$k + 1}]] kind b feed
    set run {}
    set from $a
    for {set n 0} {$n < $take} {incr n} {
      set nearest ""
      foreach inst $waiting {
        set distance [scan_distance $from $inst]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $inst]
        }
      }
      set inst [lindex $nearest 1]
      lappend run $inst
      set waiting [lsearch -all -inline -not -exact $waiting $inst]
      set from $inst
    }

    # Keep a synchronizer's first stage off the end of a run that leaves its branch
    # The next flip-flop would take its data through a lockup latch, and the
    # first stage must feed its second stage alone.
    set last [lindex $run end]
    if {[llength $run] > 1 && [string match *.stage1_q* [$last getName]] && [scan_branch $last] ne [scan_branch $b]} {
      set run [linsert [lrange $run 0 end-1] 0 $last]
    }

    # Stitch A, the run, then B
    set scan_enable [[$a findITerm SCE] getNet]
    set previous $a
    set link $feed
    foreach inst $run {
      [$inst findITerm SCE] connect $scan_enable
      set data [$inst findITerm SCD]
      $data disconnect
      if {[scan_branch $previous] ne [scan_branch $inst]} {
        set link [scan_lockup $previous $link $previous]
      }
      $data connect $link
      set link [[$inst findITerm Q] getNet]
      set previous $inst
      puts "ECO scan: [$inst getName] into chain $i after [$a getName]"
    }
    dict set eco_touched [$a getName] 1
    dict set eco_touched [$b getName] 1
    set data [$b findITerm SCD]
    $data disconnect
    if {[scan_branch $previous] ne [scan_branch $b]} {
      set link [scan_lockup $previous $link $previous]
    }
    $data connect $link
  }
}
if {[tcl::mathop::+ {*}$quota]} {
  error "scan: [tcl::mathop::+ {*}$quota] new registers are not stitched"
}
set chains [scan_trace]
set lengths {}
foreach chain $chains {
  set count 0
  foreach item $chain {
    if {[lindex $item 0] eq "flop"} {
      incr count
    }
  }
  lappend lengths $count
}
puts "ECO scan after: flip-flops per chain $lengths, $lockups lockup latches added"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 0.01 * $shortest} {
  error "scan: chains of $shortest to $longest flip-flops differ by more than 1%"
}

if {[info exists ::env(BHD_ECO_STOP)] && $::env(BHD_ECO_STOP) eq "edit"} {
  write_db $::env(BHD_ECO_DB)
  exit 0
}

# Legalize the new cells with every cell of 1.1 locked
# A cell of 1.1 that repair resized keeps its place, since sign-off's frozen
# placement counts it as moved otherwise. Where its new size runs into
# another cell of 1.1, a macro or the core's edge, it gets its old size back.
proc legalize_changed {} {
  set rows [dict create]
  set macros {}
  set resized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $box
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[dict get $::before $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  # Keep a resized cell inside its row, which ends at a macro's halo
  # Run 36 stopped on a hold buffer of 1.0 that the setup repair upsized past
  # a row's end (DPL-0004), since the cells of 1.1 are locked here.
  set spans [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach inst $resized {
    set box [$inst getBBox]
    set clash 1
    if {[dict exists $spans [$box yMin]]} {
      foreach span [dict get $spans [$box yMin]] {
        lassign $span x0 x1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
          set clash 0
        }
      }
    }
    foreach other [dict get $rows [$box yMin]] {
      lassign $other x0 x1 neighbour
      if {$neighbour ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        set clash 1
        break
      }
    }
    foreach macro $macros {
      if {[$macro xMin] < [$box xMax] && [$macro xMax] > [$box xMin] &&
          [$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin]} {
        set clash 1
      }
    }
    if {$clash} {
      $inst swapMaster [$::db findMaster [dict get $::before [$inst getName]]]
      incr restored
    }
  }
  # The lockup latches and their ties keep the places that reserve_lockups
  # gave them, and so stay beside their flip-flops through repair.
  set locked {}
  foreach inst [$::block getInsts] {
    if {([dict exists $::before [$inst getName]] ||
         ([string match scan_lockup_eco12_* [$inst getName]] && [info exists ::lockup_reserved] &&
          [lsearch -exact $::lockup_reserved $inst] >= 0)) &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "ECO legalize: [llength $resized] cells of 1.1 resized, $restored of them given their old size back"
}

# Reserve a place for each lockup latch beside its launching flip-flop
# Legalization moved a latch 38 um from its flip-flop in run 27, and in run 30
# a latch still stood 23 um away after the latches, and then their new
# flip-flops, were legalized again one by one, since the rows around the new
# counters are full once the other new cells are in. Each latch and its tie,
# with its launching flip-flop where that flip-flop is new, now take the
# nearest free run of sites in one row, among the cells of 1.1 alone, and stay
# there (FIRM) while the other new cells are legalized around them.
proc row_obstacles {{every 0} {skip {}}} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
  }
  set taken [dict create]
  foreach item $rows {
    dict set taken [lindex $item 0] {}
  }
  set boxes {}
  foreach inst [$::block getInsts] {
    if {$every ? [dict exists $skip [$inst getName]] : ![dict exists $::before [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
      }
      lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {[dict exists $taken $y0]} {
      dict lappend taken $y0 [list $x0 $x1]
    } else {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach item $rows {
    lassign $item ry0 ry1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < $ry1 && $y1 > $ry0} {
        dict lappend taken $ry0 [list $x0 $x1]
      }
    }
  }
  return [list $rows $taken]
}

# The free run of sites of one row nearest a point, for a width
# Returns the cost (distance of the run's centre from the point), the run's
# x and y and its row, or nothing within reach.
proc free_spot {rows taken width tx ty reach} {
  set best ""
  foreach item $rows {
    lassign $item ry0 ry1 rx0 rx1 row
    if {abs(($ry0 + $ry1) / 2.0 - $ty) > $reach} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set spans [lsort -integer -index 0 [dict get $taken $ry0]]
    set free_from $rx0
    foreach span [concat $spans [list [list $rx1 $rx1]]] {
      lassign $span s0 s1
      # Free sites from free_from to s0
      set lo [expr {$origin + int(ceil(double($free_from - $origin) / $site)) * $site}]
      set hi [expr {$origin + int(floor(double($s0 - $width - $origin) / $site)) * $site}]
      if {$hi >= $lo} {
        set x [expr {$tx - $width / 2.0}]
        set x [expr {$origin + int(round(($x - $origin) / $site)) * $site}]
        set x [expr {max($lo, min($hi, $x))}]
        set cost [expr {abs($x + $width / 2.0 - $tx) + abs(($ry0 + $ry1) / 2.0 - $ty)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $ry0 $row]
        }
      }
      set free_from [expr {max($free_from, $s1)}]
    }
  }
  return $best
}

proc reserve_lockups {} {
  lassign [row_obstacles] rows taken
  set reach [expr {30.0 * $::dbu}]
  set reserved {}
  foreach latch [$::block getInsts] {
    if {![string match scan_lockup_eco12_* [$latch getName]] || [string match *_tie [$latch getName]]} continue
    set launch [dict get $::lockup_launch [$latch getName]]
    set tie [$::block findInst "[$latch getName]_tie"]
    set new_launch [expr {![dict exists $::before [$launch getName]]}]
    # A new flip-flop is already part of a reserved pair when it captures
    # from another latch; it then stays where that pair put it.
    if {$new_launch && [lsearch -exact $reserved $launch] >= 0} {
      set new_launch 0
    }
    set cells [expr {$new_launch ? [list $launch $latch $tie] : [list $latch $tie]}]
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [eco_center $launch] tx ty
    set best [free_spot $rows $taken $width $tx $ty $reach]
    if {$best eq "" || [lindex $best 0] > $reach} {
      puts "ECO lockup: no free sites within 30 um for [$latch getName]"
      continue
    }
    lassign $best cost x y row
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend reserved $inst
      set next [expr {$x + [[$inst getMaster] getWidth]}]
      dict lappend taken $y [list $x $next]
      set x $next
    }
  }
  set ::lockup_reserved $reserved
  puts "ECO lockup: [llength $reserved] cells placed beside their launching flip-flops"
}

reserve_lockups

legalize_changed
foreach inst $lockup_reserved {
  $inst setPlacementStatus PLACED
}

# Put each latch that found no free sites beside its launching flip-flop
# Such a latch starts where that flip-flop stands, and the latches and their
# ties are legalized alone; then a new launching flip-flop that stayed away
# is brought to its latch.
proc place_lockups {} {
  set free {}
  foreach latch [$::block getInsts] {
    if {![string match scan_lockup_eco12_* [$latch getName]] || [string match *_tie [$latch getName]]} continue
    if {[lsearch -exact $::lockup_reserved $latch] >= 0} continue
    set launch [dict get $::lockup_launch [$latch getName]]
    lassign [eco_center $launch] x y
    set tie [$::block findInst "[$latch getName]_tie"]
    foreach inst [list $latch $tie] {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      lappend free $inst
    }
  }
  if {![llength $free]} {
    return
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $free $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Bring a new launching flip-flop to its latch where the latch stayed away
  # The rows around the new counters are full, and one latch landed 32 um
  # from its flip-flop in a trial of run 29.
  set movers {}
  foreach latch $free {
    if {[string match *_tie [$latch getName]]} continue
    set launch [dict get $::lockup_launch [$latch getName]]
    if {[dict exists $::before [$launch getName]]} continue
    if {[scan_distance $latch $launch] <= 10.0 * $::dbu} continue
    lassign [eco_center $latch] x y
    $launch setLocation [expr {int($x)}] [expr {int($y)}]
    $launch setPlacementStatus PLACED
    lappend movers $launch
  }
  if {[llength $movers]} {
    set locked {}
    foreach inst [$::block getInsts] {
      if {[lsearch -exact $movers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

place_lockups
foreach latch [$block getInsts] {
  if {![string match scan_lockup_eco12_* [$latch getName]] || [string match *_tie [$latch getName]]} continue
  set launch [dict get $lockup_launch [$latch getName]]
  puts [format "ECO lockup: %s %.1f um from %s" [$latch getName] [expr {[scan_distance $latch $launch] / $dbu}] [$launch getName]]
}
if {[info exists ::env(BHD_ECO_STOP)] && $::env(BHD_ECO_STOP) eq "place"} {
  write_db $::env(BHD_ECO_DB)
  exit 0
}

# Take up every signal wire for global routing and repair
# Both need a global route of every net (see the saved wires above): repair
# reads the new logic from global routes, because placement estimates missed
# the detours of the crowded register unit and the first two trials routed
# 1.6 ns worse than they repaired.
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
global_route -congestion_iterations 100 -verbose

# Hold the cells and nets of 1.1 for repair
# Cells and nets of 1.1 that the edit did not touch are held, so that the
# estimates move nothing that sign-off passed at 1.1. Every cell on a net
# that the edit joined stays free, so that repair can buffer that net, which
# moves its old loads too.
proc hold_old_cells {} {
  set held_cells 0
  set held_nets 0
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && ![dict exists $::eco_touched [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held_cells
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set old 1
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $::before $name] || [dict exists $::eco_touched $name]} {
        set old 0
        break
      }
    }
    if {$old} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  foreach net [$::block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr held_cells -1
      }
    }
  }
  puts "ECO repair: $held_cells cells and $held_nets nets of 1.1 held"
}

proc release_cells {} {
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

# Repair the new logic on its global routes
# Pin swaps and gate clones are left out: they reconnect pins on nets of 1.1
# that are held, which stopped run 28's first repair with ODB-0372.
estimate_parasitics -global_routing
hold_old_cells
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -verbose

# Repair hold with a delay cell at each failing endpoint, as release 1.1 did
# The macro pins hold for 0.3 to 0.8 ns and their setup paths have several ns
# to spare; a flip-flop endpoint gets the cell only with 1 ns of setup slack.
set hold_margin 0.05
for {set round 1} {$round <= 4} {incr round} {
  set fixed 0
  set pins [lmap end [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1] { $end pin }]
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set setup [get_property $pin slack_max]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isDoNotTouch]} continue
    if {![[$inst getMaster] isBlock] && (![string is double -strict $setup] || $setup < 1.0)} continue
    set iterm [sta::sta_to_db_pin $pin]

    # Leave a pin on a held net of 1.1 to the closing rounds, which release
    # every net; insert_buffer stops on it (RSZ-3017 in run 42)
    if {[[$iterm getNet] isDoNotTouch]} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd1_1 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "hold_eco12_${round}_$fixed"
    incr fixed
  }
  puts "ECO hold round $round: $fixed delay cells"
  if {!$fixed} break
}
repair_timing -hold -hold_margin $hold_margin -verbose
release_cells
report_state repaired

# Legalize what repair added or resized
global_route -start_incremental
legalize_changed
global_route -end_incremental

# Break long wires on the low layers with jumpers before detailed routing
# Jumpers add no cell; release 1.1's diodes no longer sit where new routes
# need them (run 18 added 148 diodes, 103 of them on nets that the edit did
# not touch). This runs on global routes, before the old wires come back,
# since the antenna repair reads detailed wires once any net has one.
repair_antennas -jumper_only

# Write back the wires of 1.1 into the nets that the ECO left as they were
# The antenna check leaves wires drawn from the global routes on some nets;
# read as routes, they gave 194,075 violations after three iterations and
# open nets in run 25 (whose saved wires had also lost their patch wires to
# the first extraction). So every wire is taken up first.
set leftover 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr leftover
  }
}
puts "ECO wires: $leftover wires from the antenna check taken up"
set replayed 0
set changed_nets 0
set failed_nets 0
dict for {name entry} $kept_wires {
  lassign $entry signature steps
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_signature $net] ne $signature} {
    incr changed_nets
    continue
  }
  if {[wire_replay $net $steps]} {
    incr replayed
  } else {
    incr failed_nets
  }
}
puts "ECO wires: $replayed of 1.1 written back, $changed_nets changed nets and $failed_nets that could not be written back left to the router"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_function_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the new wires
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# Pins that miss their slew or capacitance limit
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Give the driver of each such pin the next larger size of its cell
proc upsize_limit_drivers {} {
  set sizes [dict create]
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.*_)([0-9]+)$} [$master getName] -> family size]} {
        dict lappend sizes $family $size
      }
    }
  }
  set upsized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set drivers [dict create]
    foreach pin [limit_violators] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    if {![dict size $drivers]} break
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} continue
      set larger [lsort -integer [lmap other [dict get $sizes $family] {
        if {$other <= $size} continue
        set other
      }]]
      if {![llength $larger]} continue
      $inst swapMaster [$::db findMaster $family[lindex $larger 0]]
      incr upsized
    }
  }
  puts "ECO close: $upsized drivers of slew or capacitance misses upsized"
}

# Shorten delay cells on failing setup paths where hold allows
# Hold repair at 1.0 put delay cells on paths that had setup to spare. The
# new counters' write decode runs through two of them (1.52 ns together in
# run 21), whose own hold slack is over 0.6 ns, and repair never resizes
# them. A delay cell on a path short of the margin gets the shortest delay
# cell, and keeps it only if its hold slack stays at 0.1 ns or more.
proc shorten_delay_cells {margin} {
  set shortest [$::db findMaster sg13g2_dlygate4sd1_1]
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_dlygate4sd*_1 $master] && $master ne "sg13g2_dlygate4sd1_1"} {
        dict set cells [$inst getName] [list $inst $master [get_full_name [$pin instance]]/X]
      }
    }
  }
  set shortened 0
  dict for {name cell} $cells {
    lassign $cell inst master output
    $inst swapMaster $shortest
    set hold [get_property [sta::find_pin $output] slack_min]
    if {![string is double -strict $hold] || $hold < 0.1} {
      $inst swapMaster [$::db findMaster $master]
    } else {
      incr shortened
    }
  }
  puts "ECO close: $shortened of [dict size $cells] delay cells shortened"
}

# Master, place and the net of each pin of a cell
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
}

# Bring a lockup latch back beside its launching flip-flop after repair
# Repair may resize a new launching flip-flop, and legalization then moves it
# off its reserved place: in run 33, u_report.report_toggle grew to
# sg13g2_sdfrbpq_2 and ended 21.0 um (between outlines) from its latch,
# where the project allows 20. Each latch more than 10 um from its flip-flop,
# with its tie, takes the nearest free sites among all placed cells, and the
# closing round routes their nets again.
proc outline_gap {a b} {
  set p [$a getBBox]
  set q [$b getBBox]
  set dx [expr {max(0, [$p xMin] - [$q xMax], [$q xMin] - [$p xMax])}]
  set dy [expr {max(0, [$p yMin] - [$q yMax], [$q yMin] - [$p yMax])}]
  return [expr {hypot($dx, $dy) / $::dbu}]
}

proc lockups_far {} {
  set far {}
  foreach latch [$::block getInsts] {
    if {![string match scan_lockup_eco12_* [$latch getName]] || [string match *_tie [$latch getName]]} continue
    if {[outline_gap $latch [dict get $::lockup_launch [$latch getName]]] > 10.0} {
      lappend far $latch
    }
  }
  return $far
}

proc bring_lockups {} {
  set far [lockups_far]
  if {![llength $far]} {
    return
  }
  set skip [dict create]
  foreach latch $far {
    dict set skip [$latch getName] 1
    dict set skip "[$latch getName]_tie" 1
  }
  lassign [row_obstacles 1 $skip] rows taken
  foreach latch $far {
    set launch [dict get $::lockup_launch [$latch getName]]
    set tie [$::block findInst "[$latch getName]_tie"]
    set width [expr {[[$latch getMaster] getWidth] + [[$tie getMaster] getWidth]}]
    lassign [eco_center $launch] tx ty
    set best [free_spot $rows $taken $width $tx $ty [expr {30.0 * $::dbu}]]
    if {$best eq ""} {
      puts "ECO lockup: no free sites within 30 um for [$latch getName]"
      continue
    }
    lassign $best cost x y row
    foreach inst [list $latch $tie] {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set next [expr {$x + [[$inst getMaster] getWidth]}]
      dict lappend taken $y [list $x $next]
      set x $next
    }
    puts [format "ECO lockup: %s brought to %.1f um from %s" [$latch getName] [outline_gap $latch $launch] [$launch getName]]
  }
  check_placement -verbose
}

# Close timing on the extracted wires of the route
# Repair at global route reads the new carry chains short (run 18 routed
# 2.551 ns worse), and the nets that the ECO changed, or whose wire of 1.1
# could not be kept, are routed again, so paths with little slack can come
# out a few tens of ps short (run 19, which routed every net again: -0.065 ns
# on an FHT sign bit, whose nets came out 13% longer). Each round shortens
# delay cells, sizes cells, swaps pins and clones gates on the extraction of
# the last route, with a margin for what the new route loses (0.2 to 0.35 ns
# in run 21), and routes again only the nets of cells that changed. A cell of
# 1.1 that no longer fits gets its old size back in legalization. Buffer removal and
# buffering are left out: on the routed database the first crashed (signal
# 11 in rsz::Resizer::stitchTrees) and the second stopped on RSZ-0074.
# A hold miss of the route gets a delay cell at its endpoint, as before
# routing (run 28 routed 6 ps short on a new copy flip-flop of the register
# unit), and the route after the last round is judged again.
set closing_rounds 8
for {set round 1} {$round <= $closing_rounds + 1} {incr round} {
  read_corner_parasitics eco_route
  report_state "routed $round"
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 &&
      ![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count] &&
      ![llength [lockups_far]]} {
    break
  }
  if {$round > $closing_rounds} break
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [cell_state $inst]
  }
  global_route -start_incremental
  # Search each fast scene alone; run 29 aborted in OpenSTA (signal 6) at
  # this point with one search of every scene.
  set fixed 0
  set hold_pins [dict create]
  foreach scene {fast_014 fast_013} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
      dict set hold_pins [get_full_name [$end pin]] [$end pin]
    }
  }
  if {[dict size $hold_pins]} {
    foreach pin [dict values $hold_pins] {
      if {[$pin is_top_level_port]} continue
      set setup [get_property $pin slack_max]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[$inst isDoNotTouch]} continue
      if {![[$inst getMaster] isBlock] && (![string is double -strict $setup] || $setup < 1.0)} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd1_1 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "hold_eco12_close${round}_$fixed"
      incr fixed
    }
  }
  puts "ECO close round $round: $fixed hold delay cells"
  shorten_delay_cells 0.2
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
  upsize_limit_drivers
  legalize_changed
  bring_lockups

  # Route again every net of a cell that was resized, moved or had pins swapped
  set resized 0
  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [cell_state $inst]} continue
    incr resized
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "ECO close round $round: $resized cells resized, moved or swapped, [dict size $dirty] nets routed again"
  if {![dict size $dirty]} break
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
set gone 0
dict for {name master} $before {
  if {![string match sg13g2_fill_* $master] && [$block findInst $name] eq "NULL"} {
    incr gone
  }
}
puts "ECO cells: $changed added or resized, $gone removed"

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(BHD_ECO_DB)

# Write the chain order
set report [open $::env(BHD_CHAIN_ORDER) w]
puts $report "# Scan chains of [$block getName] after the release 1.2 ECO, traced by flow/eco_function.tcl"
puts $report "# Each chain runs from scan_in to scan_out. A line gives the position, the kind"
puts $report "# (flop, flop_fall for a falling-edge flip-flop, lockup), the instance and its"
puts $report "# centre in um. Shift cycles are the flip-flops less the falling-edge ones."
set i 0
foreach chain [scan_trace] {
  set lines {}
  set position 0
  set flops 0
  set latches 0
  set falling 0
  foreach item $chain {
    lassign $item kind inst
    lassign [eco_center $inst] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    if {$kind eq "lockup"} {
      incr latches
      lappend lines [format "  %4d lockup    %s %.2f %.2f" $position [$inst getName] $x $y]
      continue
    }
    if {[lindex [scan_branch $inst] 1] eq "fall"} {
      set kind flop_fall
      incr falling
    }
    lappend lines [format "  %4d %-9s %s %.2f %.2f" $position $kind [$inst getName] $x $y]
    incr flops
    incr position
  }
  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] flops %d lockups %d shift_cycles %d" \
    $i $i $i $flops $latches [expr {$flops - $falling}]]
  puts $report [join $lines "\n"]
  incr i
}
close $report

# Report with the new wires, and stop on what sign-off would fail
read_corner_parasitics eco_out
report_state end
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "ECO end: %d slew and %d capacitance misses, setup %.3f ns, hold %.3f ns" \
  $slew_misses $cap_misses $setup_slack $hold_slack]
if {$slew_misses || $cap_misses || $setup_slack < 0 || $hold_slack < 0} {
  error "ECO leaves setup, hold, slew or capacitance misses"
}
