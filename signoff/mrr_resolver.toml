include = "signoff/mrr_resolver.limits.toml"
design = "designs/mrr_resolver.json"
patience = 2

[files]
synth = "build/mrr_resolver/1_synth.v"
odb = "build/mrr_resolver/6_final.odb"
gds = "build/mrr_resolver/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrr_resolver.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrr_resolver.shift.sdc"]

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
