include = ["signoff/mendoza_ace.limits.toml", "signoff/mendoza_ace.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/mendoza_ace.v"
odb = "build/fill/tree/build/final/mendoza_ace.odb"
gds = "build/fill/tree/build/final/mendoza_ace.gds"

# the filled database is the release; its metal, Activ and GatPoly fill are held to the kit's density rules
[decks]
density = true
