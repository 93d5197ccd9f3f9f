# ==============================================================================
# pdr_slice_eco1.toml  Sign-off configuration of the release 1.2 ECO
# ==============================================================================

include = "signoff/pdr_slice.limits.toml"
design  = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/pdr_slice.v"
def   = "build/eco1/results/11_eco1.def"
gds   = "build/eco1/results/pdr_slice.gds"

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
reason = "each reset pin is released through its own two-flop reset synchronizer"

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
# workload run's throughput window, from the clock edge before its first beat
# to the edge of its last. The bench prints no time for the window, so make
# power-windows finds it in the run and fails when these bounds no longer
# frame it.
[power]
workload = "test=workload,seed=1"
from_ns  = 32036.5
to_ns    = 34596.5

# ------------------------------------------------------------------------------
# Frozen layout of release 1.1
# ------------------------------------------------------------------------------

# The ECO starts from release 1.1's final database as make rebuilds it
[frozen]
start  = "build/flow/results/9_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # New flops of RASTER_PEAK, which join the clock tree as sinks
  "u_regs.peak_update_q*",
  "u_regs.peak_last_q*",
  "u_regs.tile_cycles_q*",
  "u_regs.raster_peak_q*",
  # The new gate, which hangs on a leaf of the clk tree
  "u_regs.u_peak_gate*",
  # The gates of the read register's old cones for bits 15:0, left without a
  # load by the netlist patch and removed (build/eco1/patch/report.txt)
  "_065383_", "_065384_", "_065386_", "_065387_", "_065388_", "_065389_", "_065390_", "_065392_",
  "_065393_", "_065394_", "_083900_", "_083901_", "_083903_", "_083905_", "_100571_", "_100572_",
  "_100573_", "_100574_", "_100575_", "_100576_", "_100577_", "_100578_", "_100579_", "_100580_",
  "_100581_", "_100582_", "_100589_", "_100590_", "_100591_", "_100592_", "_100593_", "_100594_",
  "_100595_", "_100596_", "_100597_", "_100598_", "_100599_", "_100600_", "_100601_", "_100602_",
  "_100603_", "_100604_", "_100605_", "_100606_", "_100607_", "_100608_", "_100609_", "_100610_",
  "_100611_", "_100612_", "_100613_", "_100614_", "_100615_", "_100616_", "_100617_", "_100618_",
  "_100619_", "_100620_", "_100621_", "_100622_", "_100623_", "_100624_", "_100625_", "_100626_",
  "_104640_", "_104641_", "_104647_", "_104656_", "_106929_", "_106930_", "_106931_", "_106932_",
  "_106933_", "rebuffer1739",
]
reason = "release 1.2 adds RASTER_PEAK as a functional ECO: new flops and their gate join the clock tree, and the gates of the replaced read cones are removed"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 150
