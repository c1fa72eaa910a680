include = "signoff/etamine_sld.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/etamine_sld/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/etamine_sld/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/etamine_sld/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset into the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode rst_n drives the pipeline reset directly, under the tester's control"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the eight chains are inserted after synthesis"

[power]
workload = "test=workload"
