# The two-lane derivative of the 1228.8 MHz grade, built from the same RTL with DSPC_LANES=2.
include = "signoff/dspc_lanes2.limits.toml"
design = "designs/dspc_lanes2.json"
patience = 4

[files]
synth = "build/lanes2/synth/dspc.v"
def = "build/lanes2/finish/dspc.def"
gds = "build/lanes2/finish/dspc.gds"

# PINS AND OUTLINE OF THE FREEZE
# The start holds the outline, rows, pins and SRAMs of the derivative's layout at its RTL
# freeze (signoff-19), taken from its routed DEF by scripts/pins_from_def.py. The floorplan
# places the pins from the same file.
[frozen]
start = "flow/pins_lanes2.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = """the derivative's outline and pins are fixed at its RTL freeze, so that a chip can plan
its place now. The cells and wires are new."""

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT DRIVERS, LOADS AND BUDGETS
# The locked budgets cover the stream ports in func; these add drivers and loads, the
# stream ports in shift and the test ports.
[[timing.port]]
name = "s_axis_*"
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# MACROS
[[macro]]
name = "fakeram_256x64"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "outside pins; each reset passes a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "noc_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers and the tester holds both resets inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.read_gray*", "u_fifo.write_flag", "u_fifo.read_flag"]
reason = "Gray-coded FIFO pointers and the flush flags of the FIFO reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.gen_entry*"]
reason = "FIFO words, read by the noc side only behind the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["scan_lockup_7.out"]
to = ["scan_out"]
modes = ["func"]
reason = "the last chain ends on its network-clock lockup latch; scan_out carries data only in shift, where both clocks are one"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted in layout"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain changes clock"

# VIEWS
# The committed views of release 2.2 equal the hand-off's.
[[rebuilt]]
committed = "views/lanes2/dspc_slow.lib"
built = "build/lanes2/handoff/dspc_slow.lib"

[[rebuilt]]
committed = "views/lanes2/dspc_fast.lib"
built = "build/lanes2/handoff/dspc_fast.lib"

[[rebuilt]]
committed = "views/lanes2/dspc.lef"
built = "build/lanes2/handoff/dspc.lef"

# POWER
# The window is the sustained transforms; the idle check runs again with the idle window.
[power]
workload = "test=workload"
from_ns = "$power_from"
to_ns = "$power_to"

[vars]
power_from = "sustained_start_ns"
power_to = "sustained_end_ns"
