# ----------------------------------------------------------------------------
# tsm_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include  = "signoff/tsm_top.limits.toml"
design   = "designs/tsm_top.json"
patience = 4

[files]
synth = "build/tsm_top/synth.v"
odb   = "build/tsm_top/final.odb"
gds   = "build/tsm_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsm_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsm_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "tsm_slice"
lef  = "build/tsm_slice/views/tsm_slice.lef"
gds  = "build/tsm_slice/final.gds"
lib  = { slow = "build/tsm_slice/views/tsm_slice_slow.lib", typical = "build/tsm_slice/views/tsm_slice_typ.lib", fast = "build/tsm_slice/views/tsm_slice_fast.lib" }

[[macro]]
name = "tsm_merger"
lef  = "build/tsm_merger/views/tsm_merger.lef"
gds  = "build/tsm_merger/final.gds"
lib  = { slow = "build/tsm_merger/views/tsm_merger_slow.lib", typical = "build/tsm_merger/views/tsm_merger_typ.lib", fast = "build/tsm_merger/views/tsm_merger_fast.lib" }

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The fabric's router drives every pin through a BUFx4 of its own port logic
# and receives each output on one register input over a short wire (8 fF).
# Budgets in func mode are the specification's, in the locked limits.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Scan shift at 10 ns keeps at least the ingress budget at every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
