# ----------------------------------------------------------------------------
# tsm_slice.toml : sign-off configuration of the slice partition
# ----------------------------------------------------------------------------
include = "signoff/tsm_slice.limits.toml"
design  = "designs/tsm_slice.json"

[files]
synth = "build/tsm_slice/synth.v"
odb   = "build/tsm_slice/final.odb"
gds   = "build/tsm_slice/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tsm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsm_slice.shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
