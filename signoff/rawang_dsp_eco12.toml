include = ["signoff/rawang_dsp.limits.toml", "signoff/rawang_dsp.common.toml", "signoff/rawang_dsp.modes.toml", "signoff/rawang_dsp_eco12.frozen.toml"]
name = "rawang_dsp-eco12"
design = "build/eco12/src/design.json"

# Release 1.2: the register window decode, a functional ECO on the routed release 1.1 layout
[vars]
flow = "build/eco12"

[files]
synth = "$flow/synth/rawang_dsp.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# The ECO's own targets on the frozen figures, derived in runs/eco_05.rst before the route from
# the point search's edit, the nets that it touches and the moves measured in runs/eco_04.rst
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 83

[[goal]]
figure = "cells_removed"
max = 49

[[goal]]
figure = "nets_rerouted"
max = 1124
