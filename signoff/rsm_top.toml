include = ["signoff/rsm_top.limits.toml", "signoff/rsm_top.bumps.toml"]
design = "designs/rsm_top.json"

# The slice views the top was built with (make's TOP_SLICE_VIEWS)
[vars]
slice_views = "build/orfs/results/asap7/rsm_slice/base"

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
lef = "$slice_views/rsm_slice.lef"
gds = "$slice_views/6_final.gds"

[macro.lib]
slow = "$slice_views/rsm_slice_slow.lib"
fast = "$slice_views/rsm_slice_fast.lib"
typical = "$slice_views/rsm_slice_typical.lib"

# Scan chains of the top's own flops
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_out[16]", "scan_out[17]", "scan_out[18]"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement; the RTL leaves their scan inputs open and ties their scan outputs low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.count_request", "u_apb_regs.ctrl_enable", "u_apb_regs.reload_ack", "u_apb_regs.transfer_request", "u_config_sync.cfg_valid", "u_config_sync.reload_request", "u_config_sync.transfer_ack", "u_counters.count_ack", "u_power_sequencer.off_status", "u_power_sequencer.on_status"]
reason = "toggles and held levels of the configuration, counter and power handshakes, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_off_req"]
to = ["u_power_sequencer.u_request_sync.sync_stage1"]
reason = "the power request enters the clk side of the sequencer through a two-flop synchronizer, with no pclk flop on the way"

[[crossing]]
scheme = "other"
from = ["pwr_off_req"]
to = ["u_power_sequencer.pwr_off_ack"]
reason = "pwr_off_req is a pclk input of the power controller's handshake with a 5 ns budget, and the acknowledge register samples it on pclk; its bound toward the clk synchronizer also covers this path"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.record_base", "u_apb_regs.record_blocks"]
to = ["u_config_sync.cfg_base", "u_config_sync.cfg_blocks"]
reason = "the committed configuration is held in pclk registers while its transfer toggle crosses, and the clk copy loads only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.count_index"]
to = ["u_counters.count_data"]
reason = "the counter index is held while the read request toggle crosses, and the clk side samples it only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_counters.count_data"]
to = ["u_apb_regs.apb_prdata"]
reason = "the counter value is held while the acknowledge toggle crosses back, and the read data register loads only on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.sync_stage1", "u_clk_reset_sync.sync_stage2"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.sync_stage1", "u_pclk_reset_sync.sync_stage2"]
reason = "presetn is asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clk_reset_sync.sync_stage2"]
reason = "the synchronized clk reset reaches the pclk side only through a two-flop synchronizer of its own"

# Structure
[[allow]]
what = "constant_output"
names = ["m_axi_wstrb", "m_axi_arlen", "m_axi_awid", "m_axi_awlen", "m_axi_araddr", "m_axi_awaddr", "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst"]
reason = "fixed AXI fields: full strobes, single-beat reads, one write ID, bursts of at most four beats, 32-byte aligned blocks, 32-byte beats and incrementing bursts"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_bid", "m_axi_bresp[0]", "m_axi_rresp[0]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]"]
reason = "reads are single beats, writes use one ID, bit 1 of a response alone marks an error, and no register implements write data bits 11 to 8"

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

# Scan inputs: a quarter of the clock period, like the chains' own SDC budget; scan outputs are
# timed only in shift
[[timing.port]]
name = "scan_in*"
modes = ["func", "iso"]
input_ns = [0.0, 0.25]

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

# Power over the workload run's full-rate push phase: every port pushes each cycle and AXI
# carries one W beat a cycle
[power]
workload = "test=workload"
from_ns = "power_peak_start_ns"
to_ns = "power_peak_end_ns"
