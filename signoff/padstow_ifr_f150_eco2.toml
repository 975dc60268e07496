include = "signoff/padstow_ifr_f150.limits.toml"
design = "f150_eco2/design.json"

[vars]
level = "build/padstow_ifr_f150_eco2"
layout = "$level/final"

[files]
synth = "$level/synth/padstow_ifr_f150.v"
def = "$layout/padstow_ifr_f150.def"
gds = "$layout/padstow_ifr_f150.gds"

# RELEASE 1.3 FROZEN
# The level is a drop-in for release 1.3: its die, its pins and their order stay as they are in release
# 1.3's final layout. All inside the outline is laid out again.
[frozen]
start = "build/padstow_ifr_f150/final/padstow_ifr_f150.def"
keep = ["pins", "pin_order", "outline"]
reason = "pins, pin_order, outline: from release 1.7 the level implements release 1.4's 150 MHz RTL with the release 1.7 fixes again from synthesis on release 1.3's floorplan, so that it drops into release 1.3's place; the cells, wires and trees inside the outline are new, and the goals on placement and the clock tree that an ECO would carry do not apply"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/padstow_ifr_f150.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/padstow_ifr_f150.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement, which rewires the scan outputs that the RTL ties low"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_core_reset_sync.hold1"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously and is released through the core's reset synchronizer; its second chain (hold1, then hold2 without a clear) gives the reset of the SRAM pin registers, which asserts at the first clock edge after the fall and is released with the core reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "the ring reset pin asserts asynchronously and is released through the ring node's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level", "u_ring_node.req_level"]
reason = "the two levels of the four-phase ring handshake, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_ring_node.u_core_reset_sync.stage1"]
reason = "the ring node sees the core's reset state through a two-stage synchronizer and answers with an error while it is low"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "response words held stable by the core from the rise to the fall of the acknowledge level, taken by the ring node only after its synchronized acknowledge has risen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
reason = "request words held stable by the ring node from the rise of the request level to the fall of the acknowledge, copied by the core only after its synchronized request has risen"
