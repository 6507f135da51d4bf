include = ["signoff/rawang_dsp.limits.toml", "signoff/rawang_dsp.common.toml", "signoff/rawang_dsp.modes.toml"]
design = "design.json"

# The flow's build folder; a trial layout elsewhere is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/rawang_dsp.v"
def = "$flow/final.def"
gds = "$flow/final.gds"
