# Agate-BHD release 1.2 sign-off configuration, Liberty 0.1.3
# The release 1.2 database of signoff/bhd_r12.toml, judged with the
# platform's standard-cell Liberty, revision 0.1.3, at every corner.
include = "signoff/bhd.limits.toml"
name = "bhd-r12-lib013"
design = "build/r12/final/design.json"
patience = 4

# The reference for equivalence is the 1.0 synthesis with the changed cones
# replaced from the synthesis of the patched RTL (scripts/eco_diff.py), so
# that the logic that did not change is compared with the netlist it was
# built from, with the request word's reset moved as on the routed database
# (scripts/eco_tap_word_synth.py).
[files]
synth = "build/r12/eco/bhd_r12_final_synth.v"
odb = "build/flow/orfs/results/ihp-sg13g2/bhd/r12/6_final.odb"
gds = "build/flow/orfs/results/ihp-sg13g2/bhd/r12/6_final.gds"

# The ports, pins, outline and clock tree stay those of 1.1. The logic
# changes by design, and equiv and rtl judge it. Placement is left out
# because the edit removes the cells of the old cones; the goals below hold
# every other cell in place.
[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/bhd/r11/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.report_count_q*", "u_regs.detect_count_q*", "u_regs.report_seen_q*", "u_regs.detect_seen_q*",
          "u_regs.*_seen_high_q*", "u_report.report_toggle*", "u_report.detect_toggle*", "u_report.lost_toggle_high*",
          "u_capture.*_toggle_high*", "u_search.late_toggle_high*", "u_apb_port_reset_sync.*", "u_tap_cdc.sent_q*",
          "scan_lockup_eco12_*", "clkbuf_eco12_*"]
reason = "release 1.2 adds 51 registers on leaves of their own (clkbuf_eco12_*) and lockup latches as new clock sinks; no clock cell of 1.1 changes"

# From the plan of the change: 1,269 cells from the edit list and two cells
# for each of the 10 lockup latches, with room for repair (run 38's repair
# and closing rounds added 216); the 760 cells of the old cones behind the
# moved endpoints; no other cell moves than the five drivers that the diode
# stage's closing stage upsizes or buffers. The antenna diodes are not
# counted as added cells.
[[goal]]
figure = "cells_added"
max = 1700

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "cells_moved"
max = 5

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The patched bench plants a stuck bit in the metric banks' model (row 500,
# which the search never uses), so that MBIST must find it
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "build/r12/final/tb/sram_2p_stuck_bit.v"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# One SDC per mode; func is the main mode
[[mode]]
name = "func"
sdc = ["constraints/bhd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhd_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bhd_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bhd_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/bhd_tap.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are added by the flow; the RTL ties scan_out low and leaves scan_in unread"

# Five TopMetal1 taps a rail from the chip's TopMetal2 straps (flow/power_pins.tcl)
[power]
mode = "func"
workload = "test=workload"
from_ns = "search_start_ns"
to_ns = "search_end_ns"
sources.VDD = [["TopMetal1", 381.885, 1513.980], ["TopMetal1", 1145.655, 1513.980], ["TopMetal1", 1909.425, 1513.980], ["TopMetal1", 745.585, 13.140], ["TopMetal1", 1509.355, 13.140]]
sources.VSS = [["TopMetal1", 763.770, 1489.980], ["TopMetal1", 1527.540, 1489.980], ["TopMetal1", 363.700, 37.140], ["TopMetal1", 1127.470, 37.140], ["TopMetal1", 1891.240, 37.140]]

# Lockup latches of the scan chains (flow/scan_stitch.tcl)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes from one clock, or one clock gate's branch, to another"

# Outputs that the interface fixes: reserved report bits, and bit 9 of the
# noise floor, which the window mean (at most 316) never reaches
[[allow]]
what = "constant_output"
names = ["rpt_data[19]", "rpt_data[49]", "rpt_data[50]", "rpt_data[51]", "rpt_data[52]", "rpt_data[53]", "rpt_data[54]", "rpt_data[55]"]
reason = "rpt_data[55:49] are reserved zeros in the report layout, and the noise floor cannot exceed 316, so its bit 9 (rpt_data[19]) stays 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, so address bits 1:0 are ignored; the APB slave takes an access in its setup phase and holds apb_pready low until the answer, so it needs no apb_penable"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.ack_q", "u_apb_cdc.req_q", "u_tap_cdc.ack_q", "u_tap_cdc.req_q"]
reason = "request and acknowledge flags of the four-phase handshakes, each into a two-flop bhd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.dst_request", "u_tap_cdc.dst_request"]
to = ["u_regs.request_q"]
reason = "request word, held from before the request flag rises until the handshake ends, and taken when the synchronized request flag rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.src_response"]
to = ["u_apb.apb_pslverr", "u_apb.prdata_q"]
reason = "response word, held by the core from before the acknowledge rises until the request falls, and taken when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_tap_cdc.src_response"]
to = ["u_tap.dr_q", "u_tap.snapshot_q"]
reason = "MBIST status snapshot, held by the core while the acknowledge is high, and taken when the synchronized acknowledge is seen"

# Resets. The core's and the TAP's synchronizers, the port synchronizer of
# presetn and the tck side's synchronizer of the core reset assert at once and
# release after two edges. The pclk synchronizers of the APB crossing sample
# their reset as data, so that they assert in step with pclk as well.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q", "u_tck_core_reset_sync.stage1_q", "u_tck_core_reset_sync.stage2_q"]
reason = "core reset, released in core_clk, and seen in tck at once, so that a TAP request is withdrawn whether tck runs or not"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_pclk_core_reset_sync.stage1_q"]
reason = "core reset as the pclk half of the APB crossing sees it, sampled as data so that it asserts in step with pclk, and waiting accesses end"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_port_reset_sync.stage1_q", "u_apb_port_reset_sync.stage2_q"]
reason = "APB reset of the flip-flops that drive apb_pready and apb_pslverr, released in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_q"]
reason = "APB reset of the rest of the APB side, sampled as data so that it asserts in step with pclk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset_sync.stage1_q", "u_tap_reset_sync.stage2_q"]
reason = "TAP reset, asserted at once as IEEE 1149.1 requires, released in tck"
