# Standard-cell power over one activity window

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(POWER_CORNER)

# Design
if {[info exists ::env(POWER_DB)]} {
  read_db $::env(POWER_DB)
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $::env(POWER_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}
read_liberty $::env(POWER_CELL_LIBERTY)
foreach macro $::env(POWER_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
if {![info exists ::env(POWER_DB)]} {
  read_verilog $::env(POWER_NETLIST)
  link_design bhd
}
read_sdc constraints/bhd_func.sdc

# Parasitics
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics: SPEF $::env(POWER_SPEF)"
} elseif {[info exists ::env(POWER_DB)]} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
} else {
  puts "parasitics: none, pin loads only"
}

# Activity and power
read_saif -scope bhd_tb/dut $::env(POWER_SAIF)
report_activity_annotation
report_power
report_power -format json -digits 6 > $::env(POWER_JSON)
puts "power report written"
