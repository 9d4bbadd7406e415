include = ["signoff/mendoza_ace.limits.toml", "signoff/mendoza_ace.common.toml"]
design = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/eco1/synth/mendoza_ace.v"
odb = "build/eco1/tree/build/final/mendoza_ace.odb"
gds = "build/eco1/tree/build/final/mendoza_ace.gds"

# the routed database of release 1.1 is the start
[frozen]
start = "build/final/mendoza_ace.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["FILLER_*"]
reason = "the ECO takes the filler out to find free sites beside the register block and fills the rows again afterwards, so filler cells move and are removed; no other cell does"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# twice the ECO's own estimate of 20 cells
[[goal]]
figure = "cells_added"
max = 40
