# Liberty timing model of one mode at one corner

# Find the revision of the cell Liberty, for the model's comment
set cells $::env(HANDOFF_CELL_LIB)
set channel [open $cells]
set head [read $channel 4000]
close $channel
if {![regexp {revision\s*:\s*"\$Revision:\s*(\S+)} $head -> revision]} {
  error "model: no revision line in $cells"
}
puts "model: standard cells $cells, revision $revision"

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
puts "model: $::env(HANDOFF_SDC) with $::env(HANDOFF_SPEF)"

# Slack of the block in this session
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set file $::env(HANDOFF_LIB)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name bhd $file

# Declare the supplies as power and ground pins
# The model writes VDD and VSS as signal inputs, which a top netlist would
# leave unconnected.
set channel [open $file]
set text [read $channel]
close $channel
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "model: no nominal voltage in $file"
}
set count 0
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  incr count [regsub $pin $text $replacement text]
}
if {$count != 2} {
  error "model: found $count of the two supply pins in $file"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text

# Name the cell Liberty and its revision in the library comment
set comment "comment : \"standard cells [file tail $cells], revision $revision\";"
if {[regsub {\n  comment\s*:\s*"";} $text "\n  $comment" text] != 1} {
  error "model: no empty library comment in $file"
}

set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "model: wrote $file"
