include = "signoff/ingleton_rar.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ingleton_rar.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/ingleton_rar.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ingleton_rar.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
