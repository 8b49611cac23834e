// Vinca-RSM power-cycle testbench
`timescale 1ns/1ps

// Slice lists and sequencer handles, written from the netlists in netlist mode
`ifdef RSM_NETLIST
`include "rsm_power_cycle_netlist.vh"
`else

// Sequencer signals inside the top
`define RSM_ISO_EN dut.iso_en
`define RSM_SLICE_RESET_N dut.slice_reset_n
`define RSM_SLICE_CLOCK_ENABLE dut.slice_clock_enable

// Outputs of one slice, driven unknown while VDD_RT is off. Icarus cannot force a variable
// that a port drives, so each output is forced at the register behind it, and scan_out,
// which the RTL ties low, at its one load, the slice link of the top.
`define RSM_FORCE_SLICE_OUTPUTS(slice, link) \
  force link.slice_scan_out = 'x; \
  force slice.u_accept.ready0_q = 'x; \
  force slice.u_accept.ready1_q = 'x; \
  force slice.u_response0.valid_q = 'x; \
  force slice.u_response0.out_q = 'x; \
  force slice.u_response1.valid_q = 'x; \
  force slice.u_response1.out_q = 'x; \
  force slice.u_spill.valid_q = 'x; \
  force slice.u_spill.slot0_q = 'x; \
  force slice.u_spill.block0_q = 'x; \
  force slice.u_spill.data0_q = 'x; \
  force slice.u_refill.request_valid_q = 'x; \
  force slice.u_refill.fill_req_slot = 'x; \
  force slice.u_refill.fill_req_block = 'x; \
  force slice.u_refill.credit_q = 'x; \
  force slice.u_events.idle = 'x; \
  force slice.u_events.evt_ops = 'x; \
  force slice.u_events.evt_drop = 'x; \
  force slice.u_events.evt_restart = 'x; \
  force slice.u_events.evt_conflict = 'x;

`define RSM_RELEASE_SLICE_OUTPUTS(slice, link) \
  release link.slice_scan_out; \
  release slice.u_accept.ready0_q; \
  release slice.u_accept.ready1_q; \
  release slice.u_response0.valid_q; \
  release slice.u_response0.out_q; \
  release slice.u_response1.valid_q; \
  release slice.u_response1.out_q; \
  release slice.u_spill.valid_q; \
  release slice.u_spill.slot0_q; \
  release slice.u_spill.block0_q; \
  release slice.u_spill.data0_q; \
  release slice.u_refill.request_valid_q; \
  release slice.u_refill.fill_req_slot; \
  release slice.u_refill.fill_req_block; \
  release slice.u_refill.credit_q; \
  release slice.u_events.idle; \
  release slice.u_events.evt_ops; \
  release slice.u_events.evt_drop; \
  release slice.u_events.evt_restart; \
  release slice.u_events.evt_conflict;

// Count the output bits of one slice that are not unknown
`define RSM_COUNT_KNOWN_SLICE_BITS(slice, link, known) \
  known = 0; \
  known += $bits(link.slice_scan_out) - count_unknown(link.slice_scan_out); \
  known += $bits(slice.trv_req0_ready) - count_unknown(slice.trv_req0_ready); \
  known += $bits(slice.trv_req1_ready) - count_unknown(slice.trv_req1_ready); \
  known += $bits(slice.trv_rsp0_valid) - count_unknown(slice.trv_rsp0_valid); \
  known += $bits(slice.trv_rsp0_slot) - count_unknown(slice.trv_rsp0_slot); \
  known += $bits(slice.trv_rsp0_status) - count_unknown(slice.trv_rsp0_status); \
  known += $bits(slice.trv_rsp0_entry) - count_unknown(slice.trv_rsp0_entry); \
  known += $bits(slice.trv_rsp1_valid) - count_unknown(slice.trv_rsp1_valid); \
  known += $bits(slice.trv_rsp1_slot) - count_unknown(slice.trv_rsp1_slot); \
  known += $bits(slice.trv_rsp1_status) - count_unknown(slice.trv_rsp1_status); \
  known += $bits(slice.trv_rsp1_entry) - count_unknown(slice.trv_rsp1_entry); \
  known += $bits(slice.spill_valid) - count_unknown(slice.spill_valid); \
  known += $bits(slice.spill_slot) - count_unknown(slice.spill_slot); \
  known += $bits(slice.spill_block) - count_unknown(slice.spill_block); \
  known += $bits(slice.spill_data) - count_unknown(slice.spill_data); \
  known += $bits(slice.fill_req_valid) - count_unknown(slice.fill_req_valid); \
  known += $bits(slice.fill_req_slot) - count_unknown(slice.fill_req_slot); \
  known += $bits(slice.fill_req_block) - count_unknown(slice.fill_req_block); \
  known += $bits(slice.fill_rsp_credit) - count_unknown(slice.fill_rsp_credit); \
  known += $bits(slice.idle) - count_unknown(slice.idle); \
  known += $bits(slice.evt_ops) - count_unknown(slice.evt_ops); \
  known += $bits(slice.evt_spill) - count_unknown(slice.evt_spill); \
  known += $bits(slice.evt_drop) - count_unknown(slice.evt_drop); \
  known += $bits(slice.evt_restart) - count_unknown(slice.evt_restart); \
  known += $bits(slice.evt_conflict) - count_unknown(slice.evt_conflict);

