# Gafftopsail-SRA sign-off of release 1.4, the lost-strip flag in metal alone
# It is run from the root of the change's patched copy (make lost-signoff), whose design files, bench and
# layout are those of release 1.4, and it judges the changed database against release 1.3's final database
# with its fill.
include = ["signoff/sra.toml"]
name = "sra-lost"

# The change takes spare cells and reroutes nets on the routing layers, and keeps every cell, fill included,
# in its place
[frozen]
start = "build/start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a change in metal on release 1.3's final database, onto its spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
