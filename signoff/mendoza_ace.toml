include = "signoff/mendoza_ace.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/mendoza_ace.v"
odb = "build/final/mendoza_ace.odb"
gds = "build/final/mendoza_ace.gds"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, and functional mode holds scan_en and scan_mode low"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.57]
output_ns = [0.0, 3.57]
