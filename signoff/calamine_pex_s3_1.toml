include = "signoff/calamine_pex_s3.limits.toml"
name = "calamine_pex_s3_1"
design = "s3_1/design.json"
patience = 4

[files]
synth = "build/s3_1/synth/calamine_pex.v"
def = "build/s3_1/flow/final.def"
gds = "build/s3_1/flow/final.gds"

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
start = "build/s3/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "S3.1 is laid out anew from the RTL of S3 with the writer's restart after an input error repaired; the neighbours see the same ports, pins, pin order and outline as S3's"
