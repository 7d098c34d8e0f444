# Gafftopsail-SRA sign-off of release 1.3, spare cells
# It is run from the root of the spare cells' patched copy (make spares-signoff), whose design files, bench
# and layout are those of release 1.2's ECO with the spare cells, and it judges the stage's database against
# release 1.2's ECO database before fill, the start of the stage (signoff/sra_spares_frozen.toml, made by
# make spares-frozen-table).
include = ["signoff/sra.toml", "signoff/sra_spares_frozen.toml"]
name = "sra-spares"

# Bounds of the change. Run R32 measured 1,054 cells added (899 spare cells and 155 hold buffers on the new
# scan links) and 592 nets rerouted; the bounds leave about a twentieth and a tenth above that.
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
max = 1100

[[goal]]
figure = "nets_rerouted"
max = 650
