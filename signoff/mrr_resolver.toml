include = "signoff/mrr_resolver.limits.toml"
design = "designs/mrr_resolver.json"
patience = 2

[vars]
# Another routed database of the flow, for the correlation tables
database = "final"

[files]
synth = "build/mrr_resolver/synth.v"
odb = "build/mrr_resolver/$database.odb"
gds = "build/mrr_resolver/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrr_resolver.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrr_resolver.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mrr_resolver.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mrr_resolver.mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's FIFO SRAM, simulated by the top's bench that tests the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The coefficient port carries the six coefficients of the largest filter (12 taps); at 6 taps three are used.
[[allow]]
what = "unread_input"
names = ["cfg_coef[12]", "cfg_coef[13]", "cfg_coef[14]", "cfg_coef[15]", "cfg_coef[16]", "cfg_coef[17]", "cfg_coef[18]", "cfg_coef[19]", "cfg_coef[20]", "cfg_coef[21]", "cfg_coef[22]", "cfg_coef[23]"]
reason = "COEF holds six 4-bit coefficients for the largest planned filter; with TAPS = 6 the filter reads the first three, so cfg_coef[23:12] is unread by design"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps every flop for its scan twin and stitches four chains after synthesis"

[[timing.port]]
name = ["pwr_clk_en"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["west_en", "east_en"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["hist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10
