# Gafftopsail-SRA sign-off of release 1.4, the lost-strip flag in metal alone
# It is run from the root of the change's patched copy (make lost-signoff), whose design files, bench and
# layout are those of release 1.4, and it judges the changed database against release 1.3's final database
# with its fill.
include = ["signoff/sra.toml"]
name = "sra-lost"

# The change keeps every cell, fill included, in its place, and reroutes only the nets that it cut, joined
# or created. Those run on M1 to M7 and V1 to V6 (run R37), so the masks above them are held.
[frozen]
start = "build/start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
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

# The change cut, joined or created 50 nets, and the sign-off counts 51 rerouted (R37)
[[goal]]
figure = "nets_rerouted"
max = 56
