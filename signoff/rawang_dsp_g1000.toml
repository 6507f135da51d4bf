include = ["signoff/rawang_dsp_g1000.limits.toml", "signoff/rawang_dsp.common.toml", "signoff/rawang_dsp_g1000.modes.toml"]
name = "rawang_dsp_g1000"
design = "build/g1000/src/design.json"

# Release 2.2: the 1 GHz speed grade of release 1.4's function, laid out from its RTL in the
# outline and pins of release 1.0
[vars]
flow = "build/g1000/flow"

[files]
synth = "$flow/synth/rawang_dsp.v"
def = "$flow/final.def"
gds = "$flow/final.gds"
