# Rouen-CHE metal-only trial on release 1.3: METAL bit 0 moved to its tie-high
include = "signoff/rouen_che.limits.toml"
name = "rouen_che_spares_metal_trial"
design = "eco/spares/design.json"

# make spares-metal-trial writes the changed copy of the routed 1.3 DEF into
# the trial folder. The trial is no release and runs only the frozen group.
[vars]
trial = "build/eco/spares/metal_trial"
start = "build/eco/spares/flow/final/rouen_che.def"

[files]
synth = "build/eco/spares/synth/rouen_che.v"
def = "$trial/rouen_che.def"

# Only the net's connections and its metal and via shapes may change. The
# placement is kept as well, and make prints the cell figures, to learn how
# the sign-off counts the two tie cells whose connections the move swaps.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/eco/spares/src/tb/che_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/eco/spares/src/tb/che_sram_model.sv"]
