# Histogrammer top-level sign-off of release 2.2, a metal-only change of 2.0
include = "signoff/hist_top.limits.toml"
design = "eco/design.json"

# The patched RTL's synthesis, against which equivalence is judged, and the
# layout after the change
[files]
synth = "build/hist_top_metal/synth.v"
def = "build/hist_top_metal/final.def"
gds = "build/hist_top_metal/final.gds"

# The change starts from the routed 2.0 top that make builds from the locked
# scripts. Its cells, fill, places, clock tree, pins and outline stay, and so
# does every shape from Metal5 up.
[frozen]
start = "build/hist_top/final.def"
keep = ["base_layers", "clock_tree", "pins", "ports", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.2 is a metal-only revision made from the 2.0 top's spare cells, with new wiring on Metal1 to Metal4 and Via1 to Via3"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# The code table's model is the patched bench's, which counts a BIST run only
# once it has ended
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/metal/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "hist_part"
lef = "build/hist_part/views/hist_part.lef"
gds = "build/hist_part/final.gds"
lib = { slow = "build/hist_part/views/hist_part_slow.lib", typical = "build/hist_part/views/hist_part_typ.lib", fast = "build/hist_part/views/hist_part_fast.lib" }

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/hist_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hist_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hist_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hist_top_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/hist_top_tap.sdc"]

# Resets
# Each pin asserts asynchronously and is released through its own synchronizer.
# In test mode the core reset bypasses its synchronizer under the tester's control.
[[crossing]]
scheme = "synchroniser"
from = ["tap_trst_n"]
to = ["u_regs.u_tap_reset_sync.meta"]
modes = ["func", "mbist", "tap"]
reason = "the TAP reset pin read as a level on core_clk, so that a core reset may close a raised TAP status view only while the TAP is held in reset too"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn", "tap_trst_n"]
modes = ["func", "mbist", "tap"]
reason = "outside reset pins, each with a reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn", "tap_trst_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester holds the resets static through shift and capture, and the core reset bypasses its synchronizer"

# The TAP's copy of the view valid is cleared while the core reset and the TAP
# reset are both asserted. The core's side of that clear comes from its reset
# synchronizer and may end on core_clk, with the synchronizer's first stage
# taking a valid that is still on its way, as a synchronizer does.
[[crossing]]
scheme = "reset"
from = ["u_core_reset.release_chain[1]"]
to = ["u_tap.u_valid_sync.meta", "u_tap.u_valid_sync.q"]
modes = ["func", "mbist", "tap"]
reason = "the core's asynchronous reset clears the TAP's valid synchronizer only together with the TAP reset, through the kit OR gate u_tap.u_valid_reset"

# APB and TAP handshakes
# Each side raises a level in its own flop, and the far side reads it through
# a two-flop synchronizer: APB request and acknowledge, the core's up status,
# the TAP's BIST launch and the core's status valid flag.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.up_seen_q", "u_apb.acknowledge_q", "u_apb.core_up_q", "u_tap.launch_q", "u_regs.view_valid_q", "u_tap.u_valid_sync.q"]
reason = "handshake levels, each from a flop into sync_2ff"

# Words that a handshake holds still
[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write_q", "u_apb.hold_addr_q", "u_apb.hold_wdata_q"]
reason = "the APB access waits in pclk flops from the request until the core's acknowledge comes back"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data_q", "u_apb.response_error_q"]
reason = "the core's answer is held from its acknowledge until pclk has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.view_done_q", "u_regs.view_busy_q", "u_regs.view_refused_q", "u_regs.view_fail_any_q", "u_regs.view_fail_q", "u_regs.view_address_q"]
to = ["u_tap.dr_q"]
reason = "the TAP copy of the BIST status changes only after the TAP has acknowledged that its valid flag fell, and Capture-DR takes it only while the flag is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained with their lockup latches after the first global placement, so the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the two low bits of the byte address are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan segment passes from pclk flops to core_clk flops, transparent while pclk is low, with RESET_B tied high"

# Supply drop, a goal of the project's own below the specification's 1.0%
# The figure is the worse of the two rails. Release 1.2 read 0.879% on VSS,
# where the spine's outer VSS straps reached no row, and 0.686% on VDD.
[[goal]]
figure = "ir_drop_pct"
max = 0.75

# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the change must touch: the 80 whose pins the edit changes,
# 57 routed again and 23 that keep their wires and gain a branch
# (runs/metal_2_2.rst)
[[goal]]
figure = "nets_rerouted"
max = 80
