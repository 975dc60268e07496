include = "signoff/padstow_ifr.limits.toml"
design = "design.json"

[vars]
layout = "build/padstow_ifr/final"

[files]
synth = "build/padstow_ifr/synth/padstow_ifr.v"
def = "$layout/padstow_ifr.def"
gds = "$layout/padstow_ifr.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/padstow_ifr.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/padstow_ifr.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement, which rewires the scan outputs that the RTL ties low"
