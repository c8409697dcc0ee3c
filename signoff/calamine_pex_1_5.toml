include = "signoff/calamine_pex.limits.toml"
name = "calamine_pex_1_5"
design = "v1_4/design.json"
patience = 4

[files]
synth = "build/v1_4/synth/calamine_pex.v"
def = "build/v1_5/flow/final.def"
gds = "build/v1_5/flow/final.gds"

# The kit's density rules run on the filled GDS
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/calamine_pex_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/calamine_pex_1_3_shift.sdc"]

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

# In the shift mode test_mode bypasses both reset synchronizers, and with
# scan_en free the functional paths behind them are live in capture
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "under test_mode the compute reset bypasses pex_reset_sync and reaches every clk register straight from its pin; the tester holds it high while either test clock runs"

[[crossing]]
scheme = "other"
from = ["apb_presetn"]
modes = ["shift"]
reason = "under test_mode the APB reset bypasses pex_reset_sync and reaches every apb_pclk register straight from its pin; the tester holds it high while either test clock runs"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.config_hold"]
to = ["u_config_cdc.config_carrier", "u_config_cdc.config_floor"]
reason = "the LEVELS hold register is loaded before the APB side raises its acknowledge and stays unchanged while the request is high; the compute side captures it only after the synchronized acknowledge"

[frozen]
start = "build/v1_4/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "version 1.5 is a metal-only change of the released layout of version 1.4: the two spare flops that carry error_echo and slot_short join the scan chains through wires alone, and every cell stays in its place"

# Power on the workload, against version 1.2's goal, which 1.3 also met
[[goal]]
figure = "power_mw"
max = 123
