# Gafftopsail-SRA sign-off of release 1.3, spare cells
# It is run from the root of the spare cells' patched copy (make spares-signoff), whose design files, bench
# and layout are those of release 1.2's ECO with the spare cells, and it judges the stage's database against
# release 1.2's ECO database before fill, the start of the stage.
include = ["signoff/sra.toml"]
name = "sra-spares"

[frozen]
start = "build/start/5_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]

# Bounds of the change
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 1000
