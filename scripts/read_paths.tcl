# SRAM read paths

# Worst setup slack from each macro's clock to its read registers, in func at
# the slow corner with extracted parasitics and the 5% derates

# Find the standard cells in STDCELL_LIB_DIR, which make sets
if {![info exists ::env(STDCELL_LIB_DIR)] || $::env(STDCELL_LIB_DIR) eq ""} {
  puts "read-paths: STDCELL_LIB_DIR is not set"
  exit 1
}
set liberty [file normalize $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib]
if {![file isfile $liberty]} {
  puts "read-paths: standard-cell Liberty $liberty does not exist (STDCELL_LIB_DIR=$::env(STDCELL_LIB_DIR))"
  exit 1
}
set stream [open $liberty]
set head [read $stream 4000]
close $stream
if {![regexp {revision\s*:\s*"\$Revision:\s*(\S+)} $head -> revision]} {
  puts "read-paths: $liberty has no revision line in its header"
  exit 1
}
puts "read-paths: standard cells $liberty (revision $revision)"

read_db $::env(READ_DB)
read_liberty $liberty
foreach macro $::env(READ_MACROS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc constraints/bhd_func.sdc
read_spef $::env(READ_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Stop on parasitics that belong to another database
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "read-paths: no annotation count in: $annotation"
  exit 1
}
set nets [llength [get_nets -hierarchical *]]
puts "read-paths: $unannotated of $nets drivers without parasitics"
if {$unannotated > 0.01 * $nets} {
  puts "read-paths: the SPEF does not belong to this database"
  exit 1
}

# One line a macro
set found 0
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  set registers [get_cells -quiet "[string range $name 0 end-8].dout_q*"]
  set paths [find_timing_paths -from [get_pins $name/*CLK*] -to $registers -path_delay max -group_path_count 1]
  if {![llength $registers] || ![llength $paths]} {
    puts "read-paths: $name has no path to its read registers"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "read path %-36s registers %2d slack %6.3f ns to %s" $name [llength $registers] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  incr found
}
if {$found != 10} {
  puts "read-paths: $found macros, not 10"
  exit 1
}
puts "read-paths: PASS"
