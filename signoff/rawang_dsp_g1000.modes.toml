# Modes of the 1 GHz grade (release 2.0): the grade's file sets core_clk's functional period
# ahead of the flow's constraints.

# Both modes read the flow's constraints and fix scan_en by case analysis.
[[mode]]
name = "func"
sdc = ["constraints/grade_1000.sdc", "constraints/rawang_dsp.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1000.sdc", "constraints/rawang_dsp.sdc", "constraints/shift.sdc"]
