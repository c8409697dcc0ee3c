include = "signoff/calamine_pex.limits.toml"
name = "calamine_pex_1_1"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/calamine_pex.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The kit's density rules run on the filled GDS
[decks]
density = true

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

# Crossings between clk and apb_pclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_enable", "u_config_cdc.config_ack", "u_config_cdc.config_req", "u_config_cdc.event_ack", "u_config_cdc.event_req"]
reason = "ENABLE crosses as a level, and the configuration round and every event channel as four-phase request and acknowledge, each through a two-flop pex_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_1", "u_reset_sync.stage_2"]
modes = ["func"]
reason = "the compute reset is asserted asynchronously and released through pex_reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stage_1", "u_apb_reset_sync.stage_2"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through pex_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.config_hold"]
to = ["u_config_cdc.config_carrier", "u_config_cdc.config_floor"]
reason = "the LEVELS hold register is loaded before the APB side raises its acknowledge and stays unchanged while the request is high; the compute side captures it only after the synchronized acknowledge"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal2", "TopVia2"]
# The first 37 are gates of the old read data and error cones that nothing
# reads once the new cones drive those registers, and the ECO sweeps them.
# The last is the new SATURATED flop, the one sink that the apb_pclk tree
# gains.
except = [
    "_067726_", "_067730_", "_067740_", "_067741_", "_068672_", "_068673_",
    "_076923_", "_081283_", "_081284_", "_081285_", "_081287_", "_081288_",
    "_088219_", "_088220_", "_088221_", "_088224_", "_088226_", "_088457_",
    "_088458_", "_089474_", "_089942_", "_089943_", "_089944_", "_089945_",
    "_089946_", "_093107_", "_093108_", "_093109_", "_094737_", "_094738_",
    "_094739_", "_094740_", "_094745_", "_094746_", "_101269_", "_101270_",
    "_101271_",
    "u_apb_regs.status[3]$_DFF_PP0_",
]
reason = "version 1.1 is an ECO on the routed layout of version 1.0; the swept cells of the replaced cones and the new flop on the apb_pclk tree are the only changes allowed to placement and the clock tree"

# Size of the ECO, derived in runs/eco-1.rst
[[goal]]
figure = "cells_added"
max = 110

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
