# ============================================================================
# portrush.toml : sign-off configuration of the portrush block
# ============================================================================
include = ["signoff/portrush.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 3

# The layout under judgement; -D flow=FOLDER judges a trial layout
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/portrush_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/portrush_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The power run reads copies of the kit's views without their placeholder
# internal and leakage power; the macros count at the specification's figure.
[[macro]]
name  = "fakeram_256x64"
lib   = "build/lib/fakeram_256x64.lib"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
lib   = "build/lib/fakeram_256x128.lib"
model = ["tb/macros/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset passes the two-flop synchroniser in reset_sync on both edges"

# In test, test_mode bypasses the reset synchroniser so that rst_n drives the
# core reset directly. Shift mode only shifts the chains, whose flops take
# SI through their own scan input, and sign-off searches it for no crossing,
# so that mode needs no entry.

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_command_dispatcher.acknowledge", "u_command_dispatcher.active", "u_reset_sync.stage2"]
reason = "command request into clk; acknowledge, core active and core reset state into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.command", "u_ahb_slave.data"]
reason = "the command and data registers are held from the command write until the acknowledge; the core copies them when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_command_dispatcher.read_data"]
reason = "the read result is written before the acknowledge rises and read by the slave only while busy, which follows the synchronised acknowledge and active state, is low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["dep0_length[0]", "dep0_length[1]", "dep0_length[2]", "dep0_length[7]", "dep0_consumed[0]", "dep0_consumed[1]", "dep0_consumed[7]", "dep1_length[0]", "dep1_length[1]", "dep1_length[2]", "dep1_length[7]", "dep1_consumed[0]", "dep1_consumed[1]", "dep1_consumed[7]"]
reason = "every length is a multiple of 8 and every consumed count a multiple of 4, both below 128, so these bits are always 0"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts run as single transfers and protection is ignored; htrans[1] alone tells a transfer from IDLE and BUSY"

# ----------------------------------------------------------------------------
# Project goals
# ----------------------------------------------------------------------------
# The block's peak power sizes the chip's grid for four blocks; release 1.2
# holds the workload's power under this figure (release 1.1: 254.0 mW)
[[goal]]
figure = "power_mw"
max = 240.0
