# Agate-BHD generic netlist for the logic difference
# The same coarse synthesis as the flow, stopped before ABC, so that the
# structure still follows the RTL and ABC's choices elsewhere do not show.
yosys -import

set lib $::env(ECO_LIB)
foreach file [list $lib {*}$::env(ECO_MACRO_LIBS)] {
  read_liberty -lib $file
}
read_rtlil $::env(ECO_RTLIL)
hierarchy -check -top bhd

set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$extra_map
synth -top bhd -run fine: -noabc {*}$extra_map
chformal -remove
delete t:\$print
renames -wire
opt -purge
techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
dfflibmap -liberty $lib -dont_use sg13g2_dfrbp_1 -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_dfrbp_2
opt
setundef -zero
splitnets
opt_clean -purge
write_verilog -noattr -noexpr $::env(ECO_OUT)