// Every register and memory word of one slice, set unknown as at a supply ramp. The list
// follows the always_ff blocks of the slice RTL, and scripts/power_cycle.sh fails when a
// register is missing from it.
`define RSM_LOSE_SLICE_STATE(slice) \
  slice.enable_q = 'x; \
  slice.blocks_q = 'x; \
  slice.flush_q = 'x; \
  slice.spill_credit_q = 'x; \
  slice.fill_req_credit_q = 'x; \
  slice.u_accept.defer_q = 'x; \
  slice.u_accept.lane0 = 'x; \
  slice.u_accept.lane0_valid = 'x; \
  slice.u_accept.lane1 = 'x; \
  slice.u_accept.lane1_valid_q = 'x; \
  slice.u_accept.outstanding0_q = 'x; \
  slice.u_accept.outstanding1_q = 'x; \
  slice.u_accept.ready0_q = 'x; \
  slice.u_accept.ready1_q = 'x; \
  slice.u_events.drop_backlog_q = 'x; \
  slice.u_events.drop_count_q = 'x; \
  slice.u_events.evt_conflict = 'x; \
  slice.u_events.evt_drop = 'x; \
  slice.u_events.evt_ops = 'x; \
  slice.u_events.evt_restart = 'x; \
  slice.u_events.idle = 'x; \
  slice.u_pointer.operation0 = 'x; \
  slice.u_pointer.operation0_valid = 'x; \
  slice.u_pointer.operation1 = 'x; \
  slice.u_pointer.operation1_valid = 'x; \
  slice.u_pointer.previous0_q = 'x; \
  slice.u_pointer.previous0_slot_q = 'x; \
  slice.u_pointer.previous0_valid_q = 'x; \
  slice.u_pointer.previous1_q = 'x; \
  slice.u_pointer.previous1_slot_q = 'x; \
  slice.u_pointer.previous1_valid_q = 'x; \
  slice.u_pointer.result0_q = 'x; \
  slice.u_pointer.result0_slot_q = 'x; \
  slice.u_pointer.result0_valid_q = 'x; \
  slice.u_pointer.result1_q = 'x; \
  slice.u_pointer.result1_slot_q = 'x; \
  slice.u_pointer.result1_valid_q = 'x; \
  for (int i = 0; i < SLOTS; i++) slice.u_pointer.table_q[i] = 'x; \
  slice.u_refill.arrived_q = 'x; \
  for (int i = 0; i < 2; i++) slice.u_refill.buffer_data_q[i] = 'x; \
  for (int i = 0; i < 2; i++) slice.u_refill.buffer_error_q[i] = 'x; \
  for (int i = 0; i < 2; i++) slice.u_refill.buffer_slot_q[i] = 'x; \
  slice.u_refill.count_q = 'x; \
  slice.u_refill.credit_q = 'x; \
  slice.u_refill.credits_q = 'x; \
  slice.u_refill.fill_req_block = 'x; \
  slice.u_refill.fill_req_slot = 'x; \
  slice.u_refill.inject_reapply_q = 'x; \
  slice.u_refill.inject_refill_q = 'x; \
  slice.u_refill.pick_q = 'x; \
  slice.u_refill.pick_slot_q = 'x; \
  slice.u_refill.read_q = 'x; \
  slice.u_refill.refill_valid = 'x; \
  slice.u_refill.refill_write_answer = 'x; \
  slice.u_refill.refill_write_error = 'x; \
  slice.u_refill.refill_write_port = 'x; \
  slice.u_refill.refill_write_row = 'x; \
  slice.u_refill.refill_write_slot = 'x; \
  slice.u_refill.request_valid_q = 'x; \
  slice.u_refill.sent_q = 'x; \
  slice.u_refill.write_q = 'x; \
  for (int i = 0; i < REPLAY_ENTRIES; i++) slice.u_replay.entry_q[i] = 'x; \
  slice.u_replay.head_q = 'x; \
  slice.u_replay.head_select_q = 'x; \
  slice.u_replay.head_valid_q = 'x; \
  slice.u_replay.parked_q = 'x; \
  slice.u_replay.reapply_select_q = 'x; \
  slice.u_replay.second_q = 'x; \
  slice.u_replay.second_select_q = 'x; \
  slice.u_replay.second_valid_q = 'x; \
  slice.u_replay.valid_q = 'x; \
  slice.u_replay.younger_q = 'x; \
  for (int i = 0; i < RESPONSE_BUFFER; i++) slice.u_response0.buffer_q[i] = 'x; \
  slice.u_response0.count_q = 'x; \
  slice.u_response0.out_q = 'x; \
  slice.u_response0.read_q = 'x; \
  slice.u_response0.valid_q = 'x; \
  slice.u_response0.write_q = 'x; \
  for (int i = 0; i < RESPONSE_BUFFER; i++) slice.u_response1.buffer_q[i] = 'x; \
  slice.u_response1.count_q = 'x; \
  slice.u_response1.out_q = 'x; \
  slice.u_response1.read_q = 'x; \
  slice.u_response1.valid_q = 'x; \
  slice.u_response1.write_q = 'x; \
  slice.u_return.direct_q = 'x; \
  slice.u_return.return_q = 'x; \
  slice.u_return.return_valid_q = 'x; \
  slice.u_return.spill_block = 'x; \
  slice.u_return.spill_slot = 'x; \
  slice.u_return.spill_valid = 'x; \
  slice.u_schedule.bank_address = 'x; \
  slice.u_schedule.bank_data = 'x; \
  slice.u_schedule.bank_enable = 'x; \
  slice.u_schedule.bank_write = 'x; \
  slice.u_schedule.finish_q = 'x; \
  slice.u_schedule.finish_valid_q = 'x; \
  slice.u_schedule.memory_response = 'x; \
  slice.u_schedule.memory_response_valid = 'x; \
  slice.u_schedule.memory_spill_block = 'x; \
  slice.u_schedule.memory_spill_slot = 'x; \
  slice.u_schedule.memory_spill_valid = 'x; \
  slice.u_spill.block0_q = 'x; \
  slice.u_spill.block1_q = 'x; \
  slice.u_spill.count_q = 'x; \
  slice.u_spill.credits_q = 'x; \
  slice.u_spill.data0_q = 'x; \
  slice.u_spill.data1_q = 'x; \
  slice.u_spill.reserved_q = 'x; \
  slice.u_spill.slot0_q = 'x; \
  slice.u_spill.slot1_q = 'x; \
  slice.u_spill.taken_q = 'x; \
  slice.u_spill.valid_q = 'x; \
  for (int i = 0; i < 256; i++) slice.g_bank[0].u_bank.u_macro.memory[i] = 'x; \
  for (int i = 0; i < 256; i++) slice.g_bank[1].u_bank.u_macro.memory[i] = 'x; \
  for (int i = 0; i < 256; i++) slice.g_bank[2].u_bank.u_macro.memory[i] = 'x; \
  for (int i = 0; i < 256; i++) slice.g_bank[3].u_bank.u_macro.memory[i] = 'x; \
  slice.g_bank[0].u_bank.u_macro.rd_out = 'x; \
  slice.g_bank[1].u_bank.u_macro.rd_out = 'x; \
  slice.g_bank[2].u_bank.u_macro.rd_out = 'x; \
  slice.g_bank[3].u_bank.u_macro.rd_out = 'x;

`endif

