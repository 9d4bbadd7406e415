include = ["signoff/mendoza_ace.limits.toml", "signoff/mendoza_ace.common.toml"]
design = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/eco1/synth/mendoza_ace.v"
odb = "build/fill/tree/build/final/mendoza_ace.odb"
gds = "build/fill/tree/build/final/mendoza_ace.gds"

# the filled database of ECO 1 is the release; its metal, Activ and GatPoly fill are held to the kit's density rules
[decks]
density = true

# the routed database of release 1.1 is the start
# Filler needs no except entry: an entry for FILLER_* failed the check as matching no change, since the
# check leaves filler out of the placement that it compares.
[frozen]
start = "build/final/mendoza_ace.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# twice the ECO's own estimate of 21 cells (runs/eco1.rst)
[[goal]]
figure = "cells_added"
max = 42
