# Static IR drop in one mode

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(IR_CORNER)
set work $::env(IR_WORK)

# Design and libraries
read_db $::env(IR_DB)
read_liberty $::env(IR_CELL_LIBERTY)
foreach macro $::env(IR_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Mode constraints on the built tree, then parasitics
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
foreach clock {core_clk pclk tck} {
  puts [format "clock %s period %.3f" $clock [get_property [get_clocks $clock] period]]
}

# Activity and power
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
report_activity_annotation
report_power
report_power -format json -digits 6 > $work/power.json
puts "power report written"

# Add up the instance powers that the grid analysis will load
set instances {}
set total 0.0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {$power > 0.0} {
    lappend instances [[sta::sta_to_db_inst $inst] getName] $power
    set total [expr {$total + $power}]
  }
}
puts [format "instance power %.6e W over %d instances" $total [expr {[llength $instances] / 2}]]

# Macro outlines, for locating the worst drop
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  puts [format "macro %s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set die [$block getDieArea]
puts [format "die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Grid resistance from the kit's technology LEF. The database carries the
# flow's set_layer_rc values instead (2 ohm vias against the kit's 20), and
# the grid analysis takes those first.
set tech [ord::get_db_tech]
set stream [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
while {[gets $stream line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> value]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set_layer_rc -layer $layer -resistance [expr {$value / $width / 1000.0}]
    puts "resistance $layer $value ohm per square"
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    if {[[$tech findLayer $layer] getType] eq "CUT" && $layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$value / 1000.0}]
      puts "resistance $layer $value ohm per cut"
    }
  }
}
close $stream

# Sources: every tap named for the rail must lie on one of its TopMetal1 pins
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set top_layer [$tech findLayer TopMetal1]
foreach {net points} $::env(IR_SOURCES) {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "the database has no $net pin"
  }
  set lines {}
  foreach point $points {
    lassign $point x y
    set size 0.0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $top_layer} continue
        if {$x * $dbu < [$box xMin] || $x * $dbu > [$box xMax] || $y * $dbu < [$box yMin] || $y * $dbu > [$box yMax]} continue
        set size [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
      }
    }
    if {$size == 0.0} {
      error "source $net ($x, $y) lies on no TopMetal1 pin of $net"
    }
    lappend lines [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
    puts [format "source %s %.3f %.3f size %.3f" $net $x $y $size]
  }
  set file [open $work/$net.vsrc w]
  puts $file [join $lines \n]
  close $file
}

# Grid analysis at the mode's power
foreach net {VDD VSS} {
  puts "grid $net at the mode's power"
  analyze_power_grid -net $net -vsrc $work/$net.vsrc
}

# Grid analysis at the scaled power. The analysis adds the power set here to
# each instance's own, so only the excess over 1.0 is set.
set excess [expr {$::env(IR_SCALE) - 1.0}]
foreach {name power} $instances {
  set_pdnsim_inst_power -inst $name -power [expr {$excess * $power}]
}
foreach net {VDD VSS} {
  puts "grid $net at $::env(IR_SCALE) times the mode's power"
  analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.voltage.csv
}
puts "grid analysis done"
