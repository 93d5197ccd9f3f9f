# ==============================================================================
# pdr_slice_compact.toml  Sign-off configuration of the compact derivative
# ==============================================================================

include = "signoff/pdr_slice_compact.limits.toml"
design  = "build/compact/src/design.json"

[files]
synth = "build/compact/flow/synth/pdr_slice.v"
def   = "build/compact/flow/results/9_eco.def"
gds   = "build/compact/flow/results/pdr_slice.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan port budgets
# ------------------------------------------------------------------------------

# The scan ports carry no functional data, but keep half a core period in func
# mode so that every port stays timed there too
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "rst_n is released through a three-flop and reg_rst_n through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_level_q", "u_regs.ack_level_q"]
reason = "register request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_we_q", "u_regs.held_addr_q", "u_regs.held_wdata_q", "u_regs.read_word_q"]
reason = "held steady from before the request level rises until after the acknowledge level falls"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the two low address bits are ignored as the interface description says"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power and IR drop are those of the streaming point: the 2,560 cycles of the
# workload run's throughput window at 1.0 ns, as for release 1.2, from the
# clock edge before its first beat to the edge of its last. The bench prints
# no time for the window, so make compact-power-windows finds it in the run
# and fails when these bounds no longer frame it.
[power]
workload = "test=workload,seed=1"
from_ns  = 32036.5
to_ns    = 34596.5

# ------------------------------------------------------------------------------
# Targets of the derivative
# ------------------------------------------------------------------------------

# Setup margin at SS in both modes, and the skews of the derivative. The
# accumulate loop's and the link's margins and the SLVT share are judged by
# make compact-own-checks, and the die area by the locked limits.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "clock_skew_ns"
max = 0.045

[[goal]]
figure = "port_skew_ns"
max = 0.045
