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

# The specification budgets scan ports in shift only. In func they are static
# test pins, so the SDC gives them half a period, which this entry holds it to.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.434]
output_ns = [0.0, 0.434]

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

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only htrans[1] is decoded"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.sync_meta"]
modes  = ["func"]
reason = "asynchronous reset port, taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_fabric_rst_sync.sync_meta"]
modes  = ["func"]
reason = "asynchronous reset port, taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_cdc.core_up"]
modes  = ["func", "shift"]
reason = "core out-of-reset level, synchronized to fabric_clk as core_ready; in shift scan_en is timed, not held, so the level's D path is seen there too"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.core_idle", "irq_core"]
reason = "four-phase request and acknowledge, the core half's idle level and the interrupt level"

[[crossing]]
scheme = "qualified"
from   = ["cmd_write", "cmd_addr", "cmd_wdata"]
reason = "command fields held in fabric registers while the request is high, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["cmd_rdata"]
reason = "read data held in core registers while the acknowledge is high, taken by the fabric on the synchronized acknowledge"
