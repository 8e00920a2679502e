# ----------------------------------------------------------------------------
# lauter.toml
# Sign-off configuration of the lauter block
# ----------------------------------------------------------------------------

include = "signoff/lauter.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lauter_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lauter_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"
