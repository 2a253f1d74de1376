# ==============================================================================
# waggan_rake.toml    Sign-off configuration of the A0 block
# ==============================================================================

include = "signoff/waggan_rake.limits.toml"
design  = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/waggan_rake/1_synth.v"
odb   = "build/waggan_rake/$stage.odb"
gds   = "build/waggan_rake/$stage.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/waggan_rake_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/waggan_rake_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the flow after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
