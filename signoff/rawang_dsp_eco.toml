include = ["signoff/rawang_dsp.limits.toml", "signoff/rawang_dsp.common.toml", "signoff/rawang_dsp.modes.toml", "signoff/rawang_dsp_eco.frozen.toml"]
name = "rawang_dsp-eco"
design = "build/eco/src/design.json"

# Release 1.1: the saturation flags, added as a functional ECO on the routed release 1.0 layout
[vars]
flow = "build/eco"

[files]
synth = "$flow/synth/rawang_dsp.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# The ECO's own targets on the frozen figures, derived in runs/eco_02.rst from the patch's
# synthesized size and the trial of the cone transfer
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 63

[[goal]]
figure = "nets_rerouted"
max = 1100
