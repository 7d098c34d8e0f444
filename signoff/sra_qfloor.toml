# Gafftopsail-SRA sign-off of release 1.2, the quality floor ECO
# It is run from the root of the patched copy (make qfloor-signoff), whose design files, bench and layout
# are those of the ECO, and it judges the ECO's database against release 1.1's routed database.
include = ["signoff/sra.toml", "signoff/sra_qfloor_frozen.toml"]
name = "sra-qfloor"

# Bounds of the change, about a tenth above what run R29 measured on the layout of R28
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1150

[[goal]]
figure = "cells_removed"
max = 240

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 2300
