include = ["signoff/rawang_dsp.limits.toml", "signoff/rawang_dsp.common.toml", "signoff/rawang_dsp.modes.toml"]
name = "rawang_dsp_g900"
design = "build/g900/src/design.json"

# Release 1.4: the 900 MHz speed grade of release 1.2's function with the host bridge change,
# laid out from its RTL in the outline and pins of release 1.0
[vars]
flow = "build/g900/flow"

[files]
synth = "$flow/synth/rawang_dsp.v"
def = "$flow/final.def"
gds = "$flow/final.gds"
