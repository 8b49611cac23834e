include = ["signoff/rsm_top.limits.toml", "signoff/rsm_top.bumps.toml"]
design = "designs/rsm_top.json"

[files]
synth = "build/orfs/results/asap7/rsm_top/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/rsm_top/base/6_final.odb"
gds = "build/orfs/results/asap7/rsm_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

# The stack slice, hardened by its own flow; its views are written from the routed slice
[[macro]]
name = "rsm_slice"
lef = "build/orfs/results/asap7/rsm_slice/base/rsm_slice.lef"
gds = "build/orfs/results/asap7/rsm_slice/base/6_final.gds"

[macro.lib]
slow = "build/orfs/results/asap7/rsm_slice/base/rsm_slice_slow.lib"
fast = "build/orfs/results/asap7/rsm_slice/base/rsm_slice_fast.lib"
typical = "build/orfs/results/asap7/rsm_slice/base/rsm_slice_typical.lib"

# Scan chains of the top's own flops
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_out[16]", "scan_out[17]", "scan_out[18]"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement; the RTL leaves their scan inputs open and ties their scan outputs low"

# Coverage
[[coverage.exclude]]
module = "rsm_slice_events"
text = ["drop_total > 5'd15"]
reason = "the drop backlog never passes 15: it grows only in a cycle in which both lanes drop a row, every push that drops a row writes bank 0, and only one of them a cycle can take bank 0, so the surplus waits in the replay queue, which the replay credit bounds; two overflowing pushes on every slot of every slice in every cycle (bench run blocks) give a backlog of 13. This is an argument and a measurement, not a proof"

[[mode]]
name = "func"
sdc = ["constraints/rsm_top/func.sdc"]

[[mode]]
name = "iso"
sdc = ["constraints/rsm_top/iso.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsm_top/shift.sdc"]

# Port budgets beyond the specification's

# Scan ports: a quarter of the clock period, like the chains' own SDC budget
[[timing.port]]
name = "scan_*"
modes = ["func", "iso"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# Shift: only the chains move at 10 ns, and every other port keeps its functional budget
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "trv*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# Resets in shift: driven by the tester, inside the one clk period crossing bound
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 0.250]

# Clocks: the chip's clock buffers
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

# Every other port: a flop or buffer of the neighbouring block, a few microns away
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Power over the spill-saturated phase of the workload run
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
