include = "signoff/padstow_ifr.limits.toml"
design = "design.json"

[files]
synth = "build/padstow_ifr/synth/padstow_ifr.v"
def = "build/padstow_ifr/final/padstow_ifr.def"
gds = "build/padstow_ifr/final/padstow_ifr.gds"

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
