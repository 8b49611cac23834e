include = ["signoff/rsm_slice.limits.toml", "signoff/rsm_slice.bumps.toml"]
design = "designs/rsm_slice.json"

[files]
synth = "build/orfs/results/asap7/rsm_slice/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/rsm_slice/base/6_final.odb"
gds = "build/orfs/results/asap7/rsm_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL leaves the scan inputs open and ties the scan outputs low"

# Structure
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no test-mode logic of its own; the port keeps the slice's test interface as the specification gives it, and the top uses scan_mode for its resets and isolation"

# Coverage
[[coverage.exclude]]
module = "rsm_slice_events"
text = ["drop_total > 5'd15"]
reason = "the drop backlog never passes 15: it grows only in a cycle in which both lanes drop a row, every push that drops a row writes bank 0, and only one of them a cycle can take bank 0, so the surplus waits in the replay queue, which the replay credit bounds; two overflowing pushes on every slot of every slice in every cycle (bench run blocks) give a backlog of 13. This is an argument and a measurement, not a proof"

[[mode]]
name = "func"
sdc = ["constraints/rsm_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsm_slice/shift.sdc"]

# Port budgets of the slice, derived in the specification's partition budgets
# Traversal ports: the top's 450 ps plus 50 ps for the port buffer band and its wire
[[timing.port]]
name = "trv*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Clock: a sink of the top's clock tree, whose buffers are BUFx4 or stronger
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# Engine, configuration, event and test ports: flop to flop across the channel, split evenly
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.540]
output_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Shift: only the chains move, at 100 MHz; inputs are held as in functional mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Power over the workload run's full-rate push phase: every port pushes each cycle and AXI
# carries one W beat a cycle
[power]
workload = "test=workload"
from_ns = "power_peak_start_ns"
to_ns = "power_peak_end_ns"
