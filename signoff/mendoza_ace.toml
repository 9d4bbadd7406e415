include = ["signoff/mendoza_ace.limits.toml", "signoff/mendoza_ace.common.toml"]
design = "design.json"
patience = 4

[vars]
odb = "build/final/mendoza_ace.odb"

[files]
synth = "build/synth/mendoza_ace.v"
odb = "$odb"
gds = "build/final/mendoza_ace.gds"