module rsm_power_cycle_tb;

  localparam int SLICES = 4;
  localparam int PORTS = 8;
  localparam int SLOTS = 48;
  localparam int DEPTH = 20;
  localparam int BLOCKS = 4;
  localparam int REPLAY_ENTRIES = 16;
  localparam int RESPONSE_BUFFER = 6;
  localparam int RAYS = SLICES * SLOTS;
  localparam int RAYS_PER_PORT = 4;
  localparam int STACK_LIMIT = 64;

  localparam logic [1:0] OP_POP = 2'd0;
  localparam logic [1:0] OP_PUSH_ONE = 2'd1;
  localparam logic [1:0] OP_PUSH_TWO = 2'd2;
  localparam logic [1:0] STATUS_NODE = 2'd0;
  localparam logic [1:0] STATUS_EMPTY = 2'd1;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BLOCKS = 12'h00C;
  localparam logic [11:0] REG_BASE_LO = 12'h010;
  localparam logic [11:0] REG_BASE_HI = 12'h014;
  localparam logic [11:0] REG_CNT_OPS = 12'h040;
  localparam logic [11:0] REG_CNT_SPILLS = 12'h044;
  localparam logic [11:0] REG_CNT_FILLS = 12'h048;
  localparam logic [11:0] REG_CNT_DROPS = 12'h04C;
  localparam logic [11:0] REG_CNT_RESTARTS = 12'h050;

  localparam logic [31:0] STATUS_CFG_VALID = 32'h1;
  localparam logic [31:0] STATUS_SLICES_ON = 32'h4;
  localparam logic [31:0] STATUS_PWR_OFF_ACK = 32'h8;

  // Slice regions of 32 KB from 1 GB up, so that every spilled block has its own L1 word
  localparam logic [39:0] SPILL_BASE = 40'h00_4000_0000;
  localparam int L1_WORDS = 4096;

  // A slice's spill buffer holds two blocks, so overflowing pushes of a slice are kept
  // this many cycles apart to rule out a drop, and every answer can be exact.
  localparam int SPILL_SPACING = 16;

  // clocks, resets, power and test
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic pwr_off_req = 0;
  wire pwr_off_ack;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;

  // traversal ports, index 2 * slice + port
  logic [PORTS-1:0] req_valid = '0;
  logic [PORTS-1:0][1:0] req_op = '0;
  logic [PORTS-1:0] req_first = '0;
  logic [PORTS-1:0][5:0] req_slot = '0;
  logic [PORTS-1:0][63:0] req_entry0 = '0;
  logic [PORTS-1:0][63:0] req_entry1 = '0;
  logic [PORTS-1:0] rsp_ready = '1;
  wire [PORTS-1:0] req_ready;
  wire [PORTS-1:0] rsp_valid;
  wire [PORTS-1:0][5:0] rsp_slot;
  wire [PORTS-1:0][1:0] rsp_status;
  wire [PORTS-1:0][63:0] rsp_entry;

  // AXI
  wire m_axi_awvalid;
  logic m_axi_awready = 0;
  wire [5:0] m_axi_awid;
  wire [39:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire m_axi_wvalid;
  logic m_axi_wready = 0;
  wire [255:0] m_axi_wdata;
  wire [31:0] m_axi_wstrb;
  wire m_axi_wlast;
  logic m_axi_bvalid = 0;
  wire m_axi_bready;
  logic [5:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  wire m_axi_arvalid;
  logic m_axi_arready = 0;
  wire [5:0] m_axi_arid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  logic m_axi_rvalid = 0;
  wire m_axi_rready;
  logic [5:0] m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 0;

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  rsm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .trv0_req0_valid(req_valid[0]),
    .trv0_req0_ready(req_ready[0]),
    .trv0_req0_op(req_op[0]),
    .trv0_req0_first(req_first[0]),
    .trv0_req0_slot(req_slot[0]),
    .trv0_req0_entry0(req_entry0[0]),
    .trv0_req0_entry1(req_entry1[0]),
    .trv0_rsp0_valid(rsp_valid[0]),
    .trv0_rsp0_ready(rsp_ready[0]),
    .trv0_rsp0_slot(rsp_slot[0]),
    .trv0_rsp0_status(rsp_status[0]),
    .trv0_rsp0_entry(rsp_entry[0]),
    .trv0_req1_valid(req_valid[1]),
    .trv0_req1_ready(req_ready[1]),
    .trv0_req1_op(req_op[1]),
    .trv0_req1_first(req_first[1]),
    .trv0_req1_slot(req_slot[1]),
    .trv0_req1_entry0(req_entry0[1]),
    .trv0_req1_entry1(req_entry1[1]),
    .trv0_rsp1_valid(rsp_valid[1]),
    .trv0_rsp1_ready(rsp_ready[1]),
    .trv0_rsp1_slot(rsp_slot[1]),
    .trv0_rsp1_status(rsp_status[1]),
    .trv0_rsp1_entry(rsp_entry[1]),
    .trv1_req0_valid(req_valid[2]),
    .trv1_req0_ready(req_ready[2]),
    .trv1_req0_op(req_op[2]),
    .trv1_req0_first(req_first[2]),
    .trv1_req0_slot(req_slot[2]),
    .trv1_req0_entry0(req_entry0[2]),
    .trv1_req0_entry1(req_entry1[2]),
    .trv1_rsp0_valid(rsp_valid[2]),
    .trv1_rsp0_ready(rsp_ready[2]),
    .trv1_rsp0_slot(rsp_slot[2]),
    .trv1_rsp0_status(rsp_status[2]),
    .trv1_rsp0_entry(rsp_entry[2]),
    .trv1_req1_valid(req_valid[3]),
    .trv1_req1_ready(req_ready[3]),
    .trv1_req1_op(req_op[3]),
    .trv1_req1_first(req_first[3]),
    .trv1_req1_slot(req_slot[3]),
    .trv1_req1_entry0(req_entry0[3]),
    .trv1_req1_entry1(req_entry1[3]),
    .trv1_rsp1_valid(rsp_valid[3]),
    .trv1_rsp1_ready(rsp_ready[3]),
    .trv1_rsp1_slot(rsp_slot[3]),
    .trv1_rsp1_status(rsp_status[3]),
    .trv1_rsp1_entry(rsp_entry[3]),
    .trv2_req0_valid(req_valid[4]),
    .trv2_req0_ready(req_ready[4]),
    .trv2_req0_op(req_op[4]),
    .trv2_req0_first(req_first[4]),
    .trv2_req0_slot(req_slot[4]),
    .trv2_req0_entry0(req_entry0[4]),
    .trv2_req0_entry1(req_entry1[4]),
    .trv2_rsp0_valid(rsp_valid[4]),
    .trv2_rsp0_ready(rsp_ready[4]),
    .trv2_rsp0_slot(rsp_slot[4]),
    .trv2_rsp0_status(rsp_status[4]),
    .trv2_rsp0_entry(rsp_entry[4]),
    .trv2_req1_valid(req_valid[5]),
    .trv2_req1_ready(req_ready[5]),
    .trv2_req1_op(req_op[5]),
    .trv2_req1_first(req_first[5]),
    .trv2_req1_slot(req_slot[5]),
    .trv2_req1_entry0(req_entry0[5]),
    .trv2_req1_entry1(req_entry1[5]),
    .trv2_rsp1_valid(rsp_valid[5]),
    .trv2_rsp1_ready(rsp_ready[5]),
    .trv2_rsp1_slot(rsp_slot[5]),
    .trv2_rsp1_status(rsp_status[5]),
    .trv2_rsp1_entry(rsp_entry[5]),
    .trv3_req0_valid(req_valid[6]),
    .trv3_req0_ready(req_ready[6]),
    .trv3_req0_op(req_op[6]),
    .trv3_req0_first(req_first[6]),
    .trv3_req0_slot(req_slot[6]),
    .trv3_req0_entry0(req_entry0[6]),
    .trv3_req0_entry1(req_entry1[6]),
    .trv3_rsp0_valid(rsp_valid[6]),
    .trv3_rsp0_ready(rsp_ready[6]),
    .trv3_rsp0_slot(rsp_slot[6]),
    .trv3_rsp0_status(rsp_status[6]),
    .trv3_rsp0_entry(rsp_entry[6]),
    .trv3_req1_valid(req_valid[7]),
    .trv3_req1_ready(req_ready[7]),
    .trv3_req1_op(req_op[7]),
    .trv3_req1_first(req_first[7]),
    .trv3_req1_slot(req_slot[7]),
    .trv3_req1_entry0(req_entry0[7]),
    .trv3_req1_entry1(req_entry1[7]),
    .trv3_rsp1_valid(rsp_valid[7]),
    .trv3_rsp1_ready(rsp_ready[7]),
    .trv3_rsp1_slot(rsp_slot[7]),
    .trv3_rsp1_status(rsp_status[7]),
    .trv3_rsp1_entry(rsp_entry[7]),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pwr_off_req(pwr_off_req),
    .pwr_off_ack(pwr_off_ack),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string fault = "";
  string phase = "power-on reset";
  bit trace = 0;
  real clk_high = 0.556;
  real clk_low = 0.555;
  real pclk_half = 5.0185;

  // failures
  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 30) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("power-cycle: %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int count_unknown(input logic [255:0] value);
    int unknown = 0;
    for (int i = 0; i < 256; i++) unknown += $isunknown(value[i]);
    return unknown;
  endfunction

  // clocks
  initial begin
    forever begin
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  // Run pclk slightly off 10 ns so that its phase against clk sweeps
  initial begin
    #3.3;
    forever begin
      #(pclk_half) pclk = 1;
      #(pclk_half) pclk = 0;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Always-on outputs
  localparam int WATCHED = 24;

  bit always_on_armed = 0;
  longint always_on_samples = 0;
  longint unknown_samples [WATCHED];
  longint unknown_after_known [WATCHED];
  bit watched_known [WATCHED];
  bit watched_relaxed [WATCHED];
  bit reported_after_known [WATCHED];
  string watched_name [WATCHED];

  initial begin
    watched_name[0] = "m_axi_awvalid";
    watched_name[1] = "m_axi_awid";
    watched_name[2] = "m_axi_awaddr";
    watched_name[3] = "m_axi_awlen";
    watched_name[4] = "m_axi_awsize";
    watched_name[5] = "m_axi_awburst";
    watched_name[6] = "m_axi_wvalid";
    watched_name[7] = "m_axi_wdata";
    watched_name[8] = "m_axi_wstrb";
    watched_name[9] = "m_axi_wlast";
    watched_name[10] = "m_axi_bready";
    watched_name[11] = "m_axi_arvalid";
    watched_name[12] = "m_axi_arid";
    watched_name[13] = "m_axi_araddr";
    watched_name[14] = "m_axi_arlen";
    watched_name[15] = "m_axi_arsize";
    watched_name[16] = "m_axi_arburst";
    watched_name[17] = "m_axi_rready";
    watched_name[18] = "apb_prdata";
    watched_name[19] = "apb_pready";
    watched_name[20] = "apb_pslverr";
    watched_name[21] = "pwr_off_ack";
    watched_name[22] = "scan_out[15:0] (clamped slice chains)";
    watched_name[23] = "scan_out[18:16] (top chains)";
    for (int i = 0; i < WATCHED; i++) begin
      unknown_samples[i] = 0;
      unknown_after_known[i] = 0;
      watched_known[i] = 0;
      watched_relaxed[i] = 0;
      reported_after_known[i] = 0;
    end
  end

  function automatic logic [255:0] watched_value(input int index);
    case (index)
      0: return m_axi_awvalid;
      1: return m_axi_awid;
      2: return m_axi_awaddr;
      3: return m_axi_awlen;
      4: return m_axi_awsize;
      5: return m_axi_awburst;
      6: return m_axi_wvalid;
      7: return m_axi_wdata;
      8: return m_axi_wstrb;
      9: return m_axi_wlast;
      10: return m_axi_bready;
      11: return m_axi_arvalid;
      12: return m_axi_arid;
      13: return m_axi_araddr;
      14: return m_axi_arlen;
      15: return m_axi_arsize;
      16: return m_axi_arburst;
      17: return m_axi_rready;
      18: return apb_prdata;
      19: return apb_pready;
      20: return apb_pslverr;
      21: return pwr_off_ack;
      22: return scan_out[15:0];
      default: return scan_out[18:16];
    endcase
  endfunction

  // VDD_RT as the power controller drives it
  bit rt_powered = 1;

  // valid that qualifies a relaxed payload output
  function automatic logic payload_valid(input int index);
    case (index)
      2, 3: return m_axi_awvalid;
      7, 9: return m_axi_wvalid;
      22, 23: return !rt_powered;
      default: return m_axi_arvalid;
    endcase
  endfunction

  // Sample on both edges of both clocks, which covers every change of a registered output.
  // An output that has been known and turns unknown again is reported on its own, because
  // that is how a leak from the switched domain shows.
  always @(posedge clk or negedge clk or posedge pclk or negedge pclk) begin
    if (always_on_armed) begin
      always_on_samples++;
      for (int i = 0; i < WATCHED; i++) begin
        if (watched_relaxed[i] && payload_valid(i) !== 1'b1) begin
          continue;
        end else if (!$isunknown(watched_value(i))) begin
          watched_known[i] = 1;
        end else if (watched_known[i]) begin
          if (!reported_after_known[i])
            fail($sformatf("always-on output %s turned unknown (%h) in phase '%s'", watched_name[i], watched_value(i), phase));
          reported_after_known[i] = 1;
          unknown_after_known[i]++;
          unknown_samples[i]++;
        end else begin
          if (unknown_samples[i] == 0)
            fail($sformatf("always-on output %s is unknown (%h) after reset, in phase '%s'", watched_name[i], watched_value(i), phase));
          unknown_samples[i]++;
        end
      end
    end
  end

  // Power sequencer, seen from inside the top. Each rule reports when it starts to fail.
  int reset_clocked_edges = 0;
  int slice_reset_edges = 0;
  logic slice_reset_previous = 1'b0;
  bit isolation_off_failing = 0;
  bit reset_without_isolation_failing = 0;
  bit [PORTS-1:0] port_in_reset_failing = '0;

  always @(posedge clk) begin
    if (always_on_armed && !scan_mode) begin
      if (!rt_powered && (`RSM_ISO_EN !== 1'b1 || `RSM_SLICE_RESET_N !== 1'b0)) begin
        if (!isolation_off_failing) fail($sformatf("VDD_RT is off with iso_en %b and slice reset_n %b", `RSM_ISO_EN, `RSM_SLICE_RESET_N));
        isolation_off_failing = 1;
      end else begin
        isolation_off_failing = 0;
      end
      if (`RSM_SLICE_RESET_N === 1'b0 && `RSM_ISO_EN !== 1'b1) begin
        if (!reset_without_isolation_failing) fail("slice reset asserted while isolation is off");
        reset_without_isolation_failing = 1;
      end else begin
        reset_without_isolation_failing = 0;
      end

      // The slices must see their reset on at least 16 running clock edges before it is released
      if (`RSM_SLICE_RESET_N === 1'b0 && `RSM_SLICE_CLOCK_ENABLE === 1'b1 && rt_powered) reset_clocked_edges++;
      if (`RSM_SLICE_RESET_N === 1'b1 && slice_reset_previous === 1'b0) begin
        if (reset_clocked_edges < 16) fail($sformatf("slice reset released after %0d clocked edges with VDD_RT on", reset_clocked_edges));
        else note($sformatf("slice reset released after %0d clocked edges", reset_clocked_edges));
        reset_clocked_edges = 0;
      end
      slice_reset_previous = `RSM_SLICE_RESET_N;

      // no traversal handshake while the slices are in reset, once the reset has been clocked in
      if (rt_powered && `RSM_SLICE_RESET_N === 1'b0 && `RSM_SLICE_CLOCK_ENABLE === 1'b1) slice_reset_edges++;
      else if (!(rt_powered && `RSM_SLICE_RESET_N === 1'b0)) slice_reset_edges = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (slice_reset_edges > 3 && (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0)) begin
          if (!port_in_reset_failing[p])
            fail($sformatf("port %0d: req_ready %b, rsp_valid %b while its slice is in reset", p, req_ready[p], rsp_valid[p]));
          port_in_reset_failing[p] = 1;
        end else begin
          port_in_reset_failing[p] = 0;
        end
      end
    end
  end

  // Acknowledge against the sequencer state, and held where a phase expects it
  logic ack_previous = 1'b0;
  bit ack_watch = 0;
  logic ack_expected = 1'b0;

  always @(posedge pclk) begin
    if (always_on_armed) begin
      if (pwr_off_ack === 1'b1 && ack_previous === 1'b0 && !(`RSM_ISO_EN === 1'b1 && `RSM_SLICE_RESET_N === 1'b0 && `RSM_SLICE_CLOCK_ENABLE === 1'b0))
        fail("pwr_off_ack rose before the slices were isolated, in reset and stopped");
      if (pwr_off_ack === 1'b0 && ack_previous === 1'b1 && !(`RSM_ISO_EN === 1'b0 && `RSM_SLICE_RESET_N === 1'b1))
        fail("pwr_off_ack fell before the slices were out of reset and isolation was released");
      if (ack_watch && pwr_off_ack !== ack_expected)
        fail($sformatf("pwr_off_ack is %b in phase '%s', expected it held at %b", pwr_off_ack, phase, ack_expected));
      ack_previous = pwr_off_ack;
    end
  end

  // Traversal outputs must be known once the slices are powered and out of reset
  bit traversal_armed = 0;
  bit [PORTS-1:0] traversal_failing = '0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (traversal_armed && ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p])
                              || (rsp_valid[p] && $isunknown({rsp_slot[p], rsp_status[p], rsp_entry[p]})))) begin
        if (!traversal_failing[p])
          fail($sformatf("port %0d: unknown req_ready %b, rsp_valid %b or response after the slice reset", p, req_ready[p], rsp_valid[p]));
        traversal_failing[p] = 1;
      end else begin
        traversal_failing[p] = 0;
      end
    end
  end

`ifdef RSM_NETLIST
  // Every flop, latch and clock gate of the netlist under a slice instance goes unknown on
  // slice_state_lost. The cell models ask switched_cell at time 0 whether they are inside one.
  event slice_state_lost;
  int switched_cells = 0;
  logic iso_register_isolated;

  function automatic bit switched_cell(input string path);
    string prefix;
    for (int s = 0; s < SLICES; s++) begin
      prefix = $sformatf("rsm_power_cycle_tb.dut.u_slice%0d.", s);
      if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix) begin
        switched_cells++;
        return 1;
      end
    end
    return 0;
  endfunction
`endif

  // Remove VDD_RT. The traversal pipeline is on VDD_RT as well, so its requests go unknown too.
  task automatic remove_rt_supply();
    note("VDD_RT off: slice outputs and traversal inputs driven unknown");
    rt_powered = 0;
    if (fault != "no_x") begin
      `RSM_FORCE_SLICE_OUTPUTS(dut.u_slice0, dut.gen_slice[0].u_link)
      `RSM_FORCE_SLICE_OUTPUTS(dut.u_slice1, dut.gen_slice[1].u_link)
      `RSM_FORCE_SLICE_OUTPUTS(dut.u_slice2, dut.gen_slice[2].u_link)
      `RSM_FORCE_SLICE_OUTPUTS(dut.u_slice3, dut.gen_slice[3].u_link)
      lose_slice_state();
    end
`ifdef RSM_NETLIST
    if (fault == "iso_early") begin
      iso_register_isolated = `RSM_ISO_REGISTER;
      if ($isunknown(iso_register_isolated)) fail("netlist: the isolation register is unknown while isolated");
      if (iso_register_isolated) force `RSM_ISO_REGISTER = 1'b0;
      else force `RSM_ISO_REGISTER = 1'b1;
    end
`else
    if (fault == "iso_early") force dut.u_power_sequencer.iso_q = 1'b0;
`endif
    req_valid = 'x;
    req_op = 'x;
    req_first = 'x;
    req_slot = 'x;
    req_entry0 = 'x;
    req_entry1 = 'x;
    rsp_ready = 'x;
  endtask

  // Restore VDD_RT. The slices come up with unknown state and the pipeline from its reset.
  task automatic restore_rt_supply();
    note("VDD_RT on: slice state unknown until the slice reset");
    if (fault != "no_x") begin
      lose_slice_state();
      `RSM_RELEASE_SLICE_OUTPUTS(dut.u_slice0, dut.gen_slice[0].u_link)
      `RSM_RELEASE_SLICE_OUTPUTS(dut.u_slice1, dut.gen_slice[1].u_link)
      `RSM_RELEASE_SLICE_OUTPUTS(dut.u_slice2, dut.gen_slice[2].u_link)
      `RSM_RELEASE_SLICE_OUTPUTS(dut.u_slice3, dut.gen_slice[3].u_link)
    end
`ifdef RSM_NETLIST
    if (fault != "no_x") fork
      check_state_lost();
    join_none
    if (fault == "iso_early") release `RSM_ISO_REGISTER;
`else
    if (fault == "iso_early") release dut.u_power_sequencer.iso_q;
`endif
    req_valid = '0;
    req_op = '0;
    req_first = '0;
    req_slot = '0;
    req_entry0 = '0;
    req_entry1 = '0;
    rsp_ready = '1;
    reset_clocked_edges = 0;
    rt_powered = 1;
  endtask

`ifdef RSM_NETLIST
  // Released slice outputs show the lost state until the slice reset is clocked. With rst_n
  // asserted the sequencer runs the slice clocks, and a ramp on one of their edges is cleared
  // by that edge, so only a ramp with the clocks stopped is judged.
  int state_loss_checks = 0;

  task automatic check_state_lost();
    int known [SLICES];
    if (`RSM_SLICE_CLOCK_ENABLE !== 1'b0) begin
      note("slice clocks running at the ramp, so the lost state is not judged here");
      return;
    end
    #0.001;
    state_loss_checks++;
    `RSM_COUNT_KNOWN_SLICE_BITS(dut.u_slice0, , known[0])
    `RSM_COUNT_KNOWN_SLICE_BITS(dut.u_slice1, , known[1])
    `RSM_COUNT_KNOWN_SLICE_BITS(dut.u_slice2, , known[2])
    `RSM_COUNT_KNOWN_SLICE_BITS(dut.u_slice3, , known[3])
    for (int s = 0; s < SLICES; s++) begin
      if (known[s] == `RSM_SLICE_OUTPUT_BITS) fail($sformatf("u_slice%0d: every output bit is known after the VDD_RT ramp, so its state was kept", s));
    end
    note($sformatf("after the ramp %0d, %0d, %0d and %0d of the %0d output bits of each slice are unknown",
                   `RSM_SLICE_OUTPUT_BITS - known[0], `RSM_SLICE_OUTPUT_BITS - known[1],
                   `RSM_SLICE_OUTPUT_BITS - known[2], `RSM_SLICE_OUTPUT_BITS - known[3], `RSM_SLICE_OUTPUT_BITS));
  endtask
`endif

  task automatic lose_slice_state();
`ifdef RSM_NETLIST
    -> slice_state_lost;
`endif
    `RSM_LOSE_SLICE_STATE(dut.u_slice0)
    `RSM_LOSE_SLICE_STATE(dut.u_slice1)
    `RSM_LOSE_SLICE_STATE(dut.u_slice2)
    `RSM_LOSE_SLICE_STATE(dut.u_slice3)
  endtask

  // Confirm that every slice output is unknown while VDD_RT is off
  task automatic check_slices_unknown();
    int known;
    int total;
    total = 0;
    `RSM_COUNT_KNOWN_SLICE_BITS(dut.u_slice0, dut.gen_slice[0].u_link, known)
    if (known != 0) fail($sformatf("u_slice0 has %0d known output bits while VDD_RT is off", known));
    total += known;
    `RSM_COUNT_KNOWN_SLICE_BITS(dut.u_slice1, dut.gen_slice[1].u_link, known)
    if (known != 0) fail($sformatf("u_slice1 has %0d known output bits while VDD_RT is off", known));
    total += known;
    `RSM_COUNT_KNOWN_SLICE_BITS(dut.u_slice2, dut.gen_slice[2].u_link, known)
    if (known != 0) fail($sformatf("u_slice2 has %0d known output bits while VDD_RT is off", known));
    total += known;
    `RSM_COUNT_KNOWN_SLICE_BITS(dut.u_slice3, dut.gen_slice[3].u_link, known)
    if (known != 0) fail($sformatf("u_slice3 has %0d known output bits while VDD_RT is off", known));
    total += known;
    if (total == 0) note("every output bit of u_slice0 to u_slice3 is unknown");
  endtask

  // L1 model
  logic [255:0] l1_memory [L1_WORDS];
  logic [39:0] aw_address [$];
  logic [7:0] aw_length [$];
  logic [255:0] w_data [$];
  bit w_last [$];
  longint b_due [$];
  logic [5:0] r_id [$];
  logic [255:0] r_data [$];
  longint r_due [$];
  bit tag_busy [64];
  int ready_percent = 75;
  int w_beats = 0;
  int r_beats = 0;
  int axi_release_edges = 0;

  // Fill the L1 with a known pattern, so that a read of a block never written is seen as such
  initial begin
    for (int i = 0; i < L1_WORDS; i++) l1_memory[i] = {8{32'h5EED_0000 | i}};
  end

  function automatic int l1_word(input logic [39:0] address);
    logic [39:0] offset;
    offset = address - SPILL_BASE;
    if (address < SPILL_BASE || offset >= 40'(L1_WORDS * 32)) return -1;
    return int'(offset >> 5);
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // complete a burst once its address and all its beats are in
  task automatic complete_write();
    int word;
    int length;
    length = int'(aw_length[0]) + 1;
    word = l1_word(aw_address[0]);
    for (int beat = 0; beat < length; beat++) begin
      if (w_last[beat] != (beat == length - 1)) fail($sformatf("AXI: WLAST %b on beat %0d of a %0d-beat burst", w_last[beat], beat, length));
      if (word >= 0) l1_memory[word + beat] = w_data[beat];
    end
    for (int beat = 0; beat < length; beat++) begin
      void'(w_data.pop_front());
      void'(w_last.pop_front());
    end
    void'(aw_address.pop_front());
    void'(aw_length.pop_front());
    b_due.push_back(cycle + 4);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_address.delete();
      aw_length.delete();
      w_data.delete();
      w_last.delete();
      b_due.delete();
      r_id.delete();
      r_data.delete();
      r_due.delete();
      for (int i = 0; i < 64; i++) tag_busy[i] = 0;
      m_axi_awready <= 0;
      m_axi_wready <= 0;
      m_axi_arready <= 0;
      m_axi_bvalid <= 0;
      m_axi_rvalid <= 0;
      axi_release_edges = 0;
      if (always_on_armed && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0))
        fail("AXI valid output high while rst_n is low");
    end else begin
      axi_release_edges++;
      if (axi_release_edges <= 2 && always_on_armed && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0))
        fail($sformatf("AXI valid output high %0d edge(s) after rst_n rose", axi_release_edges));

      // write address
      if (m_axi_awvalid && m_axi_awready) begin
        if (m_axi_awid !== 6'd0 || m_axi_awsize !== 3'd5 || m_axi_awburst !== 2'b01 || m_axi_awlen > 8'd3)
          fail($sformatf("AXI: AW id %0d size %0d burst %0d len %0d", m_axi_awid, m_axi_awsize, m_axi_awburst, m_axi_awlen));
        if (m_axi_awaddr[4:0] != 5'd0 || {1'b0, m_axi_awaddr[11:5]} + m_axi_awlen[1:0] > 8'd127 || l1_word(m_axi_awaddr) < 0)
          fail($sformatf("AXI: write address %h with len %0d leaves the spill regions or its 4 KB page", m_axi_awaddr, m_axi_awlen));
        aw_address.push_back(m_axi_awaddr);
        aw_length.push_back(m_axi_awlen);
      end

      // write data
      if (m_axi_wvalid && m_axi_wready) begin
        if (m_axi_wstrb !== '1) fail($sformatf("AXI: WSTRB %h", m_axi_wstrb));
        w_data.push_back(m_axi_wdata);
        w_last.push_back(m_axi_wlast);
        w_beats++;
      end
      while (aw_address.size() > 0 && w_data.size() > int'(aw_length[0])) complete_write();

      // write response
      if (m_axi_bvalid && m_axi_bready) m_axi_bvalid <= 0;
      if ((!m_axi_bvalid || m_axi_bready) && b_due.size() > 0 && b_due[0] <= cycle) begin
        void'(b_due.pop_front());
        m_axi_bvalid <= 1;
        m_axi_bid <= 6'd0;
        m_axi_bresp <= 2'b00;
      end

      // read address
      if (m_axi_arvalid && m_axi_arready) begin
        int word;
        word = l1_word(m_axi_araddr);
        if (m_axi_arlen !== 8'd0 || m_axi_arsize !== 3'd5 || m_axi_arburst !== 2'b01 || m_axi_araddr[4:0] != 5'd0 || word < 0)
          fail($sformatf("AXI: AR address %h len %0d size %0d burst %0d", m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst));
        if (tag_busy[m_axi_arid]) fail($sformatf("AXI: read ID %0d reused while outstanding", m_axi_arid));
        tag_busy[m_axi_arid] = 1;
        r_id.push_back(m_axi_arid);
        r_data.push_back(word >= 0 ? l1_memory[word] : '0);
        r_due.push_back(cycle + 8 + ($urandom % 24));
      end

      // read data, in request order
      if (m_axi_rvalid && m_axi_rready) begin
        tag_busy[m_axi_rid] = 0;
        r_beats++;
        m_axi_rvalid <= 0;
      end
      if ((!m_axi_rvalid || m_axi_rready) && r_due.size() > 0 && r_due[0] <= cycle) begin
        void'(r_due.pop_front());
        m_axi_rvalid <= 1;
        m_axi_rid <= r_id.pop_front();
        m_axi_rdata <= r_data.pop_front();
        m_axi_rresp <= 2'b00;
        m_axi_rlast <= 1;
      end

      m_axi_awready <= chance(ready_percent);
      m_axi_wready <= chance(ready_percent);
      m_axi_arready <= chance(ready_percent);
    end
  end

  // AXI valid held with a stable payload until the handshake
  logic aw_waiting = 0;
  logic w_waiting = 0;
  logic ar_waiting = 0;
  logic [47:0] aw_held;
  logic [256:0] w_held;
  logic [45:0] ar_held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (aw_waiting && (!m_axi_awvalid || {m_axi_awaddr, m_axi_awlen} !== aw_held)) fail("AXI: AW changed before AWREADY");
      if (w_waiting && (!m_axi_wvalid || {m_axi_wlast, m_axi_wdata} !== w_held)) fail("AXI: W changed before WREADY");
      if (ar_waiting && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr} !== ar_held)) fail("AXI: AR changed before ARREADY");
    end
    aw_waiting <= rst_n && m_axi_awvalid && !m_axi_awready;
    w_waiting <= rst_n && m_axi_wvalid && !m_axi_wready;
    ar_waiting <= rst_n && m_axi_arvalid && !m_axi_arready;
    aw_held <= {m_axi_awaddr, m_axi_awlen};
    w_held <= {m_axi_wlast, m_axi_wdata};
    ar_held <= {m_axi_arid, m_axi_araddr};
  end

  // wait until AXI has been idle with nothing outstanding
  task automatic wait_axi_idle(input int limit);
    int idle = 0;
    int waited = 0;
    while (idle < 32 && waited < limit) begin
      @(negedge clk);
      waited++;
      if (!m_axi_awvalid && !m_axi_wvalid && !m_axi_arvalid && !m_axi_bvalid && !m_axi_rvalid
          && aw_address.size() == 0 && b_due.size() == 0 && r_due.size() == 0) idle++;
      else idle = 0;
    end
    if (idle < 32) fail($sformatf("AXI still busy after %0d cycles", limit));
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits);
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1 || waits >= 200) break;
      waits++;
    end
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %h got no PREADY in 200 pclk cycles", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    int waits;
    apb_access(1, address, data, ignored, error, waits);
    if (error) fail($sformatf("APB write of %h to %h answered PSLVERR", data, address));
    if (waits > 0) fail($sformatf("APB write to %h took %0d wait states", address, waits));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(0, address, 0, data, error, waits);
    if (error) fail($sformatf("APB read of %h answered PSLVERR", address));
    if (address >= REG_CNT_OPS ? waits > 8 : waits > 0) fail($sformatf("APB read of %h took %0d wait states", address, waits));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== expected) fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // STATUS crosses from clk, so a change shows there a few pclk cycles late
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while ((status & mask) !== expected && polls < 2000);
    if ((status & mask) !== expected) fail($sformatf("%s: STATUS reads %h after %0d polls, expected %h under mask %h", what, status, polls, expected, mask));
  endtask

  // Configure: ENABLE 0, bases and BLOCKS, COMMIT, wait for the copy, ENABLE 1
  task automatic configure();
    logic [39:0] base;
    apb_write(REG_CTRL, 0);
    for (int s = 0; s < SLICES; s++) begin
      base = SPILL_BASE + 40'(s * 32768);
      apb_write(REG_BASE_LO + 12'(8 * s), {base[31:12], 12'h0});
      apb_write(REG_BASE_HI + 12'(8 * s), {24'h0, base[39:32]});
    end
    apb_write(REG_BLOCKS, BLOCKS);
    apb_write(REG_COMMIT, 1);
    wait_status(32'h3, STATUS_CFG_VALID, "commit");
    apb_write(REG_CTRL, 1);
    note($sformatf("configured BLOCKS %0d, base %h, slice regions 32 KB apart", BLOCKS, SPILL_BASE));
  endtask

  // Power controller, four-phase on pclk
  task automatic request_power_off();
    int waited = 0;
    @(posedge pclk);
    pwr_off_req <= 1;
    note("pwr_off_req raised");
    while (pwr_off_ack !== 1'b1 && waited < 300) begin
      @(posedge pclk);
      waited++;
    end
    if (pwr_off_ack !== 1'b1) fail("pwr_off_ack did not rise within 300 pclk cycles");
    note($sformatf("pwr_off_ack rose after %0d pclk cycles", waited));
  endtask

  task automatic wait_ack_low(input int limit);
    int waited = 0;
    while (pwr_off_ack !== 1'b0 && waited < limit) begin
      @(posedge pclk);
      waited++;
    end
    if (pwr_off_ack !== 1'b0) fail($sformatf("pwr_off_ack did not fall within %0d pclk cycles", limit));
    note($sformatf("pwr_off_ack fell after %0d pclk cycles", waited));
  endtask

  // Arm the traversal checks from the slice reset release on
  task automatic wait_slices_on(input int limit);
    int waited = 0;
    while (!(`RSM_SLICE_RESET_N === 1'b1 && `RSM_ISO_EN === 1'b0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (`RSM_ISO_EN !== 1'b0) fail($sformatf("isolation still on %0d cycles after power-on", limit));
    traversal_armed = 1;
  endtask

  // Ray stacks as the bench expects them
  logic [63:0] stack [RAYS * STACK_LIMIT];
  int depth [RAYS];
  int onchip [RAYS];
  int spilled [RAYS];
  bit pending [RAYS];
  int pending_port [RAYS];
  logic [1:0] expected_status [RAYS];
  logic [63:0] expected_entry [RAYS];
  bit overflow_offered [SLICES];
  longint overflow_at [SLICES];
  int entry_serial = 0;
  int pushes = 0;
  int pops = 0;
  int answers = 0;
  int empties = 0;
  int expected_spills = 0;
  int expected_refills = 0;

  // Forget every ray, as the slices do when VDD_RT goes
  task automatic forget_rays();
    for (int ray = 0; ray < RAYS; ray++) begin
      depth[ray] = 0;
      onchip[ray] = 0;
      spilled[ray] = 0;
      pending[ray] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      overflow_offered[s] = 0;
      overflow_at[s] = 0;
    end
  endtask

  function automatic bit overflows(input int ray, input int count);
    return onchip[ray] + count > DEPTH;
  endfunction

  function automatic void model_push(input int ray, input int count, input logic [63:0] entry0, input logic [63:0] entry1);
    if (overflows(ray, count)) begin
      onchip[ray] -= 4;
      spilled[ray]++;
      expected_spills++;
      if (spilled[ray] > BLOCKS) fail($sformatf("ray %0d: the traffic plan spills more than BLOCKS blocks", ray));
    end
    stack[ray * STACK_LIMIT + depth[ray]] = entry0;
    if (count == 2) stack[ray * STACK_LIMIT + depth[ray] + 1] = entry1;
    depth[ray] += count;
    onchip[ray] += count;
    pushes++;
  endfunction

  function automatic void model_pop(input int ray, input int port);
    pending[ray] = 1;
    pending_port[ray] = port;
    pops++;
    if (depth[ray] == 0) begin
      expected_status[ray] = STATUS_EMPTY;
      expected_entry[ray] = '0;
      return;
    end
    expected_status[ray] = STATUS_NODE;
    expected_entry[ray] = stack[ray * STACK_LIMIT + depth[ray] - 1];
    depth[ray]--;
    if (onchip[ray] > 0) begin
      onchip[ray]--;
    end else begin
      spilled[ray]--;
      onchip[ray] = 3;
      expected_refills++;
    end
  endfunction

  // Offer one operation and hold it until the slice takes it
  task automatic send(input int port, input logic [1:0] op, input int slot, input logic [63:0] entry0, input logic [63:0] entry1);
    int slice;
    int ray;
    int count;
    int waited;
    bit spill;
    slice = port / 2;
    ray = slice * SLOTS + slot;
    count = (op == OP_PUSH_TWO) ? 2 : 1;
    spill = op != OP_POP && overflows(ray, count);

    // space overflowing pushes of a slice
    if (spill) begin
      while (overflow_offered[slice] || cycle - overflow_at[slice] < SPILL_SPACING) @(negedge clk);
      overflow_offered[slice] = 1;
    end

    @(negedge clk);
    req_valid[port] = 1;
    req_op[port] = op;
    req_first[port] = 0;
    req_slot[port] = 6'(slot);
    req_entry0[port] = entry0;
    req_entry1[port] = entry1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready[port] !== 1'b1 && waited < 5000);
    if (req_ready[port] !== 1'b1) fail($sformatf("port %0d: request not taken in 5000 cycles", port));
    req_valid[port] <= 0;

    if (trace) note($sformatf("port %0d takes op %0d slot %0d entries %h %h", port, op, slot, entry0, entry1));
    if (op == OP_POP) begin
      model_pop(ray, port);
    end else begin
      model_push(ray, count, entry0, entry1);
    end
    if (spill) begin
      overflow_offered[slice] = 0;
      overflow_at[slice] = cycle;
    end
  endtask

  function automatic logic [63:0] new_entry(input int step, input int ray);
    entry_serial++;
    return {8'(step), 8'(ray / SLOTS), 8'(ray % SLOTS), 8'h00, 32'(entry_serial)};
  endfunction

  // Judge responses as they are taken
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rt_powered && rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1) begin
        int ray;
        ray = (p / 2) * SLOTS + int'(rsp_slot[p]);
        answers++;
        if (trace) note($sformatf("port %0d answers slot %0d status %0d entry %h", p, rsp_slot[p], rsp_status[p], rsp_entry[p]));
        if (rsp_status[p] == STATUS_EMPTY) empties++;
        if (!pending[ray] || pending_port[ray] != p) begin
          fail($sformatf("port %0d: response for slot %0d with no pop outstanding", p, rsp_slot[p]));
        end else if (rsp_status[p] !== expected_status[ray] || rsp_entry[p] !== expected_entry[ray]) begin
          fail($sformatf("port %0d slot %0d: answered status %0d entry %h, expected status %0d entry %h",
                         p, rsp_slot[p], rsp_status[p], rsp_entry[p], expected_status[ray], expected_entry[ray]));
        end
        pending[ray] = 0;
      end
    end
  end

  // traffic plan: depth to push each ray of a port to, then pops to send it
  int plan_target [RAYS_PER_PORT];
  int plan_take [RAYS_PER_PORT];

  task automatic plan(input int target0, input int target1, input int target2, input int target3,
                      input int take0, input int take1, input int take2, input int take3);
    plan_target[0] = target0;
    plan_target[1] = target1;
    plan_target[2] = target2;
    plan_target[3] = target3;
    plan_take[0] = take0;
    plan_take[1] = take1;
    plan_take[2] = take2;
    plan_take[3] = take3;
  endtask

  // Port traffic. Each port owns four rays of its slice and interleaves them. It pushes
  // every ray to its target depth, then pops the given number from each, with at most one
  // pop outstanding for a ray. Icarus shares the arrays of an automatic task between
  // concurrent calls, so each port keeps its rays in these module arrays.
  int port_ray [PORTS * RAYS_PER_PORT];
  int port_left [PORTS * RAYS_PER_PORT];

  task automatic port_traffic(input int port, input int step);
    int base;
    int ray;
    int waited;
    bit busy;
    bit sent;
    base = port * RAYS_PER_PORT;
    for (int k = 0; k < RAYS_PER_PORT; k++) begin
      port_ray[base + k] = (port / 2) * SLOTS + port % 2 + 2 * k;
      port_left[base + k] = plan_target[k] - depth[port_ray[base + k]];
    end

    // push
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int k = 0; k < RAYS_PER_PORT; k++) begin
        ray = port_ray[base + k];
        if (port_left[base + k] > 0) begin
          send(port, port_left[base + k] >= 2 ? OP_PUSH_TWO : OP_PUSH_ONE, ray % SLOTS, new_entry(step, ray), new_entry(step, ray));
          port_left[base + k] -= port_left[base + k] >= 2 ? 2 : 1;
          busy = 1;
        end
      end
    end

    // pop
    for (int k = 0; k < RAYS_PER_PORT; k++) port_left[base + k] = plan_take[k];
    busy = 1;
    waited = 0;
    while (busy && waited < 20000) begin
      busy = 0;
      sent = 0;
      for (int k = 0; k < RAYS_PER_PORT; k++) begin
        ray = port_ray[base + k];
        if (port_left[base + k] > 0 || pending[ray]) busy = 1;
        if (port_left[base + k] > 0 && !pending[ray]) begin
          send(port, OP_POP, ray % SLOTS, '0, '0);
          port_left[base + k]--;
          sent = 1;
        end
      end
      if (busy && !sent) begin
        @(negedge clk);
        waited++;
      end
    end
    if (busy) fail($sformatf("port %0d: pops still unanswered after 20000 idle cycles", port));
  endtask

  // Run one traffic step on all eight ports at once
  task automatic traffic(input int step);
    int pushes_before;
    int pops_before;
    int spills_before;
    int refills_before;
    int w_before;
    int r_before;
    pushes_before = pushes;
    pops_before = pops;
    spills_before = expected_spills;
    refills_before = expected_refills;
    w_before = w_beats;
    r_before = r_beats;
    fork
      port_traffic(0, step);
      port_traffic(1, step);
      port_traffic(2, step);
      port_traffic(3, step);
      port_traffic(4, step);
      port_traffic(5, step);
      port_traffic(6, step);
      port_traffic(7, step);
    join
    wait_axi_idle(4000);
    note($sformatf("traffic step %0d: %0d pushes, %0d pops, %0d spills and %0d refills expected, %0d W beats and %0d R beats on AXI",
                   step, pushes - pushes_before, pops - pops_before, expected_spills - spills_before,
                   expected_refills - refills_before, w_beats - w_before, r_beats - r_before));
    if (w_beats - w_before != expected_spills - spills_before) fail("W beats differ from the spills of the traffic plan");
    if (r_beats - r_before != expected_refills - refills_before) fail("R beats differ from the refills of the traffic plan");
  endtask

  // counters against what the bench saw since rst_n
  int w_beats_at_reset = 0;
  int r_beats_at_reset = 0;

  task automatic check_counters();
    logic [31:0] spills_counted;
    logic [31:0] fills_counted;
    apb_expect(REG_CNT_DROPS, '1, 0, "CNT_DROPS");
    apb_expect(REG_CNT_RESTARTS, '1, 0, "CNT_RESTARTS");
    apb_read(REG_CNT_SPILLS, spills_counted);
    apb_read(REG_CNT_FILLS, fills_counted);
    if (spills_counted != 32'(w_beats - w_beats_at_reset) || fills_counted != 32'(r_beats - r_beats_at_reset))
      fail($sformatf("CNT_SPILLS %0d and CNT_FILLS %0d, expected %0d and %0d", spills_counted, fills_counted,
                     w_beats - w_beats_at_reset, r_beats - r_beats_at_reset));
    note($sformatf("counters: %0d spills, %0d fills, no drop and no restart since rst_n", spills_counted, fills_counted));
  endtask

  task automatic report_residue();
    int rays = 0;
    int entries = 0;
    int blocks = 0;
    for (int ray = 0; ray < RAYS; ray++) begin
      if (depth[ray] > 0) rays++;
      entries += depth[ray];
      blocks += spilled[ray];
    end
    note($sformatf("%0d rays left live with %0d entries, %0d blocks of them in the L1", rays, entries, blocks));
  endtask

  task automatic assert_clk_reset();
    @(posedge clk);
    #0.3 rst_n = 0;
    note("rst_n asserted");
  endtask

  task automatic release_clk_reset();
    @(posedge clk);
    #0.6 rst_n = 1;
    w_beats_at_reset = w_beats;
    r_beats_at_reset = r_beats;
    note("rst_n released");
  endtask

  task automatic power_off_cycle();
    request_power_off();
    traversal_armed = 0;
    remove_rt_supply();
    forget_rays();
    repeat (20) @(negedge clk);
    check_slices_unknown();
    apb_expect(REG_STATUS, STATUS_SLICES_ON | STATUS_PWR_OFF_ACK, STATUS_PWR_OFF_ACK, "STATUS while off");
  endtask

  // Run every phase whatever fails, but stop once the failures pile up
  initial begin
    wait (failures > 100);
    repeat (200) @(posedge clk);
    finish_run();
  end

  initial begin
    #200us;
    fail($sformatf("watchdog: still running in phase '%s'", phase));
    finish_run();
  end

  task automatic finish_run();
`ifdef RSM_NETLIST
    if (fault != "no_x" && state_loss_checks == 0) fail("netlist: no VDD_RT ramp with the slice clocks stopped, so the lost state was never judged");
`endif
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_samples[i] > 0)
        note($sformatf("%s unknown in %0d samples, %0d of them after it had been known", watched_name[i], unknown_samples[i], unknown_after_known[i]));
    end
    note($sformatf("%0d always-on samples of %0d outputs, %0d pushes, %0d pops, %0d answers (%0d EMPTY)",
                   always_on_samples, WATCHED, pushes, pops, answers, empties));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failure(s), the first: %s", failures, first_failure);
    $finish;
  endtask

  // Power-cycle sequence
  initial begin
    logic [31:0] data;
    bit error;
    int waits;

    void'($value$plusargs("fault=%s", fault));
    if (fault != "" && fault != "no_x" && fault != "iso_early") begin
      fail($sformatf("unknown fault '%s'", fault));
      finish_run();
    end
    if (fault != "") note($sformatf("fault '%s' injected, so the run must fail", fault));

    trace = $test$plusargs("trace");

`ifdef RSM_NETLIST
    // Count the state elements that a supply ramp clears
    #0.001;
    note($sformatf("netlist: %0d flops, latches and clock gates inside u_slice0 to u_slice3 lose their state at each VDD_RT ramp", switched_cells));
    if (switched_cells == 0) fail("netlist: no state element found inside the slice instances");
    note($sformatf("netlist: %0d SRAM words and read registers of the slice macros lose theirs", `RSM_SLICE_MEMORY_WORDS));
`endif

    // Check the AXI payload outputs, which have no reset, only while their valid is high
    if ($test$plusargs("payload_with_valid")) begin
      watched_relaxed[2] = 1;
      watched_relaxed[3] = 1;
      watched_relaxed[7] = 1;
      watched_relaxed[9] = 1;
      watched_relaxed[12] = 1;
      watched_relaxed[13] = 1;
      note("AXI payload outputs checked only while their valid is high");
    end

    // Check scan_out only while VDD_RT is off. In a netlist with scan chains it shows the last
    // flop of each chain in functional mode, and that flop may have no reset.
    if ($test$plusargs("scan_out_while_off")) begin
      watched_relaxed[22] = 1;
      watched_relaxed[23] = 1;
      note("scan_out checked only while VDD_RT is off");
    end
    forget_rays();

    // Power on with the request low and both resets asserted
    note("power-on: rst_n and presetn low, pwr_off_req low");
    repeat (6) @(posedge pclk);
    always_on_armed = 1;
    note("always-on outputs checked from here on");
    #1.7 presetn = 1;
    release_clk_reset();
    wait_slices_on(400);
    ack_expected = 0;
    ack_watch = 1;
    wait_status(STATUS_SLICES_ON | STATUS_PWR_OFF_ACK, STATUS_SLICES_ON, "after power-on");
    configure();

    // Traffic with spills and refills, leaving live rays behind
    phase = "traffic before power-off";
    plan(30, 14, 25, 7, 28, 14, 22, 4);
    traffic(1);
    plan(24, 0, 23, 3, 0, 0, 0, 0);
    traffic(2);
    report_residue();
    check_counters();

    // Power off through the handshake
    phase = "power-off";
    ack_watch = 0;
    power_off_cycle();
    ack_expected = 1;
    ack_watch = 1;
    phase = "slices off";
    apb_read(REG_CNT_OPS, data);
    note($sformatf("CNT_OPS reads %0d while off", data));
    repeat (100) @(negedge clk);

    // presetn alone while off, with an access in the first pclk cycle after it
    phase = "presetn alone while off";
    @(posedge pclk);
    #1.7 presetn = 0;
    note("presetn asserted");
    repeat (4) @(posedge pclk);
    #2.1 presetn = 1;
    note("presetn released");
    apb_access(0, REG_CTRL, 0, data, error, waits);
    note($sformatf("first access after presetn: CTRL %h, PSLVERR %b, %0d wait states", data, error, waits));
    if (data !== 32'h0 || error !== 1'b0) fail("the first access after presetn must read CTRL 0 without PSLVERR");
    apb_expect(REG_BLOCKS, '1, 32'h4, "BLOCKS after presetn");
    apb_expect(REG_BASE_LO, '1, 32'h0, "BASE_LO after presetn");
    apb_expect(REG_STATUS, 32'hF, STATUS_CFG_VALID | STATUS_PWR_OFF_ACK, "STATUS after presetn while off");
    check_slices_unknown();

    // rst_n alone while off, with a counter read as it ends
    phase = "rst_n alone while off";
    assert_clk_reset();
    repeat (60) @(posedge clk);
    release_clk_reset();
    apb_access(0, REG_CNT_OPS, 0, data, error, waits);
    note($sformatf("first counter read after rst_n: CNT_OPS %0d, PSLVERR %b, %0d wait states", data, error, waits));
    if (data !== 32'h0) fail("CNT_OPS must read 0 after rst_n");
    repeat (100) @(negedge clk);
    if (`RSM_SLICE_CLOCK_ENABLE !== 1'b0) fail("slice clocks still running after rst_n alone while off");
    apb_expect(REG_STATUS, 32'hF, STATUS_PWR_OFF_ACK, "STATUS after rst_n while off");
    check_slices_unknown();

    // Power on with the request held low. The request falls while rst_n is asserted, so the
    // clk part of the sequencer never sees its edge. It leaves RESET_RUN on the request level
    // alone, and the acknowledge holds until the slices are on.
    phase = "power-on with the request held low";
    assert_clk_reset();
    repeat (10) @(posedge clk);
    restore_rt_supply();
    @(posedge pclk);
    pwr_off_req <= 0;
    note("pwr_off_req dropped during rst_n");
    repeat (40) @(posedge clk);
    release_clk_reset();
    ack_watch = 0;
    wait_slices_on(400);
    wait_ack_low(100);
    wait_status(32'hF, STATUS_SLICES_ON, "after power-on with no configuration");
    configure();

    // Traffic resumes, and the rays from before power-off are gone
    phase = "traffic after power-on";
    plan(0, 0, 0, 0, 1, 1, 1, 1);
    traffic(3);
    plan(32, 10, 23, 5, 0, 0, 0, 0);
    traffic(4);
    plan(0, 0, 0, 0, 33, 11, 24, 6);
    traffic(5);
    plan(26, 3, 0, 21, 0, 0, 0, 0);
    traffic(6);
    report_residue();
    check_counters();

    // Plain power cycle, request dropped with no reset
    phase = "second power-off";
    power_off_cycle();
    ack_expected = 1;
    ack_watch = 1;
    repeat (200) @(negedge clk);
    phase = "second power-on";
    restore_rt_supply();
    ack_watch = 0;
    @(posedge pclk);
    pwr_off_req <= 0;
    note("pwr_off_req dropped");
    wait_slices_on(400);
    wait_ack_low(100);
    wait_status(32'hF, STATUS_CFG_VALID | STATUS_SLICES_ON, "after the second power-on");

    phase = "traffic after the second power-on";
    plan(0, 0, 0, 0, 1, 1, 1, 1);
    traffic(7);
    plan(28, 6, 21, 9, 29, 7, 22, 10);
    traffic(8);
    check_counters();

    finish_run();
  end

endmodule
