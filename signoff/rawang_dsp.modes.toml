# Modes of the 900 MHz grade (releases 1.0, 1.1 and 1.2)

# Both modes read the flow's constraints and fix scan_en by case analysis.
[[mode]]
name = "func"
sdc = ["constraints/rawang_dsp.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rawang_dsp.sdc", "constraints/shift.sdc"]
