include = ["signoff/mrr_top.limits.toml", "signoff/decks/$decks.toml"]
design = "designs/mrr_top.json"
patience = 4

[files]
synth = "build/mrr_top/synth.v"
odb = "build/mrr_top/$database.odb"
gds = "build/mrr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrr_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mrr_top.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mrr_top.mbist.sdc"]

# The top with its four partitions holds about 76,000 cells. The kit's extra rules run on one core and take hours at
# this size, so the top runs the main deck, as a release run of a design over 10,000 cells does. Run them alone with
# -D decks=extra.
[vars]
# Another routed database of the flow, for the correlation tables
database = "final"
decks = "main"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "mrr_resolver"
lef = "build/mrr_resolver/abstract/mrr_resolver.lef"
gds = "build/mrr_resolver/final.gds"
lib = { slow = "build/mrr_resolver/abstract/mrr_resolver_slow.lib", typical = "build/mrr_resolver/abstract/mrr_resolver_typ.lib", fast = "build/mrr_resolver/abstract/mrr_resolver_fast.lib" }

# Clock-domain crossings and asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_test.u_core_reset_sync.q", "u_test.u_core_reset_sync.stage1"]
modes = ["func", "mbist"]
reason = "the core reset is released through the two-stage synchronizer in mrr_test_ctrl"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_test.u_apb_reset_sync.q", "u_test.u_apb_reset_sync.stage1"]
modes = ["func", "mbist"]
reason = "the APB reset is released through the two-stage synchronizer in mrr_test_ctrl"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset directly, holds it still during shift and pulses it only in a reset capture, in which no clock pulses"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack", "u_config.reload_needed", "u_config.request"]
reason = "four-phase request and acknowledge of the configuration transfer, each through mrr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.transfer"]
to = ["u_config.shadow"]
reason = "the transfer register holds still from the request until the acknowledge, and the core loads its shadow registers only on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps the top's flops for scan twins and stitches chains 16 to 19 after synthesis"

[[timing.port]]
name = ["core_rst_n", "apb_presetn"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10
