include = "signoff/dspc.limits.toml"
# Release 1.3: the symmetric FIR saturation as a metal-only change on release 1.2's routed
# layout, with the patched copy of the RTL, model and cases that make writes from eco/.
design = "build/eco-function/src/design.json"
patience = 4

[files]
synth = "build/eco-function/synth/dspc.v"
def = "build/eco-function/layout/finish/dspc.def"
gds = "build/eco-function/layout/finish/dspc.gds"

# FROZEN BASE
[frozen]
start = "build/finish/dspc.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = """the change is made in metal on release 1.2's base layers: only spare cells are
connected, no cell is added, moved or resized. The changed nets are routed on M2 and M3,
and the old wires of the nets that lose a pin (two result bit-0 nets on M4 and M5) go, so
M1 to M5 and V1 to V4 change; M6 to M9 and V5 to V8 are held."""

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

# HAND-OFF VIEWS
# make eco-views copies them from build/eco-function/handoff.
[[rebuilt]]
committed = "views/eco/dspc_slow.lib"
built = "build/eco-function/handoff/dspc_slow.lib"

[[rebuilt]]
committed = "views/eco/dspc_fast.lib"
built = "build/eco-function/handoff/dspc_fast.lib"

[[rebuilt]]
committed = "views/eco/dspc.lef"
built = "build/eco-function/handoff/dspc.lef"

# POWER
# The window is the sustained transforms; the idle check runs again with the idle window.
[power]
# the bench run of the workload, which reads the copy's cases
workload = "test=workload,cases=cases"
from_ns = "$power_from"
to_ns = "$power_to"

[vars]
power_from = "sustained_start_ns"
power_to = "sustained_end_ns"
