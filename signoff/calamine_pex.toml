include = "signoff/calamine_pex.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/calamine_pex.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/calamine_pex_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/calamine_pex_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
