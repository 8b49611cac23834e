// Vinca-RSM top-level testbench
`timescale 1ns/1ps

module rsm_tb;

  import rsm_ref_pkg::*;

  localparam int PORTS = 8;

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
  localparam logic [11:0] REG_CNT_WR_ERRORS = 12'h054;
  localparam logic [11:0] REG_CNT_RD_ERRORS = 12'h058;
  localparam logic [11:0] REG_CNT_CONFLICTS = 12'h05C;

  // The slices reset through the sequencer a flop or two behind the top, so a handshake
  // on the first edges after rst_n falls is not counted. Anything later fails.
  localparam int RESET_GRACE = 3;

  // The slices leave reset at least 18 clk cycles after rst_n rises.
  localparam int RELEASE_EDGES = 18;

  // latency of a pop that meets no bank conflict, no held operation and no refill
  localparam int POP_LATENCY = 5;

  typedef struct packed {
    logic [1:0] op;
    logic first;
    logic [5:0] slot;
    logic [63:0] entry0;
    logic [63:0] entry1;
  } request_t;

  // requests offered together on the two ports of a slice, a number of times with idle
  // cycles after each
  typedef struct packed {
    logic use0;
    logic use1;
    request_t request0;
    request_t request1;
    logic [15:0] repeats;
    logic [7:0] gap;
  } bundle_t;

  // clocks, resets, power and test inputs
  real clk_period = 1.111;
  real pclk_period = 10.037;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic pwr_off_req = 0;
  logic pwr_off_ack;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  // traversal ports, index 2 * slice + port
  logic request_valid [PORTS];
  logic request_ready [PORTS];
  logic [1:0] request_op [PORTS];
  logic request_first [PORTS];
  logic [5:0] request_slot [PORTS];
  logic [63:0] request_entry0 [PORTS];
  logic [63:0] request_entry1 [PORTS];
  logic response_valid [PORTS];
  logic response_ready [PORTS];
  logic [5:0] response_slot [PORTS];
  logic [1:0] response_status [PORTS];
  logic [63:0] response_entry [PORTS];

  // AXI
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [5:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [5:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [5:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [5:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    int ticket;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_tickets = 0;
  logic [31:0] apb_result_data [int];
  bit apb_result_error [int];

  // committed configuration, as the engine should use it
  logic [39:0] axi_base [4];
  int axi_blocks = 4;

  rsm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .trv0_req0_valid(request_valid[0]),
    .trv0_req0_ready(request_ready[0]),
    .trv0_req0_op(request_op[0]),
    .trv0_req0_first(request_first[0]),
    .trv0_req0_slot(request_slot[0]),
    .trv0_req0_entry0(request_entry0[0]),
    .trv0_req0_entry1(request_entry1[0]),
    .trv0_rsp0_valid(response_valid[0]),
    .trv0_rsp0_ready(response_ready[0]),
    .trv0_rsp0_slot(response_slot[0]),
    .trv0_rsp0_status(response_status[0]),
    .trv0_rsp0_entry(response_entry[0]),
    .trv0_req1_valid(request_valid[1]),
    .trv0_req1_ready(request_ready[1]),
    .trv0_req1_op(request_op[1]),
    .trv0_req1_first(request_first[1]),
    .trv0_req1_slot(request_slot[1]),
    .trv0_req1_entry0(request_entry0[1]),
    .trv0_req1_entry1(request_entry1[1]),
    .trv0_rsp1_valid(response_valid[1]),
    .trv0_rsp1_ready(response_ready[1]),
    .trv0_rsp1_slot(response_slot[1]),
    .trv0_rsp1_status(response_status[1]),
    .trv0_rsp1_entry(response_entry[1]),
    .trv1_req0_valid(request_valid[2]),
    .trv1_req0_ready(request_ready[2]),
    .trv1_req0_op(request_op[2]),
    .trv1_req0_first(request_first[2]),
    .trv1_req0_slot(request_slot[2]),
    .trv1_req0_entry0(request_entry0[2]),
    .trv1_req0_entry1(request_entry1[2]),
    .trv1_rsp0_valid(response_valid[2]),
    .trv1_rsp0_ready(response_ready[2]),
    .trv1_rsp0_slot(response_slot[2]),
    .trv1_rsp0_status(response_status[2]),
    .trv1_rsp0_entry(response_entry[2]),
    .trv1_req1_valid(request_valid[3]),
    .trv1_req1_ready(request_ready[3]),
    .trv1_req1_op(request_op[3]),
    .trv1_req1_first(request_first[3]),
    .trv1_req1_slot(request_slot[3]),
    .trv1_req1_entry0(request_entry0[3]),
    .trv1_req1_entry1(request_entry1[3]),
    .trv1_rsp1_valid(response_valid[3]),
    .trv1_rsp1_ready(response_ready[3]),
    .trv1_rsp1_slot(response_slot[3]),
    .trv1_rsp1_status(response_status[3]),
    .trv1_rsp1_entry(response_entry[3]),
    .trv2_req0_valid(request_valid[4]),
    .trv2_req0_ready(request_ready[4]),
    .trv2_req0_op(request_op[4]),
    .trv2_req0_first(request_first[4]),
    .trv2_req0_slot(request_slot[4]),
    .trv2_req0_entry0(request_entry0[4]),
    .trv2_req0_entry1(request_entry1[4]),
    .trv2_rsp0_valid(response_valid[4]),
    .trv2_rsp0_ready(response_ready[4]),
    .trv2_rsp0_slot(response_slot[4]),
    .trv2_rsp0_status(response_status[4]),
    .trv2_rsp0_entry(response_entry[4]),
    .trv2_req1_valid(request_valid[5]),
    .trv2_req1_ready(request_ready[5]),
    .trv2_req1_op(request_op[5]),
    .trv2_req1_first(request_first[5]),
    .trv2_req1_slot(request_slot[5]),
    .trv2_req1_entry0(request_entry0[5]),
    .trv2_req1_entry1(request_entry1[5]),
    .trv2_rsp1_valid(response_valid[5]),
    .trv2_rsp1_ready(response_ready[5]),
    .trv2_rsp1_slot(response_slot[5]),
    .trv2_rsp1_status(response_status[5]),
    .trv2_rsp1_entry(response_entry[5]),
    .trv3_req0_valid(request_valid[6]),
    .trv3_req0_ready(request_ready[6]),
    .trv3_req0_op(request_op[6]),
    .trv3_req0_first(request_first[6]),
    .trv3_req0_slot(request_slot[6]),
    .trv3_req0_entry0(request_entry0[6]),
    .trv3_req0_entry1(request_entry1[6]),
    .trv3_rsp0_valid(response_valid[6]),
    .trv3_rsp0_ready(response_ready[6]),
    .trv3_rsp0_slot(response_slot[6]),
    .trv3_rsp0_status(response_status[6]),
    .trv3_rsp0_entry(response_entry[6]),
    .trv3_req1_valid(request_valid[7]),
    .trv3_req1_ready(request_ready[7]),
    .trv3_req1_op(request_op[7]),
    .trv3_req1_first(request_first[7]),
    .trv3_req1_slot(request_slot[7]),
    .trv3_req1_entry0(request_entry0[7]),
    .trv3_req1_entry1(request_entry1[7]),
    .trv3_rsp1_valid(response_valid[7]),
    .trv3_rsp1_ready(response_ready[7]),
    .trv3_rsp1_slot(response_slot[7]),
    .trv3_rsp1_status(response_status[7]),
    .trv3_rsp1_entry(response_entry[7]),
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

  rsm_axi_l1 l1 (
    .clk(clk),
    .rst_n(rst_n),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  rsm_axi_checker axi_check (
    .clk(clk),
    .rst_n(rst_n),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bid(m_axi_bid),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .base(axi_base),
    .blocks(axi_blocks)
  );

  // failures
  int failures = 0;
  string first_failure = "";
  bit passed = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 10) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // stop shortly after the first failure
  initial begin
    wait (failures > 0);
    #(4 * clk_period);
    $finish;
  end

  final begin
    if (failures > 0) begin
      $error("%0d check(s) failed, the first: %s", failures, first_failure);
      $display("BENCH FAIL: %s", first_failure);
    end else if (!passed) begin
      $error("the run ended without a verdict");
      $display("BENCH FAIL: the run ended without a verdict");
    end
  end

  // scoreboard and traffic state
  rsm_ref_model model = new(4);
  bundle_t bundles [4][$];
  int script_idle [4];
  bit offering [PORTS];
  request_t offered [PORTS];
  bit response_held [PORTS];
  logic [5:0] held_slot [PORTS];
  logic [1:0] held_status [PORTS];
  logic [63:0] held_entry [PORTS];
  int stall_left [PORTS];
  int pending_pops [RAY_IDS][2];
  int issued_depth [RAY_IDS];
  longint pop_accepted_at [RAY_IDS][2][$];
  int entry_serial = 0;

  // Rows moved out of each ray, followed in acceptance order for the AXI checker. The
  // on-chip entries are known until a pop may either refill or restart, and the spilled
  // count is a set of possible counts (bit n for n blocks) once a row may have dropped.
  bit shadow_lost [RAY_IDS];
  logic [63:0] shadow_onchip [RAY_IDS][$];
  logic [16:0] shadow_spilled [RAY_IDS];
  logic [255:0] shadow_block [RAY_IDS][16];
  int shadow_blocks = 4;
  bit refills_may_fail = 0;

  // AXI writes and moved-out rows kept for a directed case
  bit recording = 0;
  logic [39:0] recorded_address [$];
  int recorded_length [$];
  logic [255:0] recorded_beats [$];
  int recorded_ray [$];
  logic [16:0] recorded_blocks [$];
  logic [255:0] recorded_row [$];
  bit recorded_certain [$];
  longint accepted_at [PORTS];

  // Test loops run to variables rather than constants, so that Verilator keeps them
  // rolled instead of copying their bodies into the test process.
  int slice_count = SLICES;
  int port_count = PORTS;
  int slot_count = SLOTS;

  // random traffic settings
  bit traffic_on = 0;
  bit spaced_pushes = 0;
  bit quiet = 0;
  int push_percent = 50;
  int push_two_percent = 50;
  int first_percent = 0;
  int reserved_percent = 0;
  int gap_percent = 0;
  int depth_cap = 1000;
  bit respect_pending = 1;
  bit pop_live_rays = 0;
  int stall_percent = 0;
  int stall_burst = 0;

  // counts since rst_n, pop latency and the measured window
  longint cycle = 0;
  longint ops_accepted = 0;
  longint responses_seen = 0;
  longint restarts_seen = 0;
  longint empties_seen = 0;
  int max_latency = 0;
  bit measure_latency = 0;
  int latency_bound = 0;
  int bound_exempt_slot = -1;
  int isolated_latency = 0;
  int isolated_shortest = 1000;
  int isolated_pops = 0;
  bit window_on = 0;
  longint window_cycles = 0;
  longint window_ops = 0;
  longint window_ready_low = 0;
  longint window_w_beats = 0;
  longint window_wready = 0;

  // reset and power bookkeeping
  int reset_edges = 0;
  int release_edges = 100;
  bit accept_forbidden = 0;
  string forbid_reason = "";
  bit slices_off = 0;
  bit axi_forbidden = 0;
  string axi_forbid_reason = "";
  bit watch_ack = 0;
  logic ack_expected = 0;
  real deadline_ns = 50000.0;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [63:0] new_entry(int ray);
    entry_serial++;
    return {$urandom(), 8'(ray), 24'(entry_serial)};
  endfunction

  // ray of a spilled block under the committed configuration, or -1
  function automatic int ray_of_block(longint block);
    logic [39:0] address;
    address = 40'(block << 5);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (address >= axi_base[slice] && address < axi_base[slice] + 40'(SLOTS * 32 * axi_blocks))
        return ray_of(slice, int'((address - axi_base[slice]) >> 5) / axi_blocks);
    end
    return -1;
  endfunction

  function automatic logic [39:0] block_address(int ray, int block);
    return axi_base[ray % SLICES] + 40'(((ray / SLICES) * axi_blocks + block) * 32);
  endfunction

  function automatic void shadow_clear(int ray);
    shadow_lost[ray] = 0;
    shadow_onchip[ray].delete();
    shadow_spilled[ray] = 17'd1;
  endfunction

  // forget every stack, as rst_n or a power cycle does
  function automatic void shadow_clear_all();
    for (int ray = 0; ray < RAY_IDS; ray++) shadow_clear(ray);
  endfunction

  // a commit drops every spilled block and may change BLOCKS
  function automatic void shadow_flush(int blocks);
    for (int ray = 0; ray < RAY_IDS; ray++) shadow_spilled[ray] = 17'd1;
    shadow_blocks = blocks;
  endfunction

  function automatic void shadow_lose(int ray);
    shadow_lost[ray] = 1;
    axi_check.untracked[ray] = 1;
  endfunction

  function automatic bit refills_trusted();
    return !refills_may_fail && l1.read_error_percent == 0 && l1.write_error_percent == 0 && l1.read_error_at.num() == 0
           && l1.write_error_at.num() == 0;
  endfunction

  // The bottom row spills at the index of the spilled count, or drops. A spaced push spills it
  // whenever fewer than BLOCKS are spilled, and otherwise the choice is hidden from the bench.
  function automatic void shadow_move_row(int ray, bit spaced);
    logic [255:0] row;
    logic [16:0] below;
    logic [16:0] spills;
    bit may_drop;
    below = 17'((1 << shadow_blocks) - 1);
    spills = shadow_spilled[ray] & below;
    may_drop = !spaced || (shadow_spilled[ray] & ~below) != 0;
    for (int lane = 0; lane < 4; lane++) row[64 * lane +: 64] = shadow_onchip[ray].pop_front();
    if (spills != 0) axi_check.expect_row(ray, spills, row, !may_drop);
    if ($onehot(shadow_spilled[ray]) && spills != 0) shadow_block[ray][$clog2(spills)] = row;
    shadow_spilled[ray] = (spills << 1) | 17'(may_drop);
    if (recording) begin
      recorded_ray.push_back(ray);
      recorded_blocks.push_back(spills);
      recorded_row.push_back(row);
      recorded_certain.push_back(!may_drop);
    end
  endfunction

  // A pop that reaches spilled blocks is followed only while the spilled count is known
  // and no AXI error can answer it with RESTART instead of the refill.
  function automatic void shadow_pop(int ray);
    int spilled;
    if (shadow_onchip[ray].size() > 0) begin
      void'(shadow_onchip[ray].pop_back());
      return;
    end
    if (shadow_spilled[ray] == 17'd1) return;
    if (!$onehot(shadow_spilled[ray]) || !refills_trusted()) begin
      shadow_lose(ray);
      return;
    end
    spilled = $clog2(shadow_spilled[ray]);
    for (int lane = 0; lane < 3; lane++) shadow_onchip[ray].push_back(shadow_block[ray][spilled - 1][64 * lane +: 64]);
    shadow_spilled[ray] = shadow_spilled[ray] >> 1;
  endfunction

  // apply an accepted operation
  function automatic void shadow_accept(int ray, logic [1:0] op, logic first, logic [63:0] entry0, logic [63:0] entry1, bit spaced);
    int count;
    if (op != OP_POP && first) shadow_clear(ray);
    if (shadow_lost[ray]) return;
    if (op == OP_POP) begin
      shadow_pop(ray);
      return;
    end
    count = (op == OP_PUSH_ONE) ? 1 : 2;
    if (shadow_onchip[ray].size() + count > DEPTH) shadow_move_row(ray, spaced);
    shadow_onchip[ray].push_back(entry0);
    if (count == 2) shadow_onchip[ray].push_back(entry1);
  endfunction

  // A response is judged when it is first shown and counted off when it is taken.
  task automatic take_responses();
    int shown [$];
    for (int port = 0; port < PORTS; port++) begin
      int ray;
      ray = ray_of(port / 2, int'(response_slot[port]));
      if (response_valid[port]) begin
        if (response_held[port]) begin
          if (response_slot[port] != held_slot[port] || response_status[port] != held_status[port] || response_entry[port] != held_entry[port])
            fail($sformatf("port %0d: response changed while rsp_ready was low", port));
        end else begin
          shown.push_back(port);
          if (pop_accepted_at[ray][port % 2].size() > 0) begin
            int latency;
            latency = int'(cycle - pop_accepted_at[ray][port % 2][0]);
            if (latency > max_latency) max_latency = latency;
            if (latency_bound > 0 && int'(response_slot[port]) != bound_exempt_slot && latency > latency_bound)
              fail($sformatf("slice %0d port %0d: a pop of slot %0d took %0d cycles while slot %0d waited for a refill", port / 2,
                             port % 2, response_slot[port], latency, bound_exempt_slot));
            if (measure_latency) begin
              isolated_pops++;
              if (latency > isolated_latency) isolated_latency = latency;
              if (latency < isolated_shortest) isolated_shortest = latency;
            end
          end
        end
        if (response_ready[port]) begin
          response_held[port] = 0;
          if (pending_pops[ray][port % 2] > 0) pending_pops[ray][port % 2]--;
        end else begin
          response_held[port] = 1;
          held_slot[port] = response_slot[port];
          held_status[port] = response_status[port];
          held_entry[port] = response_entry[port];
        end
      end else if (response_held[port]) begin
        fail($sformatf("port %0d: rsp_valid fell before the response was taken", port));
        response_held[port] = 0;
      end
    end

    foreach (shown[index]) begin
      int port;
      int ray;
      string why;
      port = shown[index];
      ray = ray_of(port / 2, int'(response_slot[port]));
      why = model.respond(ray, port % 2, response_status[port], response_entry[port]);
      if (why != "") fail($sformatf("slice %0d port %0d: %s", port / 2, port % 2, why));
      if (response_status[port] == 2'd3) fail($sformatf("port %0d: unused status code 3", port));
      responses_seen++;
      if (response_status[port] == STATUS_RESTART) restarts_seen++;
      if (response_status[port] == STATUS_EMPTY) empties_seen++;
      if (pop_accepted_at[ray][port % 2].size() > 0) void'(pop_accepted_at[ray][port % 2].pop_front());
      if (response_status[port] != STATUS_NODE) issued_depth[ray] = 0;
    end
  endtask

  // requests accepted at this edge, port 0 ahead of port 1
  task automatic take_requests();
    for (int port = 0; port < PORTS; port++) begin
      if (request_valid[port] && request_ready[port]) begin
        int ray;
        ray = ray_of(port / 2, int'(request_slot[port]));
        if (accept_forbidden) fail($sformatf("port %0d accepted a request %s", port, forbid_reason));
        model.accept(ray, port % 2, request_op[port], request_first[port], request_entry0[port], request_entry1[port], spaced_pushes);
        shadow_accept(ray, request_op[port], request_first[port], request_entry0[port], request_entry1[port], spaced_pushes);
        accepted_at[port] = cycle;
        ops_accepted++;
        if (window_on) window_ops++;
        if (request_op[port] == OP_POP) begin
          pending_pops[ray][port % 2]++;
          pop_accepted_at[ray][port % 2].push_back(cycle);
          if (issued_depth[ray] > 0) issued_depth[ray]--;
        end else begin
          int count;
          count = (request_op[port] == OP_PUSH_ONE) ? 1 : 2;
          issued_depth[ray] = request_first[port] ? count : issued_depth[ray] + count;
        end
        offering[port] = 0;
      end
    end
  endtask

  // errors that the L1 returned
  task automatic take_axi_errors();
    while (l1.read_error_blocks.size() > 0) begin
      int ray;
      ray = ray_of_block(l1.read_error_blocks.pop_front());
      if (ray >= 0) model.note_axi_error(ray);
    end
    while (l1.write_error_blocks.size() > 0) begin
      int ray;
      ray = ray_of_block(l1.write_error_blocks.pop_front());
      if (ray >= 0) model.note_axi_error(ray);
    end
  endtask

  // random request for a free port, within the traffic settings
  function automatic request_t random_request(int port, output bit found);
    request_t request;
    int slice = port / 2;
    int other = port ^ 1;
    int ray = 0;
    found = 0;
    request = '0;
    for (int tries = 0; tries < 8 && !found; tries++) begin
      request.slot = 6'($urandom_range(SLOTS - 1));
      ray = ray_of(slice, int'(request.slot));
      found = 1;
      if (respect_pending && pending_pops[ray][0] + pending_pops[ray][1] > 0) found = 0;
      if (offering[other] && offered[other].slot == request.slot) found = 0;
      if (pop_live_rays && issued_depth[ray] == 0 && tries < 7) found = 0;
    end
    if (!found) return request;

    // Without the pending rule a ray still never has pops outstanding on both ports.
    if ((issued_depth[ray] < depth_cap && chance(push_percent)) || pending_pops[ray][1 - port % 2] > 0) begin
      request.op = chance(push_two_percent) ? (chance(reserved_percent) ? OP_RESERVED : OP_PUSH_TWO) : OP_PUSH_ONE;
      request.first = issued_depth[ray] == 0 || chance(first_percent);
    end else begin
      request.op = OP_POP;
      request.first = chance(10);
    end
    return request;
  endfunction

  // pushes get fresh entries when they are offered
  function automatic void offer(int port, request_t request);
    int ray = ray_of(port / 2, int'(request.slot));
    if (request.op != OP_POP) begin
      request.entry0 = new_entry(ray);
      request.entry1 = new_entry(ray);
    end
    offering[port] = 1;
    offered[port] = request;
  endfunction

  // offers for the next cycle
  task automatic drive_requests();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (script_idle[slice] > 0) begin
        script_idle[slice]--;
      end else if (bundles[slice].size() > 0) begin
        if (!offering[2 * slice] && !offering[2 * slice + 1]) begin
          bundle_t bundle;
          bundle = bundles[slice].pop_front();
          if (bundle.use0) offer(2 * slice, bundle.request0);
          if (bundle.use1) offer(2 * slice + 1, bundle.request1);
          script_idle[slice] = int'(bundle.gap);
          if (bundle.repeats > 1) begin
            bundle.repeats--;
            bundle.request0.first = 0;
            bundle.request1.first = 0;
            bundles[slice].push_front(bundle);
          end
        end
      end else if (traffic_on) begin
        for (int port = 2 * slice; port < 2 * slice + 2; port++) begin
          if (!offering[port] && !chance(gap_percent)) begin
            bit found;
            request_t request;
            request = random_request(port, found);
            if (found) offer(port, request);
          end
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      request_valid[port] <= offering[port];
      if (offering[port]) begin
        request_op[port] <= offered[port].op;
        request_first[port] <= offered[port].first;
        request_slot[port] <= offered[port].slot;
        request_entry0[port] <= offered[port].entry0;
        request_entry1[port] <= offered[port].entry1;
      end
    end
  endtask

  task automatic drive_response_ready();
    for (int port = 0; port < PORTS; port++) begin
      if (stall_left[port] > 0) begin
        stall_left[port]--;
        response_ready[port] <= 0;
      end else if (chance(stall_percent)) begin
        stall_left[port] = (stall_burst > 0) ? $urandom_range(stall_burst) : 0;
        response_ready[port] <= 0;
      end else begin
        response_ready[port] <= 1;
      end
    end
  endtask

  // ports in reset, and slices powered off
  task automatic check_closed_ports(string state, bit judge);
    for (int port = 0; port < PORTS; port++) begin
      if (judge && request_ready[port]) fail($sformatf("port %0d: req_ready high %s", port, state));
      if (judge && response_valid[port]) fail($sformatf("port %0d: rsp_valid high %s", port, state));
      if (request_valid[port] && request_ready[port]) offering[port] = 0;
      response_held[port] = 0;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      check_closed_ports("in reset", reset_edges > RESET_GRACE);
    end else begin
      reset_edges = 0;
      release_edges++;
      if (release_edges <= RELEASE_EDGES) check_closed_ports($sformatf("%0d edge(s) after rst_n rose", release_edges), 1);
      else if (slices_off) check_closed_ports("while the slices are off", 1);
      take_responses();
      take_requests();
      take_axi_errors();
      if (recording) begin
        if (m_axi_awvalid && m_axi_awready) begin
          recorded_address.push_back(m_axi_awaddr);
          recorded_length.push_back(int'(m_axi_awlen) + 1);
        end
        if (m_axi_wvalid && m_axi_wready) recorded_beats.push_back(m_axi_wdata);
      end
      if (window_on) begin
        window_cycles++;
        for (int port = 0; port < PORTS; port++) window_ready_low += !request_ready[port];
        window_w_beats += m_axi_wvalid && m_axi_wready;
        window_wready += m_axi_wready;
      end
    end
    if (axi_check.errors > 0 && failures == 0) fail(axi_check.first_error);
    if (axi_forbidden && (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)) begin
      fail($sformatf("AXI request issued %s", axi_forbid_reason));
      axi_forbidden = 0;
    end
    if ($realtime > deadline_ns) begin
      fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      deadline_ns = 1.0e12;
    end
    drive_requests();
    drive_response_ready();

    // nothing scripted, offered or unanswered
    quiet = model.pops_total() == 0;
    for (int slice = 0; slice < SLICES; slice++) quiet &= bundles[slice].size() == 0 && script_idle[slice] == 0;
    for (int port = 0; port < PORTS; port++) quiet &= !offering[port] && !response_held[port];
  end

  // clocks
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period - high) clk = 1;
      #(high) clk = 0;
    end
  end

  // pclk runs slightly off 10 ns so that its phase against clk sweeps during a run
  initial begin
    #3.3;
    forever begin
      #(pclk_period / 2.0) pclk = 1;
      #(pclk_period / 2.0) pclk = 0;
    end
  end

  // power-down acknowledge held where a test expects it
  always @(posedge pclk) begin
    if (watch_ack && pwr_off_ack !== ack_expected) begin
      fail($sformatf("pwr_off_ack is %b, expected %b", pwr_off_ack, ack_expected));
      watch_ack = 0;
    end
  end

  // APB master on pclk, one access at a time for every caller
  initial begin
    forever begin
      apb_request_t request;
      int waited;
      waited = 0;
      wait (apb_requests.size() > 0);
      request = apb_requests.pop_front();
      @(posedge pclk);
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= request.write;
      apb_paddr <= request.address;
      apb_pwdata <= request.data;
      @(posedge pclk);
      apb_penable <= 1;
      do begin
        @(posedge pclk);
        waited++;
      end while (!apb_pready && waited < 500);
      if (!apb_pready) fail($sformatf("APB access to %h got no pready in 500 pclk cycles", request.address));
      else if (request.address >= REG_CNT_OPS && request.address <= REG_CNT_CONFLICTS && !request.write) begin
        if (waited > 9) fail($sformatf("counter read of %h took %0d pclk cycles", request.address, waited));
      end else if (waited > 1) begin
        fail($sformatf("APB access to %h took %0d wait states", request.address, waited - 1));
      end
      apb_result_data[request.ticket] = apb_prdata;
      apb_result_error[request.ticket] = apb_pslverr;
      apb_psel <= 0;
      apb_penable <= 0;
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data, output bit error);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.ticket = apb_tickets++;
    apb_requests.push_back(request);
    wait (apb_result_error.exists(request.ticket));
    read_data = apb_result_data[request.ticket];
    error = apb_result_error[request.ticket];
    apb_result_data.delete(request.ticket);
    apb_result_error.delete(request.ticket);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_access(1, address, data, ignored, error);
    if (error) fail($sformatf("APB write of %h to %h answered PSLVERR", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error) fail($sformatf("APB read of %h answered PSLVERR", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != expected) fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // STATUS crosses from clk, so a change shows there a few pclk cycles late
  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while ((status & mask) != expected && polls < 10);
    if ((status & mask) != expected) fail($sformatf("%s: STATUS reads %h after %0d polls, expected %h under mask %h", what, status, polls, expected, mask));
  endtask

  task automatic apb_write_refused(logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] ignored;
    bit error;
    apb_access(1, address, data, ignored, error);
    if (!error) fail($sformatf("%s: write of %h to %h was not refused with PSLVERR", what, data, address));
  endtask

  // wait for the scripts and every outstanding pop
  task automatic wait_quiet(string what, int limit);
    int waited = 0;

    // let the driver see what was just scripted
    @(posedge clk);
    do begin
      @(negedge clk);
      waited++;
    end while (!quiet && waited <= limit);
    if (!quiet) fail($sformatf("%s: not drained after %0d cycles, %0d pops unanswered", what, limit, model.pops_total()));
  endtask

  // stop random traffic and let it drain
  task automatic stop_traffic(string what);
    traffic_on = 0;
    wait_quiet(what, 20000);
  endtask

  // wait until AXI has been idle for a while with nothing outstanding
  task automatic wait_axi_quiet(string what, int limit);
    int idle = 0;
    int waited = 0;
    while (idle < 64 && waited < limit) begin
      @(negedge clk);
      waited++;
      if (axi_check.outstanding_writes == 0 && axi_check.outstanding_reads == 0 && !m_axi_awvalid && !m_axi_wvalid && !m_axi_arvalid) idle++;
      else idle = 0;
    end
    if (idle < 64) begin
      fail($sformatf("%s: AXI still busy after %0d cycles (%0d writes, %0d reads outstanding)", what, limit,
                     axi_check.outstanding_writes, axi_check.outstanding_reads));
      return;
    end

    // every row that moved out before AXI fell idle has been written
    axi_check.settle(64);
    for (int ray = 0; ray < RAY_IDS; ray++) axi_check.untracked[ray] = shadow_lost[ray];
  endtask

  // The traversal pipeline is powered with the slices, so it drops what it was offering.
  task automatic withdraw_offers();
    @(negedge clk);
    for (int port = 0; port < PORTS; port++) offering[port] = 0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // wait until every port takes requests again
  task automatic wait_ports_open(string what, int limit);
    int waited = 0;
    bit closed = 1;
    while (closed && waited < limit) begin
      @(negedge clk);
      waited++;
      closed = 0;
      for (int port = 0; port < PORTS; port++) closed |= !request_ready[port];
    end
    if (closed) fail($sformatf("%s: req_ready still low after %0d cycles", what, limit));
  endtask

  // script helpers
  function automatic request_t push_of(int slot, int count, bit first);
    request_t request = '0;
    request.op = (count == 1) ? OP_PUSH_ONE : OP_PUSH_TWO;
    request.first = first;
    request.slot = 6'(slot);
    return request;
  endfunction

  function automatic request_t pop_of(int slot);
    request_t request = '0;
    request.op = OP_POP;
    request.slot = 6'(slot);
    return request;
  endfunction

  function automatic void script(int slice, request_t request0, bit use0, request_t request1, bit use1, int repeats = 1, int gap = 0);
    bundle_t bundle;
    bundle.use0 = use0;
    bundle.use1 = use1;
    bundle.request0 = request0;
    bundle.request1 = request1;
    bundle.repeats = 16'(repeats);
    bundle.gap = 8'(gap);
    bundles[slice].push_back(bundle);
  endfunction

  function automatic void script_one(int slice, int port, request_t request, int repeats = 1);
    if (port == 0) script(slice, request, 1, '0, 0, repeats);
    else script(slice, '0, 0, request, 1, repeats);
  endfunction

  // push a number of entries to one slot, two at a time
  function automatic void script_fill(int slice, int port, int slot, int entries, bit first, int gap = 0);
    if (entries >= 2) begin
      if (port == 0) script(slice, push_of(slot, 2, first), 1, '0, 0, entries / 2, gap);
      else script(slice, '0, 0, push_of(slot, 2, first), 1, entries / 2, gap);
    end
    if (entries % 2 == 1) script_one(slice, port, push_of(slot, 1, first && entries == 1));
  endfunction

  // two slots filled side by side on both ports
  function automatic void script_fill_pair(int slice, int slot0, int slot1, int entries, bit first, int gap = 0);
    if (entries >= 2) script(slice, push_of(slot0, 2, first), 1, push_of(slot1, 2, first), 1, entries / 2, gap);
    if (entries % 2 == 1) script(slice, push_of(slot0, 1, first && entries == 1), 1, push_of(slot1, 1, first && entries == 1), 1);
  endfunction

  function automatic void script_pop_pair(int slice, int slot0, int slot1, int pops);
    script(slice, pop_of(slot0), 1, pop_of(slot1), 1, pops);
  endfunction

  // configuration
  task automatic write_config(int blocks, logic [39:0] bases [4]);
    for (int slice = 0; slice < slice_count; slice++) begin
      apb_write(REG_BASE_LO + 12'(8 * slice), {bases[slice][31:12], 12'h0});
      apb_write(REG_BASE_HI + 12'(8 * slice), {24'h0, bases[slice][39:32]});
    end
    apb_write(REG_BLOCKS, 32'(blocks));
  endtask

  // commit procedure: ENABLE 0, registers, COMMIT, poll STATUS, ENABLE 1
  task automatic commit(int blocks, logic [39:0] bases [4]);
    logic [31:0] status;
    int polls = 0;
    $display("%0.1f ns: commit BLOCKS %0d, bases %h %h %h %h", $realtime, blocks, bases[0], bases[1], bases[2], bases[3]);
    apb_write(REG_CTRL, 0);
    fork
      begin
        wait_cycles(9);
        accept_forbidden = 1;
        forbid_reason = "more than 8 cycles after ENABLE was cleared";
      end
    join_none
    write_config(blocks, bases);
    apb_write(REG_COMMIT, 1);
    model.commit(blocks);
    shadow_flush(blocks);
    forbid_reason = "between COMMIT and ENABLE";
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (!(status[0] && !status[1]) && polls < 2000);
    if (polls >= 2000) fail($sformatf("commit did not complete, STATUS %h", status));
    if (axi_check.outstanding_writes != 0 || axi_check.outstanding_reads != 0)
      fail($sformatf("commit completed with %0d writes and %0d reads outstanding on AXI", axi_check.outstanding_writes, axi_check.outstanding_reads));
    axi_blocks = blocks;
    axi_base = bases;
    accept_forbidden = 0;
    apb_write(REG_CTRL, 1);
    wait_ports_open("ENABLE after a commit", 9);
    $display("%0.1f ns: commit done after %0d STATUS polls", $realtime, polls);
  endtask

  // both resets from power-up, request low
  task automatic start_up(int blocks, logic [39:0] bases [4]);
    rst_n = 0;
    presetn = 0;
    model.reset(blocks);
    shadow_clear_all();
    shadow_blocks = blocks;
    repeat (4) @(posedge pclk);
    #1.7 presetn = 1;
    repeat (7) @(posedge clk);
    #0.4 rst_n = 1;
    repeat (4) @(posedge pclk);
    $display("%0.1f ns: resets released", $realtime);

    // a pop on every port must wait for the first commit
    accept_forbidden = 1;
    forbid_reason = "before the first commit";
    for (int slice = 0; slice < slice_count; slice++) script(slice, pop_of(slice), 1, pop_of(slice + 4), 1);
    apb_expect(REG_STATUS, 32'h3, 32'h0, "after reset");
    commit(blocks, bases);
    wait_quiet("first pops", 1000);
    apb_expect(REG_STATUS, 32'hF, 32'h5, "after the first commit");

    // a full slot spills nothing, and one entry more spills one block
    script_fill(0, 0, 1, DEPTH, 1);
    wait_quiet("depth probe", 1000);
    wait_cycles(100);
    if (l1.w_beats != 0) fail($sformatf("a slot of %0d entries spilled a block, so the RTL is not built with %0d slots", DEPTH, SLOTS));
    script_one(0, 0, push_of(1, 1, 0));
    wait_quiet("depth probe", 1000);
    wait_axi_quiet("depth probe", 1000);
    if (l1.w_beats != 1) fail($sformatf("a slot of %0d entries spilled %0d blocks, expected one with %0d slots", DEPTH + 1, l1.w_beats, SLOTS));
    script_one(0, 0, pop_of(1), DEPTH + 2);
    wait_quiet("depth probe", 1000);
    $display("%0.1f ns: slices accept requests", $realtime);
  endtask

  // rst_n alone, asserted and released away from the clk edge
  task automatic reset_clk(int cycles);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 0;
    model.reset(axi_blocks);
    shadow_clear_all();
    for (int ray = 0; ray < RAY_IDS; ray++) begin
      pending_pops[ray] = '{0, 0};
      issued_depth[ray] = 0;
      pop_accepted_at[ray][0].delete();
      pop_accepted_at[ray][1].delete();
    end
    ops_accepted = 0;
    responses_seen = 0;
    restarts_seen = 0;
    empties_seen = 0;
    $display("%0.1f ns: rst_n asserted", $realtime);
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.6);
    rst_n = 1;
    $display("%0.1f ns: rst_n released", $realtime);
  endtask

  // power controller, four-phase
  task automatic power_off();
    int waited = 0;
    @(posedge pclk);
    pwr_off_req <= 1;
    while (pwr_off_ack !== 1 && waited < 200) begin
      @(posedge pclk);
      waited++;
    end
    if (pwr_off_ack !== 1) fail("pwr_off_ack did not rise within 200 pclk cycles");
    slices_off = 1;
    model.clear_stacks();
    shadow_clear_all();
    axi_check.release_rows();
    for (int ray = 0; ray < RAY_IDS; ray++) begin
      pending_pops[ray] = '{0, 0};
      issued_depth[ray] = 0;
      pop_accepted_at[ray][0].delete();
      pop_accepted_at[ray][1].delete();
    end
    $display("%0.1f ns: slices off after %0d pclk cycles", $realtime, waited);
  endtask

  task automatic power_on();
    int waited = 0;
    @(posedge pclk);
    pwr_off_req <= 0;
    slices_off = 0;
    while (pwr_off_ack !== 0 && waited < 200) begin
      @(posedge pclk);
      waited++;
    end
    if (pwr_off_ack !== 0) fail("pwr_off_ack did not fall within 200 pclk cycles");
    $display("%0.1f ns: slices on after %0d pclk cycles", $realtime, waited);
  endtask

  // counters against what the bench saw since rst_n
  task automatic check_counters(string what);
    logic [31:0] value;
    logic [31:0] conflicts;
    apb_expect(REG_CNT_OPS, '1, 32'(ops_accepted), {what, ", CNT_OPS"});
    apb_expect(REG_CNT_SPILLS, '1, 32'(l1.w_beats), {what, ", CNT_SPILLS"});
    apb_expect(REG_CNT_FILLS, '1, 32'(l1.r_beats), {what, ", CNT_FILLS"});
    apb_expect(REG_CNT_RESTARTS, '1, 32'(restarts_seen), {what, ", CNT_RESTARTS"});
    apb_expect(REG_CNT_WR_ERRORS, '1, 32'(l1.write_errors), {what, ", CNT_WR_ERRORS"});
    apb_expect(REG_CNT_RD_ERRORS, '1, 32'(l1.read_errors), {what, ", CNT_RD_ERRORS"});
    apb_read(REG_CNT_DROPS, value);

    // nothing goes to a replay queue while the slices are idle
    apb_read(REG_CNT_CONFLICTS, conflicts);
    wait_cycles(100);
    apb_expect(REG_CNT_CONFLICTS, '1, conflicts, {what, ", CNT_CONFLICTS while idle"});
    $display("%0.1f ns: %s: %0d ops, %0d spill beats, %0d refills, %0d restarts, %0d drops, %0d rays flushed",
             $realtime, what, ops_accepted, l1.w_beats, l1.r_beats, restarts_seen, value, model.flushed_rays);

    // every RESTART needs a drop, a flush or an AXI error of its own
    if (restarts_seen > longint'(value) + model.flushed_rays + l1.read_errors + l1.write_errors)
      fail($sformatf("%s: %0d restarts against %0d drops, %0d flushed rays and %0d AXI errors", what, restarts_seen, value,
                     model.flushed_rays, l1.read_errors + l1.write_errors));
    $display("%0.1f ns: %s: AW bursts of 1 to 4 beats: %0d %0d %0d %0d", $realtime, what, axi_check.burst_histogram[0],
             axi_check.burst_histogram[1], axi_check.burst_histogram[2], axi_check.burst_histogram[3]);
    $display("%0.1f ns: %s: W beats matched to their rows %0d, judged by ray alone %0d", $realtime, what, axi_check.beats_matched,
             axi_check.beats_untracked);
  endtask

  // drops of spaced pushes are certain, so CNT_DROPS moves by exactly the model's count
  task automatic check_drops(string what, logic [31:0] drops_before, int certain_before);
    logic [31:0] drops;
    apb_read(REG_CNT_DROPS, drops);
    $display("%0.1f ns: %s: %0d rows dropped, %0d expected", $realtime, what, drops - drops_before, model.certain_drops - certain_before);
    if (drops - drops_before != 32'(model.certain_drops - certain_before))
      fail($sformatf("%s: CNT_DROPS rose by %0d, expected %0d", what, drops - drops_before, model.certain_drops - certain_before));
  endtask

  task automatic report_traffic(string what);
    $display("%0.1f ns: %s: %0d ops, %0d responses (%0d restart, %0d empty), %0d spill beats, %0d refills, longest pop %0d cycles",
             $realtime, what, ops_accepted, responses_seen, restarts_seen, empties_seen, l1.w_beats, l1.r_beats, max_latency);
  endtask

  // run random traffic for a while with progress lines
  task automatic run_traffic(string what, int cycles);
    traffic_on = 1;
    for (int done = 0; done < cycles; done += 1000) begin
      wait_cycles((cycles - done < 1000) ? cycles - done : 1000);
      report_traffic(what);
    end
  endtask

  logic [39:0] bases_a [4] = '{40'h12_3450_0000, 40'h12_3460_0000, 40'h12_3470_0000, 40'h12_3480_0000};
  logic [39:0] bases_b [4] = '{40'hA5_0000_8000, 40'h00_0004_0000, 40'hFF_FFF8_0000, 40'h3C_0120_3000};

  // measure the spill-saturated phase
  task automatic test_workload();
    real peak_start;
    real peak_end;
    int w_start;

    // push-heavy phase fills every stack, then spills saturate AXI
    push_percent = 85;
    push_two_percent = 50;
    run_traffic("workload fill", 600);
    window_on = 1;
    peak_start = $realtime;
    w_start = l1.w_beats;
    run_traffic("workload peak", 3000);
    window_on = 0;
    peak_end = $realtime;
    $display("workload: %0d ops in %0d cycles, %0.3f W beats per cycle, req_ready low on %0.2f%% of port cycles",
             window_ops, window_cycles, real'(l1.w_beats - w_start) / real'(window_cycles),
             100.0 * real'(window_ready_low) / real'(8 * window_cycles));
    $display("FIGURE ops_per_cycle %0.3f", real'(window_ops) / real'(window_cycles));
    $display("FIGURE peak_start_ns %0.3f", peak_start);
    $display("FIGURE peak_end_ns %0.3f", peak_end);

    stop_traffic("workload peak");
    workload_conflict_free();
    workload_full_push();

    // pop-heavy phase brings spilled blocks back
    push_percent = 15;
    pop_live_rays = 1;
    run_traffic("workload pops", 2000);
    stop_traffic("workload");
    wait_axi_quiet("workload", 5000);
  endtask

  // start a measured window
  task automatic open_window();
    window_ops = 0;
    window_cycles = 0;
    window_ready_low = 0;
    window_w_beats = 0;
    window_wready = 0;
    window_on = 1;
  endtask

  // drop what is still scripted and let the offers drain
  task automatic cancel_scripts(string what);
    for (int slice = 0; slice < slice_count; slice++) begin
      bundles[slice].delete();
      script_idle[slice] = 0;
    end
    wait_quiet(what, 3000);
  endtask

  // Every port is busy and no two operations of a slice meet in a bank. Port 0 keeps its slots
  // at one or two entries and port 1 at three or four, so port 0 touches only bank 1 and port 1
  // only bank 3. Each slot is pushed, then popped ten cycles later, and pushed again ten cycles
  // after that, so no ray has an operation behind its own pop.
  task automatic workload_conflict_free();
    int rounds = 12;
    $display("%0.1f ns: workload: conflict-free phase, every port busy", $realtime);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int slot = 0; slot < 10; slot++) script(slice, push_of(slot, 1, 1), 1, push_of(10 + slot, 2, 1), 1);
      for (int slot = 0; slot < 10; slot++) script_one(slice, 1, push_of(10 + slot, 1, 0));
      for (int round = 0; round < rounds; round++) begin
        for (int slot = 0; slot < 10; slot++) script(slice, push_of(slot, 1, 0), 1, push_of(10 + slot, 1, 0), 1);
        for (int slot = 0; slot < 10; slot++) script(slice, pop_of(slot), 1, pop_of(10 + slot), 1);
      end
    end

    // measure the middle of the rounds
    wait_cycles(60);
    open_window();
    wait_cycles(180);
    window_on = 0;
    $display("workload: conflict-free phase %0d ops in %0d cycles, req_ready low on %0d port cycles",
             window_ops, window_cycles, window_ready_low);
    $display("FIGURE peak_ops_per_cycle %0.3f", real'(window_ops) / real'(window_cycles));
    wait_quiet("workload conflict-free", 2000);
  endtask

  // Every port pushes one entry each cycle onto full stacks, so every slice moves a row out
  // every other cycle and spills or drops it. Each port turns over twelve slots whose counts
  // (17 to 20) are staggered by one, and port 1's by two more, so the two lanes of a slice
  // never write one bank and each port overflows one slot in four cycles. Pushes of two
  // entries would overflow every cycle, and their spill reads, which take all four banks,
  // would keep the replay queue so full that AXI carries about 0.6 beats a cycle.
  task automatic workload_full_push();
    real start_ns;
    real end_ns;
    $display("%0.1f ns: workload: full-rate push phase", $realtime);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int slot = 0; slot < 12; slot++) begin
        int extra0 = 1 + slot % 4;
        int extra1 = 1 + (slot + 2) % 4;
        script_fill_pair(slice, slot, 12 + slot, 16, 1);
        for (int step = 0; step < 4; step++) begin
          if (step < extra0 || step < extra1) script(slice, push_of(slot, 1, 0), step < extra0, push_of(12 + slot, 1, 0), step < extra1);
        end
      end
      for (int round = 0; round < 90; round++) begin
        for (int slot = 0; slot < 12; slot++) script(slice, push_of(slot, 1, 0), 1, push_of(12 + slot, 1, 0), 1);
      end
    end

    // The fill takes about 150 cycles. The window starts once spill traffic has built up and
    // ends well before the scripts run out.
    wait_cycles(260);
    open_window();
    start_ns = $realtime;
    wait_cycles(720);
    window_on = 0;
    end_ns = $realtime;
    cancel_scripts("workload full-rate push");
    $display("workload: full-rate push phase %0d ops in %0d cycles, %0d W beats with WREADY high on %0d cycles, req_ready low on %0d port cycles",
             window_ops, window_cycles, window_w_beats, window_wready, window_ready_low);
    $display("FIGURE power_ops_per_cycle %0.3f", real'(window_ops) / real'(window_cycles));
    $display("FIGURE power_w_beats_per_cycle %0.3f", real'(window_w_beats) / real'(window_wready));
    $display("FIGURE power_peak_start_ns %0.3f", start_ns);
    $display("FIGURE power_peak_end_ns %0.3f", end_ns);
  endtask

  // isolated pops that hit on-chip entries
  task automatic test_latency();
    longint empties_before;
    for (int port = 0; port < port_count; port++) script_fill(port / 2, port % 2, 8 + port, 6, 1);
    wait_quiet("latency fill", 1000);
    measure_latency = 1;
    for (int depth = 0; depth < 5; depth++) begin
      for (int port = 0; port < port_count; port++) begin
        script_one(port / 2, port % 2, pop_of(8 + port));
        wait_quiet("latency pop", 100);
        wait_cycles(3);
      end
    end
    measure_latency = 0;
    $display("latency: %0d isolated pops, longest %0d cycles", isolated_pops, isolated_latency);
    $display("FIGURE pop_latency_cycles %0d", isolated_latency);
    if (isolated_shortest != POP_LATENCY || isolated_latency != POP_LATENCY)
      fail($sformatf("latency: isolated pops took %0d to %0d cycles, expected exactly %0d", isolated_shortest, isolated_latency, POP_LATENCY));

    // Every slot gets a depth unlike its neighbours', and the slots are popped in turn on the
    // other port, so pointers written to the wrong slot show as a wrong entry or EMPTY.
    $display("%0.1f ns: latency: every slot at its own depth", $realtime);
    empties_before = empties_seen;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int slot = 0; slot < slot_count; slot++) script_fill(slice, slot % 2, slot, 1 + slot % 5, 1);
      for (int slot = 0; slot < slot_count; slot++) script_one(slice, 1 - slot % 2, pop_of(slot), 2 + slot % 5);
    end
    wait_quiet("latency slot depths", 3000);
    if (empties_seen - empties_before != RAYS)
      fail($sformatf("latency: %0d EMPTY answers after every slot was popped out, expected %0d", empties_seen - empties_before, RAYS));
  endtask

  // both ports on one slot, back-to-back operations and bank conflicts
  task automatic test_conflict();
    logic [31:0] conflicts;
    for (int slice = 0; slice < slice_count; slice++) begin
      request_t special;

      // push and pop in one cycle
      script(slice, push_of(1, 1, 1), 1, pop_of(1), 1);
      script(slice, pop_of(1), 1, push_of(1, 2, 0), 1);
      script(slice, pop_of(1), 1, pop_of(1), 1);
      script(slice, pop_of(1), 1, pop_of(1), 1);

      // push two and push two, then pop and pop
      script(slice, push_of(2, 2, 1), 1, push_of(2, 2, 0), 1);
      script_pop_pair(slice, 2, 2, 3);

      // first push on both ports
      script(slice, push_of(3, 2, 1), 1, push_of(3, 1, 1), 1);
      script_pop_pair(slice, 3, 3, 1);

      // back to back on one port, then on alternating ports
      script_one(slice, 0, push_of(4, 1, 1));
      script_one(slice, 0, pop_of(4));
      script_one(slice, 0, push_of(4, 2, 0));
      script_one(slice, 0, pop_of(4));
      script_one(slice, 0, push_of(4, 1, 0));
      script_one(slice, 0, pop_of(4));
      script_one(slice, 0, pop_of(4));
      script_one(slice, 0, pop_of(4));
      script_one(slice, 1, push_of(5, 2, 1));
      script_one(slice, 0, pop_of(5));
      script_one(slice, 1, push_of(5, 1, 0));
      script_one(slice, 0, pop_of(5));
      script_one(slice, 1, pop_of(5));
      script_one(slice, 0, pop_of(5));

      // op code 3 pushes two, and a pop ignores first
      special = push_of(6, 2, 1);
      special.op = OP_RESERVED;
      script_one(slice, 1, special);
      special = pop_of(6);
      special.first = 1;
      script_one(slice, 0, special);
      script(slice, pop_of(6), 1, pop_of(6), 1);

      // both ports overflow one slot, and a push two crosses the depth
      script_fill(slice, 0, 7, DEPTH, 1);
      script(slice, push_of(7, 2, 0), 1, push_of(7, 2, 0), 1);
      script(slice, push_of(7, 1, 0), 1, push_of(7, 2, 0), 1);
      script_one(slice, 0, push_of(7, 2, 0));
      script_pop_pair(slice, 7, 7, (DEPTH + 10) / 2);

      // a parked pop with operations of its slot behind it
      script_fill(slice, 1, 9, DEPTH + 4, 1);
      script_pop_pair(slice, 9, 9, DEPTH / 2);
      script(slice, pop_of(9), 1, pop_of(9), 1);
      script(slice, push_of(9, 1, 0), 1, pop_of(9), 1);
      script_pop_pair(slice, 9, 9, 2);
    end
    wait_quiet("conflict one-slot cases", 5000);
    report_traffic("conflict one-slot cases");

    // two slots at equal depth meet in every bank, with spills and refills among them
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int slot = 0; slot < 8; slot++) script_fill_pair(slice, 20 + slot, 40 + slot, DEPTH + 6, 1);
      for (int slot = 0; slot < 8; slot++) script_pop_pair(slice, 20 + slot, 40 + slot, DEPTH + 7);
    end
    wait_quiet("conflict bank cases", 10000);

    // Slot 11 parks a pop for a slow refill with operations held behind it, and slots 12
    // and 13 must not wait for it.
    l1.read_latency_min = 200;
    l1.read_latency_max = 200;
    for (int slice = 0; slice < slice_count; slice++) begin
      script_fill(slice, 0, 11, DEPTH + 4, 1);
      script_one(slice, 1, pop_of(11), DEPTH);
    end
    wait_quiet("conflict parked fill", 2000);
    wait_axi_quiet("conflict parked fill", 2000);
    latency_bound = 40;
    bound_exempt_slot = 11;
    for (int slice = 0; slice < slice_count; slice++) begin
      script(slice, pop_of(11), 1, pop_of(11), 1);
      script(slice, push_of(11, 1, 0), 1, push_of(12, 2, 1), 1);
      script(slice, push_of(13, 2, 1), 1, pop_of(12), 1, 8);
      script(slice, pop_of(13), 1, push_of(12, 1, 0), 1, 8);
    end
    wait_quiet("conflict parked", 3000);
    latency_bound = 0;
    l1.read_latency_min = 6;
    l1.read_latency_max = 6;
    for (int slice = 0; slice < slice_count; slice++) begin
      script_pop_pair(slice, 11, 12, 12);
      script_one(slice, 0, pop_of(13), 10);
    end
    wait_quiet("conflict parked pops", 3000);
    wait_axi_quiet("conflict", 2000);
    report_traffic("conflict bank cases");
    apb_read(REG_CNT_CONFLICTS, conflicts);
    $display("conflict: CNT_CONFLICTS %0d", conflicts);
    if (conflicts == 0) fail("CNT_CONFLICTS is 0 after bank conflicts");

    // Slot 30 gets two spilled blocks and slots 31 to 35 one each, with nothing left on chip.
    // The rows spill far apart, so none of them drops.
    spaced_pushes = 1;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int slot = 30; slot < 36; slot++) script_fill(slice, 0, slot, DEPTH, 1);
      script_fill(slice, 0, 30, 8, 0, 30);
      for (int slot = 31; slot < 36; slot++) script_fill(slice, 0, slot, 4, 0, 30);
      for (int slot = 30; slot < 36; slot++) script_one(slice, 1, pop_of(slot), DEPTH);
    end
    wait_quiet("conflict held fill", 4000);
    spaced_pushes = 0;
    wait_axi_quiet("conflict held fill", 2000);

    // Slot 30 parks, and its fifth pop parks it again from the replay queue with two pushes
    // held behind it. Slots 31 and 32 hold a push with first, from port 0 and from port 1.
    $display("%0.1f ns: conflict: held pops that park again, and held pushes with first", $realtime);
    l1.read_latency_min = 60;
    l1.read_latency_max = 60;
    for (int slice = 0; slice < slice_count; slice++) begin
      script_one(slice, 0, pop_of(30));
      script_pop_pair(slice, 30, 30, 2);
      script_one(slice, 0, push_of(30, 1, 0));
      script_one(slice, 1, push_of(30, 2, 0));
      script_one(slice, 1, pop_of(31));
      script_one(slice, 0, push_of(31, 1, 1));
      script_one(slice, 0, pop_of(31));
      script_one(slice, 1, pop_of(31));
      script_one(slice, 0, pop_of(32));
      script_one(slice, 1, push_of(32, 2, 1));
      script_one(slice, 1, pop_of(32));
      script_one(slice, 0, pop_of(32));
      script_one(slice, 1, pop_of(32));
    end
    wait_quiet("conflict parked again", 3000);
    for (int slice = 0; slice < slice_count; slice++) script_pop_pair(slice, 30, 30, 4);
    wait_quiet("conflict parked again pops", 1000);

    // A slow refill lets pushes and pops of slot 33 queue up behind its parked pop until the
    // replay credit closes both ports, and they are then reapplied oldest first.
    $display("%0.1f ns: conflict: a deep replay queue held behind one parked pop", $realtime);
    l1.read_latency_min = 150;
    l1.read_latency_max = 150;
    for (int slice = 0; slice < slice_count; slice++) begin
      script_one(slice, 0, pop_of(33));
      script(slice, push_of(33, 1, 0), 1, push_of(33, 1, 0), 1, 8);
      script_pop_pair(slice, 33, 33, 10);
    end
    wait_quiet("conflict held queue", 3000);

    // Fill the queue again behind slots 34 and 35, now with cycles in which only one port
    // hands over an operation.
    for (int slice = 0; slice < slice_count; slice++) begin
      script(slice, pop_of(35), 1, pop_of(34), 1);
      for (int round = 0; round < 4; round++) begin
        script(slice, push_of(34, 1, 0), 1, push_of(35, 1, 0), 1);
        script_one(slice, 0, push_of(34, 1, 0));
        script(slice, push_of(34, 1, 0), 1, push_of(35, 1, 0), 1);
        script_one(slice, 1, push_of(35, 1, 0));
      end
      script_pop_pair(slice, 34, 35, 16);
    end
    wait_quiet("conflict held queue, two slots", 3000);
    l1.read_latency_min = 6;
    l1.read_latency_max = 6;
    wait_axi_quiet("conflict held", 2000);

    // CNT_CONFLICTS adds the conflicts of all slices in a cycle
    conflict_in_slices(4'b1111);
    conflict_in_slices(4'b0001);
    conflict_in_slices(4'b1110);
  endtask

  // Slots 14 and 15 of each slice in the mask hold one entry each, and in one cycle port 0
  // pushes onto slot 14 and port 1 onto slot 15 in all of them. Both pushes write position 1
  // in bank 1, so port 1's goes to the replay queue of each such slice, and CNT_CONFLICTS
  // rises by the number of slices.
  task automatic conflict_in_slices(logic [3:0] slices);
    logic [31:0] conflicts_before;
    logic [31:0] conflicts_after;
    int first_port = -1;
    $display("%0.1f ns: conflict: one cycle of replay in slices %b", $realtime, slices);
    for (int slice = 0; slice < slice_count; slice++) begin
      if (slices[slice]) begin
        script_one(slice, 0, push_of(14, 1, 1));
        script_one(slice, 0, push_of(15, 1, 1));
      end
    end
    wait_quiet("conflict slices fill", 1000);
    wait_cycles(20);
    apb_read(REG_CNT_CONFLICTS, conflicts_before);
    for (int slice = 0; slice < slice_count; slice++) if (slices[slice]) script(slice, push_of(14, 1, 0), 1, push_of(15, 1, 0), 1);
    wait_quiet("conflict slices", 1000);
    wait_cycles(20);
    apb_read(REG_CNT_CONFLICTS, conflicts_after);
    $display("%0.1f ns: conflict: CNT_CONFLICTS rose by %0d after one cycle of replay in slices %b", $realtime,
             conflicts_after - conflicts_before, slices);

    // the pushes must have met in one cycle
    for (int port = 0; port < port_count; port++) begin
      if (slices[port / 2]) begin
        if (first_port < 0) first_port = port;
        else if (accepted_at[port] != accepted_at[first_port])
          fail($sformatf("conflict: port %0d took its push in cycle %0d, port %0d in cycle %0d", port, accepted_at[port], first_port,
                         accepted_at[first_port]));
      end
    end
    if (conflicts_after - conflicts_before != 32'($countones(slices)))
      fail($sformatf("conflict: CNT_CONFLICTS rose by %0d after one cycle of replay in slices %b, expected %0d", conflicts_after - conflicts_before,
                     slices, $countones(slices)));

    // the replayed pushes landed on their slots
    for (int slice = 0; slice < slice_count; slice++) if (slices[slice]) script_pop_pair(slice, 14, 15, 3);
    wait_quiet("conflict slices pops", 1000);
  endtask

  // WREADY held low while blocks spill and come back
  task automatic test_wstall();
    longint stall_end;

    // one ray per slice spills and pops back into that block
    $display("%0.1f ns: wstall: WREADY low, one ray per slice spills block 0 and pops back into it", $realtime);
    l1.hold_wready = 1;
    stall_end = cycle + 200;
    for (int slice = 0; slice < slice_count; slice++) script_fill(slice, 0, 9, DEPTH + 1, 1);
    wait_quiet("wstall spill", 1000);
    for (int slice = 0; slice < slice_count; slice++) script_one(slice, 1, pop_of(9), DEPTH - 2);
    while (cycle < stall_end) wait_cycles(1);
    if (model.pops_total() == 0) fail("the pops into a block held behind WREADY finished before the write");
    l1.hold_wready = 0;
    $display("%0.1f ns: wstall: WREADY released with %0d pops waiting", $realtime, model.pops_total());
    wait_quiet("wstall refill", 2000);
    wait_axi_quiet("wstall refill", 2000);

    // Slices 1 to 3 fill the write-combining queue behind WREADY. Slice 0 then spills slots
    // 20 and 21 into its receive entries in the top, which takes its last spill credits, so
    // the blocks of slots 12 and 13 stay in its own spill buffer while both slots pop down
    // to them.
    for (int slice = 0; slice < slice_count; slice++) begin
      if (slice == 0) for (int slot = 12; slot < 22; slot++) script_fill(slice, slot % 2, slot, DEPTH, 1);
      else for (int slot = 0; slot < 32; slot++) script_fill(slice, slot % 2, slot, DEPTH, 1);
    end
    wait_quiet("wstall buffer fill", 3000);
    $display("%0.1f ns: wstall: WREADY low, slice 0 keeps the blocks of slots 12 and 13 in its spill buffer", $realtime);
    l1.hold_wready = 1;
    for (int slice = 1; slice < slice_count; slice++) for (int slot = 0; slot < 32; slot++) script(slice, push_of(slot, 1, 0), 1, '0, 0, 1, 3);
    wait_quiet("wstall queue fill", 1000);
    wait_cycles(50);
    for (int slot = 20; slot < 22; slot++) script(0, push_of(slot, 1, 0), 1, '0, 0, 1, 10);
    for (int slot = 12; slot < 14; slot++) script(0, push_of(slot, 1, 0), 1, '0, 0, 1, 10);
    script_pop_pair(0, 12, 13, DEPTH - 2);
    stall_end = cycle + 300;
    while (cycle < stall_end) wait_cycles(1);
    if (model.pops_total() != 2) fail($sformatf("%0d pops outstanding with blocks held in the spill buffer behind WREADY, expected the 2 parked ones", model.pops_total()));
    l1.hold_wready = 0;
    $display("%0.1f ns: wstall: WREADY released with %0d pops waiting", $realtime, model.pops_total());
    wait_quiet("wstall buffer refill", 3000);
    script_pop_pair(0, 12, 13, 3);
    wait_quiet("wstall buffer pops", 1000);
    wait_axi_quiet("wstall buffer", 3000);

    // every slot full, then pairs of slots overflow in adjacent cycles
    for (int slice = 0; slice < slice_count; slice++) for (int pair = 0; pair < slot_count / 2; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, DEPTH, 1);
    wait_quiet("wstall fill", 5000);
    wait_axi_quiet("wstall fill", 2000);
    $display("%0.1f ns: wstall: WREADY low, 128 slot pairs overflow", $realtime);
    l1.hold_wready = 1;
    stall_end = cycle + 200;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int pair = 0; pair < slot_count / 2; pair++) begin
        case (pair % 3)
          0: begin
            script_one(slice, 0, push_of(2 * pair, 1, 0));
            script_one(slice, 0, push_of(2 * pair + 1, 1, 0));
          end
          1: begin
            script_one(slice, 0, push_of(2 * pair, 1, 0));
            script_one(slice, 1, push_of(2 * pair + 1, 1, 0));
          end
          default: script(slice, push_of(2 * pair, 1, 0), 1, push_of(2 * pair + 1, 1, 0), 1);
        endcase
      end
    end
    wait_quiet("wstall overflow", 1000);
    while (cycle < stall_end) wait_cycles(1);
    l1.hold_wready = 0;
    $display("%0.1f ns: wstall: WREADY released, %0d beats written so far", $realtime, l1.w_beats);
    wait_axi_quiet("wstall overflow", 3000);
    for (int slice = 0; slice < slice_count; slice++) for (int pair = 0; pair < slot_count / 2; pair++) script_pop_pair(slice, 2 * pair, 2 * pair + 1, DEPTH + 2);
    wait_quiet("wstall pops", 20000);
    wait_axi_quiet("wstall pops", 2000);
    report_traffic("wstall");
  endtask

  // refills back to back under push pressure, then a drain full of parked pops
  task automatic test_replay();
    int remaining;
    logic [31:0] drops_before;
    int certain_before;

    // six slots per slice with one spilled block and nothing on chip
    for (int slice = 0; slice < slice_count; slice++) for (int pair = 0; pair < 3; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, DEPTH + 4, 1);
    wait_quiet("replay fill", 2000);
    wait_axi_quiet("replay fill", 2000);
    for (int slice = 0; slice < slice_count; slice++) for (int pair = 0; pair < 3; pair++) script_pop_pair(slice, 2 * pair, 2 * pair + 1, DEPTH);
    wait_quiet("replay empty on chip", 2000);

    // six parked pops per slice whose refills return together
    $display("%0.1f ns: replay: 24 parked pops, refills back to back, push two on both ports", $realtime);
    l1.read_latency_min = 24;
    l1.read_latency_max = 24;
    window_on = 1;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int pair = 0; pair < 3; pair++) script(slice, pop_of(2 * pair), 1, pop_of(2 * pair + 1), 1);
      for (int slot = 0; slot < 8; slot++) script_fill_pair(slice, 10 + slot, 30 + slot, 14, 1);
    end
    wait_quiet("replay pressure", 3000);
    window_on = 0;
    $display("replay: pressure phase %0d cycles, req_ready low on %0d port cycles", window_cycles, window_ready_low);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int pair = 0; pair < 3; pair++) script_pop_pair(slice, 2 * pair, 2 * pair + 1, 4);
      for (int slot = 0; slot < 8; slot++) script_pop_pair(slice, 10 + slot, 30 + slot, 17);
    end
    wait_quiet("replay check", 5000);
    report_traffic("replay pressure");

    // Every ray gets two spilled blocks, then only pops follow. The on-chip rows fill at full
    // rate and the rest far apart, so that no row drops. Long reads keep many tags in use.
    apb_read(REG_CNT_DROPS, drops_before);
    certain_before = model.certain_drops;
    spaced_pushes = 1;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int pair = 0; pair < slot_count / 2; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, DEPTH, 1);
      for (int pair = 0; pair < slot_count / 2; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, 8, 0, 30);
    end
    wait_quiet("replay drain fill", 6000);
    spaced_pushes = 0;
    wait_axi_quiet("replay drain fill", 3000);
    check_drops("replay drain fill", drops_before, certain_before);
    l1.read_latency_min = 60;
    l1.read_latency_max = 300;
    l1.reorder = 1;
    $display("%0.1f ns: replay: drain phase", $realtime);
    window_ops = 0;
    window_cycles = 0;
    window_ready_low = 0;
    window_on = 1;
    push_percent = 0;
    pop_live_rays = 1;
    traffic_on = 1;
    do begin
      wait_cycles(200);
      remaining = 0;
      foreach (issued_depth[ray]) remaining += issued_depth[ray];
    end while (remaining > 0 && window_cycles < 8000);
    window_on = 0;
    stop_traffic("replay drain");
    $display("replay: drain %0d ops in %0d cycles, %0.3f ops per cycle, req_ready low on %0d port cycles (%0.2f%%)",
             window_ops, window_cycles, real'(window_ops) / real'(window_cycles), window_ready_low,
             100.0 * real'(window_ready_low) / real'(8 * window_cycles));
    wait_axi_quiet("replay", 3000);

    // Six slots of each slice park a pop while AR is held, so that refill reads queue up
    // behind the one shown on AR, and are issued in turn once AR is released.
    $display("%0.1f ns: replay: 24 refill reads wait behind a held AR channel", $realtime);
    l1.reorder = 0;
    l1.read_latency_min = 6;
    l1.read_latency_max = 6;
    spaced_pushes = 1;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int pair = 0; pair < 3; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, DEPTH, 1);
      for (int pair = 0; pair < 3; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, 4, 0, 30);
    end
    wait_quiet("replay AR fill", 3000);
    spaced_pushes = 0;
    wait_axi_quiet("replay AR fill", 2000);
    for (int slice = 0; slice < slice_count; slice++) for (int pair = 0; pair < 3; pair++) script_pop_pair(slice, 2 * pair, 2 * pair + 1, DEPTH);
    wait_quiet("replay AR on-chip pops", 2000);
    l1.ar_ready_percent = 0;
    for (int slice = 0; slice < slice_count; slice++) for (int pair = 0; pair < 3; pair++) script(slice, pop_of(2 * pair), 1, pop_of(2 * pair + 1), 1);
    wait_cycles(100);
    if (model.pops_total() != 24) fail($sformatf("%0d pops outstanding with AR held, expected the 24 parked ones", model.pops_total()));
    l1.ar_ready_percent = 100;
    for (int slice = 0; slice < slice_count; slice++) for (int pair = 0; pair < 3; pair++) script_pop_pair(slice, 2 * pair, 2 * pair + 1, 4);
    wait_quiet("replay AR refills", 3000);
    wait_axi_quiet("replay AR", 2000);
  endtask

  // drops and restarts at the smallest and largest BLOCKS
  task automatic test_blocks();
    logic [39:0] bases_wrap [4] = '{40'hA5_0000_8000, 40'hFF_FFFE_0000, 40'hFF_FFF8_0000, 40'h3C_0120_3000};
    logic [31:0] drops_before;
    int certain_before;
    int long_bursts;
    // Rays in the first and last slot overflow twice, far apart, so the second row drops.
    $display("%0.1f ns: blocks: BLOCKS 1, deep rays in the first and last slot", $realtime);
    apb_read(REG_CNT_DROPS, drops_before);
    certain_before = model.certain_drops;
    spaced_pushes = 1;
    for (int slice = 0; slice < slice_count; slice++) begin
      script_fill(slice, 0, 0, DEPTH, 1);
      script_fill(slice, 0, 0, 8, 0, 30);
      script_fill(slice, 1, SLOTS - 1, DEPTH, 1);
      script_fill(slice, 1, SLOTS - 1, 5, 0, 30);
    end
    wait_quiet("blocks 1 fill", 3000);
    spaced_pushes = 0;
    wait_axi_quiet("blocks 1 fill", 2000);
    for (int slice = 0; slice < slice_count; slice++) script_pop_pair(slice, 0, SLOTS - 1, DEPTH + 9);
    wait_quiet("blocks 1 pops", 3000);
    check_drops("blocks 1", drops_before, certain_before);
    push_percent = 70;
    depth_cap = 40;
    run_traffic("blocks 1 random", 2000);
    push_percent = 10;
    pop_live_rays = 1;
    run_traffic("blocks 1 pops", 1000);
    stop_traffic("blocks 1");
    wait_axi_quiet("blocks 1", 3000);

    // Every slot holds its one spilled block, so each overflow below drops a row, and both
    // ports overflow a slot every cycle.
    $display("%0.1f ns: blocks: BLOCKS 1, every slot drops a row, two a cycle", $realtime);
    apb_read(REG_CNT_DROPS, drops_before);
    certain_before = model.certain_drops;
    spaced_pushes = 1;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int pair = 0; pair < slot_count / 2; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, DEPTH, 1);
      for (int slot = 0; slot < slot_count; slot++) script(slice, push_of(slot, 1, 0), 1, '0, 0, 1, 8);
      for (int pair = 0; pair < slot_count / 2; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, 3, 0);
    end
    wait_quiet("blocks 1 drop fill", 3000);
    wait_axi_quiet("blocks 1 drop fill", 2000);
    for (int slice = 0; slice < slice_count; slice++) for (int pair = 0; pair < slot_count / 2; pair++) script(slice, push_of(2 * pair, 1, 0), 1, push_of(2 * pair + 1, 1, 0), 1);
    wait_quiet("blocks 1 drops", 1000);
    spaced_pushes = 0;
    for (int slice = 0; slice < slice_count; slice++) for (int pair = 0; pair < slot_count / 2; pair++) script_pop_pair(slice, 2 * pair, 2 * pair + 1, DEPTH - 2);
    wait_quiet("blocks 1 drop pops", 3000);
    check_drops("blocks 1 drops", drops_before, certain_before);
    wait_axi_quiet("blocks 1 drops", 2000);
    check_counters("blocks 1");

    commit(16, bases_b);

    // One ray alone spills twelve blocks behind held AWREADY and WREADY, so that adjacent
    // blocks wait together and can leave as bursts.
    $display("%0.1f ns: blocks: BLOCKS 16, one ray spills twelve blocks with AW and W held", $realtime);
    l1.hold_wready = 1;
    l1.aw_ready_percent = 0;
    script_fill(0, 0, 5, DEPTH + 48, 1);
    wait_quiet("blocks 16 bursts", 1000);
    wait_cycles(50);
    l1.hold_wready = 0;
    l1.aw_ready_percent = 100;
    wait_axi_quiet("blocks 16 bursts", 2000);
    script_one(0, 1, pop_of(5), DEPTH + 49);
    wait_quiet("blocks 16 bursts", 3000);

    // Eleven blocks of one ray spill far apart behind a held AW channel, so that no row drops
    // and at least eight adjacent blocks wait together for their bursts.
    $display("%0.1f ns: blocks: BLOCKS 16, eleven adjacent blocks wait behind AW", $realtime);
    long_bursts = axi_check.burst_histogram[3];
    l1.aw_ready_percent = 0;
    spaced_pushes = 1;
    script_fill(0, 0, 6, DEPTH, 1);
    script_fill(0, 0, 6, 44, 0, 12);
    wait_quiet("blocks 16 long bursts", 2000);
    spaced_pushes = 0;
    wait_cycles(20);
    l1.aw_ready_percent = 100;
    wait_axi_quiet("blocks 16 long bursts", 2000);
    $display("%0.1f ns: blocks: AW bursts of 1 to 4 beats: %0d %0d %0d %0d", $realtime, axi_check.burst_histogram[0],
             axi_check.burst_histogram[1], axi_check.burst_histogram[2], axi_check.burst_histogram[3]);
    if (axi_check.burst_histogram[3] == long_bursts) fail("eleven adjacent blocks of one ray waited behind AW and none left in a burst of four beats");
    script_one(0, 1, pop_of(6), DEPTH + 45);
    wait_quiet("blocks 16 long burst pops", 3000);

    $display("%0.1f ns: blocks: BLOCKS 16, rays past 16 blocks", $realtime);
    apb_read(REG_CNT_DROPS, drops_before);
    certain_before = model.certain_drops;
    spaced_pushes = 1;
    for (int slice = 0; slice < slice_count; slice++) begin
      script_fill(slice, 0, 0, DEPTH, 1);
      script_fill(slice, 1, SLOTS - 1, DEPTH, 1);
      script_fill(slice, 0, 0, 74, 0, 30);
      script_fill(slice, 1, SLOTS - 1, 68, 0, 30);
    end
    wait_quiet("blocks 16 fill", 5000);
    spaced_pushes = 0;
    wait_axi_quiet("blocks 16 fill", 3000);
    for (int slice = 0; slice < slice_count; slice++) script_pop_pair(slice, 0, SLOTS - 1, DEPTH + 75);
    wait_quiet("blocks 16 pops", 8000);
    check_drops("blocks 16", drops_before, certain_before);
    push_percent = 75;
    pop_live_rays = 0;
    depth_cap = 100;
    run_traffic("blocks 16 random", 2000);
    push_percent = 10;
    pop_live_rays = 1;
    run_traffic("blocks 16 pops", 2000);
    stop_traffic("blocks 16");
    wait_axi_quiet("blocks 16", 3000);

    // the base of slice 1 as in the case below, and a slot of slice 3 just under a 4 KB boundary
    commit(16, bases_wrap);
    wrapped_block_zero(1, 30, 31);
    wrapped_block_zero(3, 31, 32);
  endtask

  // block index of an address in its ray's region
  function automatic int block_of_address(logic [39:0] address);
    int ray;
    ray = ray_of_block(longint'(address >> 5));
    if (ray < 0) return -1;
    return int'((address - axi_base[ray % SLICES]) >> 5) % axi_blocks;
  endfunction

  // A ray spills blocks 0 to 15, drops its next row and spills block 0 again, with another
  // ray's block 0 between its blocks 12 and 13 in the write-combining queue, all behind held
  // AW and W. Every burst must stay in one ray's region and inside 4 KB, and every beat must
  // carry the row of the block it is written to. Blocks 13 to 15 wait together and leave as
  // one burst, and the new block 0 leaves in a burst of its own after the old one.
  task automatic wrapped_block_zero(int slice, int slot, int other_slot);
    int ray;
    int other;
    int beats_before;
    int beat;
    logic [39:0] zero_address;
    logic [255:0] new_zero;
    logic [39:0] expected_address [$];
    logic [255:0] expected_data [$];
    int expected_ray [$];
    int expected_block [$];
    int planned_block [$];
    ray = ray_of(slice, slot);
    other = ray_of(slice, other_slot);
    zero_address = block_address(ray, 0);
    $display("%0.1f ns: wrapped_block_zero: ray %0d (slice %0d slot %0d) spills blocks 0 to 15 and block 0 again, ray %0d's block 0 between, AW and W held",
             $realtime, ray, slice, slot, other);
    recorded_address.delete();
    recorded_length.delete();
    recorded_beats.delete();
    recorded_ray.delete();
    recorded_blocks.delete();
    recorded_row.delete();
    recorded_certain.delete();
    recording = 1;
    beats_before = l1.w_beats;
    l1.hold_wready = 1;
    l1.aw_ready_percent = 0;

    // Spill blocks 0 to 12, then the other ray's block 0, then blocks 13 to 15, a drop and
    // block 0. Rows of the ray move out 63 cycles apart.
    spaced_pushes = 1;
    script_fill(slice, 0, slot, DEPTH, 1);
    for (int row = 0; row < 13; row++) begin
      script(slice, push_of(slot, 2, 0), 1, '0, 0, 1, 30);
      script(slice, push_of(slot, 2, 0), 1, '0, 0, 1, 31);
    end
    script_fill(slice, 0, other_slot, DEPTH + 4, 1);
    script(slice, '0, 0, '0, 0, 1, 30);
    for (int row = 0; row < 5; row++) begin
      script(slice, push_of(slot, 2, 0), 1, '0, 0, 1, 30);
      script(slice, push_of(slot, 2, 0), 1, '0, 0, 1, 31);
    end
    wait_quiet("wrapped_block_zero spills", 3000);
    spaced_pushes = 0;
    wait_cycles(200);
    if (l1.w_beats != beats_before) fail("wrapped_block_zero: W beats were taken while WREADY was held low");
    $display("%0.1f ns: wrapped_block_zero: AWREADY and WREADY raised", $realtime);
    l1.hold_wready = 0;
    l1.aw_ready_percent = 100;
    wait_axi_quiet("wrapped_block_zero writes", 2000);
    recording = 0;

    // rows as they moved out: blocks 0 to 12, the other ray's block 0, 13 to 15, a drop, 0
    for (int block = 0; block < 13; block++) planned_block.push_back(block);
    planned_block.push_back(-2);
    for (int block = 13; block < 16; block++) planned_block.push_back(block);
    planned_block.push_back(-1);
    planned_block.push_back(0);
    if (recorded_ray.size() != planned_block.size()) fail($sformatf("wrapped_block_zero: %0d rows moved out, planned %0d", recorded_ray.size(), planned_block.size()));
    for (int index = 0; index < recorded_ray.size() && index < planned_block.size(); index++) begin
      int block;
      int row_ray;
      logic [16:0] blocks;
      block = (planned_block[index] < 0) ? 0 : planned_block[index];
      row_ray = (planned_block[index] == -2) ? other : ray;
      blocks = (planned_block[index] == -1) ? 17'd0 : 17'(1 << block);
      if (recorded_ray[index] != row_ray || recorded_blocks[index] != blocks || recorded_certain[index] != (blocks != 0)) begin
        fail($sformatf("wrapped_block_zero: row %0d moved out of ray %0d for blocks %b, planned ray %0d block %0d", index, recorded_ray[index],
                       recorded_blocks[index], row_ray, planned_block[index]));
      end else if (blocks != 0) begin
        expected_address.push_back(block_address(row_ray, block));
        expected_data.push_back(recorded_row[index]);
        expected_ray.push_back(row_ray);
        expected_block.push_back(block);
      end
    end
    new_zero = (recorded_row.size() > 0) ? recorded_row[recorded_row.size() - 1] : '0;

    // every burst and beat against the rows
    beat = 0;
    foreach (recorded_address[burst]) begin
      logic [39:0] address;
      int length;
      int burst_ray;
      int first_block;
      address = recorded_address[burst];
      length = recorded_length[burst];
      burst_ray = ray_of_block(longint'(address >> 5));
      first_block = block_of_address(address);
      $display("wrapped_block_zero: burst at %h, %0d beat(s), ray %0d blocks %0d to %0d", address, length, burst_ray, first_block,
               first_block + length - 1);
      if (burst_ray < 0) fail($sformatf("wrapped_block_zero: burst at %h is outside every spill region", address));
      else if (first_block + length > axi_blocks)
        fail($sformatf("wrapped_block_zero: burst at %h runs past block %0d of ray %0d into block 0 of ray %0d", address, axi_blocks - 1,
                       burst_ray, ray_of_block(longint'((address + 40'(32 * length) - 40'd32) >> 5))));
      if (int'(address[11:0]) + 32 * length > 4096) fail($sformatf("wrapped_block_zero: burst at %h of %0d beats crosses 4 KB", address, length));
      if (burst_ray == ray && first_block <= 15 && first_block + length > 13 && !(first_block == 13 && length == 3))
        fail($sformatf("wrapped_block_zero: burst at %h carries blocks %0d to %0d of ray %0d, expected blocks 13 to 15 together", address, first_block,
                       first_block + length - 1, ray));
      for (int index = 0; index < length; index++) begin
        logic [39:0] beat_address;
        logic [255:0] data;
        int found = -1;
        beat_address = address + 40'(32 * index);
        if (beat >= recorded_beats.size()) begin
          fail($sformatf("wrapped_block_zero: the burst at %h has no W beat %0d", address, index));
          break;
        end
        data = recorded_beats[beat];
        beat++;
        foreach (expected_address[candidate]) begin
          if (found < 0 && expected_address[candidate] == beat_address) found = candidate;
        end
        if (found < 0) begin
          fail($sformatf("wrapped_block_zero: beat %0d of the burst at %h writes %h, where no row was due", index, address, beat_address));
        end else begin
          if (expected_data[found] != data)
            fail($sformatf("wrapped_block_zero: beat %0d of the burst at %h (ray %0d block %0d) carries %h, expected %h", index, address,
                           expected_ray[found], expected_block[found], data, expected_data[found]));
          expected_address.delete(found);
          expected_data.delete(found);
          expected_ray.delete(found);
          expected_block.delete(found);
        end
        if (data == new_zero && !(beat_address == zero_address && index == 0 && length == 1))
          fail($sformatf("wrapped_block_zero: ray %0d's new block 0 left as beat %0d of a %0d-beat burst at %h, expected a burst of its own at %h", ray,
                         index, length, address, zero_address));
      end
    end
    if (beat != recorded_beats.size()) fail($sformatf("wrapped_block_zero: %0d W beats for bursts of %0d beats", recorded_beats.size(), beat));
    foreach (expected_address[index])
      fail($sformatf("wrapped_block_zero: ray %0d block %0d was never written at %h", expected_ray[index], expected_block[index], expected_address[index]));
    if (!l1.memory.exists(longint'(zero_address >> 5)) || l1.memory[longint'(zero_address >> 5)] != new_zero)
      fail($sformatf("wrapped_block_zero: the L1 holds another row than ray %0d's new block 0 at %h", ray, zero_address));
    $display("%0.1f ns: wrapped_block_zero: %0d bursts, %0d beats checked", $realtime, recorded_address.size(), beat);

    // both rays pop back through their block 0
    script_pop_pair(slice, slot, other_slot, DEPTH + 5);
    wait_quiet("wrapped_block_zero pops", 3000);
    wait_axi_quiet("wrapped_block_zero pops", 2000);
  endtask

  // pops of one ray until it answers something other than NODE
  task automatic pop_ray_out(int ray, int pops);
    script(ray % SLICES, pop_of(ray / SLICES), 1, pop_of(ray / SLICES), 1, (pops + 1) / 2);
    wait_quiet("pop ray", 3000);
  endtask

  // write and read errors, and responses that are not errors
  task automatic test_axi_error();
    int ray;
    int restarts_before;
    logic [31:0] drops_before;
    logic [31:0] drops_after;

    // write error on block 0 of one ray
    refills_may_fail = 1;
    ray = ray_of(1, 5);
    l1.write_error_at[longint'(block_address(ray, 0) >> 5)] = 1;
    script_fill(1, 0, 5, DEPTH + 4, 1);
    wait_quiet("write error fill", 1000);
    wait_axi_quiet("write error fill", 1000);
    restarts_before = model.restarts_of[ray];
    pop_ray_out(ray, DEPTH + 2);
    if (model.restarts_of[ray] == restarts_before) fail("a write error on a ray's block gave that ray no RESTART");
    $display("%0.1f ns: axi_error: write error answered by RESTART", $realtime);
    l1.write_error_at.delete();

    // read error on block 0 of another ray
    ray = ray_of(2, 7);
    script_fill(2, 1, 7, DEPTH + 4, 1);
    wait_quiet("read error fill", 1000);
    wait_axi_quiet("read error fill", 1000);
    l1.read_error_at[longint'(block_address(ray, 0) >> 5)] = 1;
    restarts_before = model.restarts_of[ray];
    pop_ray_out(ray, DEPTH + 2);
    if (model.restarts_of[ray] == restarts_before) fail("a read error on a ray's block gave that ray no RESTART");
    $display("%0.1f ns: axi_error: read error answered by RESTART", $realtime);
    l1.read_error_at.delete();

    // EXOKAY counts as OKAY, so only a drop can restart this ray
    l1.send_exokay = 1;
    ray = ray_of(3, 9);
    apb_read(REG_CNT_DROPS, drops_before);
    script_fill(3, 0, 9, 28, 1);
    wait_quiet("EXOKAY fill", 1000);
    wait_axi_quiet("EXOKAY fill", 1000);
    apb_read(REG_CNT_DROPS, drops_after);
    restarts_before = model.restarts_of[ray];
    pop_ray_out(ray, 29);
    if (model.restarts_of[ray] != restarts_before && drops_after == drops_before)
      fail("a ray answered RESTART with every AXI response OKAY or EXOKAY and no row dropped");

    // random errors under traffic
    $display("%0.1f ns: axi_error: random write and read errors", $realtime);
    l1.read_error_percent = 4;
    l1.write_error_percent = 4;
    l1.reorder = 1;
    l1.read_latency_min = 4;
    l1.read_latency_max = 30;
    push_percent = 70;
    depth_cap = 40;
    run_traffic("axi_error random", 2500);
    push_percent = 10;
    pop_live_rays = 1;
    run_traffic("axi_error pops", 1500);
    stop_traffic("axi_error");
    wait_axi_quiet("axi_error", 3000);
    $display("axi_error: %0d write errors, %0d read errors, %0d restarts", l1.write_errors, l1.read_errors, restarts_seen);
  endtask

  // a commit with a BLOCKS change during traffic, and the register rules
  task automatic test_commit();
    logic [39:0] bases_c [4] = '{40'h00_0000_0000, 40'h7F_FFFF_F000, 40'h00_1000_0000, 40'h55_5555_5000};
    logic [31:0] data;
    bit error;
    longint restarts_before;
    $display("%0.1f ns: commit: register rules", $realtime);
    apb_write_refused(REG_COMMIT, 1, "COMMIT while ENABLE is 1");
    apb_write_refused(REG_BLOCKS, 3, "BLOCKS of 3");
    apb_write_refused(REG_BLOCKS, 0, "BLOCKS of 0");
    apb_expect(REG_BLOCKS, 32'h1F, 32'd16, "BLOCKS after refused writes");
    apb_write_refused(REG_STATUS, 1, "write to STATUS");
    apb_write_refused(REG_CNT_OPS, 1, "write to CNT_OPS");
    apb_write(REG_COMMIT, 0);
    apb_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after a write of 0 to COMMIT");
    apb_access(0, 12'h100, 0, data, error);
    if (!error || data != 0) fail($sformatf("read of an unused address gave PSLVERR %b and data %h", error, data));
    apb_access(0, REG_BLOCKS + 12'h2, 0, data, error);
    if (!error || data != 0) fail($sformatf("read of an unaligned address gave PSLVERR %b and data %h", error, data));

    // traffic spills under the committed bases while the registers change
    push_percent = 70;
    depth_cap = 70;
    stall_percent = 10;
    stall_burst = 4;
    traffic_on = 1;
    apb_write(REG_BASE_LO, 32'hFFFF_FFFF);
    apb_write(REG_BASE_HI, 32'hFFFF_FFFF);
    apb_expect(REG_BASE_LO, '1, 32'hFFFF_F000, "BASE_LO low bits");
    apb_expect(REG_BASE_HI, '1, 32'h0000_00FF, "BASE_HI upper bits");
    write_config(2, bases_c);
    run_traffic("commit before", 1500);

    // commit BLOCKS 4 with other bases while traffic is offered
    commit(4, bases_b);
    apb_expect(REG_BLOCKS, 32'h1F, 32'd4, "BLOCKS after commit");
    run_traffic("commit after", 1500);
    push_percent = 10;
    pop_live_rays = 1;
    run_traffic("commit pops", 1500);
    stop_traffic("commit");
    $display("commit: %0d rays had spilled blocks flushed", model.flushed_rays);
    if (model.flushed_rays == 0) fail("no ray had spilled blocks at the commit");
    wait_axi_quiet("commit", 3000);

    // Every slot spills one block, with the overflows spaced so that the rows spill rather
    // than drop, and a commit flushes them all. Each ray then answers its on-chip entries and
    // RESTART.
    $display("%0.1f ns: commit: every slot holds a spilled block at the commit", $realtime);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int pair = 0; pair < slot_count / 2; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, DEPTH, 1);
      for (int pair = 0; pair < slot_count / 2; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, 4, 0, 10);
    end
    wait_quiet("commit slot fill", 5000);
    wait_axi_quiet("commit slot fill", 3000);
    commit(4, bases_a);
    restarts_before = restarts_seen;
    for (int slice = 0; slice < slice_count; slice++) for (int pair = 0; pair < slot_count / 2; pair++) script_pop_pair(slice, 2 * pair, 2 * pair + 1, DEPTH + 1);
    wait_quiet("commit slot pops", 5000);
    if (restarts_seen - restarts_before != RAYS)
      fail($sformatf("commit: %0d rays answered RESTART after every slot's block was flushed, expected %0d", restarts_seen - restarts_before, RAYS));
    wait_axi_quiet("commit slot pops", 3000);

    // spill and refill both blocks of eight rays a slice at BLOCKS 2
    commit(2, bases_c);
    $display("%0.1f ns: commit: BLOCKS 2, two blocks a ray", $realtime);
    spaced_pushes = 1;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int pair = 0; pair < 4; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, DEPTH, 1);
      for (int pair = 0; pair < 4; pair++) script_fill_pair(slice, 2 * pair, 2 * pair + 1, 8, 0, 10);
    end
    wait_quiet("commit blocks 2 fill", 3000);
    spaced_pushes = 0;
    wait_axi_quiet("commit blocks 2 fill", 3000);
    for (int slice = 0; slice < slice_count; slice++) for (int pair = 0; pair < 4; pair++) script_pop_pair(slice, 2 * pair, 2 * pair + 1, DEPTH + 9);
    wait_quiet("commit blocks 2 pops", 3000);
    push_percent = 70;
    pop_live_rays = 0;
    depth_cap = 40;
    run_traffic("commit blocks 2", 1000);
    push_percent = 10;
    pop_live_rays = 1;
    run_traffic("commit blocks 2 pops", 1000);
    stop_traffic("commit blocks 2");
    wait_axi_quiet("commit blocks 2", 3000);
  endtask

  // presetn alone, and optionally an APB write in the first pclk cycle after it
  task automatic reset_apb(int cycles, bit access_at_release);
    logic [31:0] data;
    bit error;
    int waited = 0;
    @(posedge pclk);
    #(pclk_period * 0.4);
    presetn = 0;
    $display("%0.1f ns: presetn asserted", $realtime);
    repeat (cycles) @(posedge pclk);
    #(pclk_period * 0.2);
    presetn = 1;
    if (!access_at_release) begin
      repeat (4) @(posedge pclk);
      return;
    end

    // setup phase in the first pclk cycle, held until pready
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = REG_BLOCKS;
    apb_pwdata = 32'd2;
    @(posedge pclk);
    apb_penable <= 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < 50);
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    if (!apb_pready) begin
      fail("an APB write in the first pclk cycle after presetn got no pready in 50 pclk cycles");
      return;
    end
    apb_read(REG_BLOCKS, data);
    $display("%0.1f ns: presetn released, write in its first pclk cycle took %0d cycles, PSLVERR %b, BLOCKS reads %0d",
             $realtime, waited, error, data[4:0]);
    if (waited > 4) fail($sformatf("an APB write in the first pclk cycle after presetn took %0d cycles", waited));
    if (error || data[4:0] != 5'd2) fail($sformatf("a write of 2 to BLOCKS in the first pclk cycle after presetn gave PSLVERR %b, BLOCKS reads %0d", error, data[4:0]));
  endtask

  // rst_n alone and presetn alone in mid traffic
  task automatic test_reset();
    logic [31:0] data;
    bit error;
    int waited = 0;
    watch_ack = 1;
    ack_expected = 0;
    push_percent = 75;
    depth_cap = 50;
    l1.w_ready_percent = 50;
    l1.reorder = 1;
    l1.read_latency_min = 10;
    l1.read_latency_max = 40;
    run_traffic("reset before", 1500);

    // the fourth slot from the top of every slice gets two spilled blocks
    stop_traffic("reset before");
    for (int slice = 0; slice < slice_count; slice++) begin
      script_fill(slice, 0, SLOTS - 4, DEPTH, 1);
      script_fill(slice, 0, SLOTS - 4, 8, 0, 12);
    end
    wait_quiet("reset fill", 3000);
    wait_axi_quiet("reset fill", 3000);

    // rst_n with slow refills and a write held by WREADY outstanding
    l1.read_latency_min = 400;
    l1.read_latency_max = 400;
    l1.hold_wready = 1;
    for (int slice = 0; slice < slice_count; slice++) script_one(slice, 1, pop_of(SLOTS - 4), DEPTH + 1);
    traffic_on = 1;
    while (!(axi_check.outstanding_reads > 0 && axi_check.outstanding_writes > 0) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    $display("%0.1f ns: reset: %0d reads and %0d writes outstanding, %0d beats of a burst sent", $realtime,
             axi_check.outstanding_reads, axi_check.outstanding_writes, axi_check.burst_beats);
    if (axi_check.outstanding_reads == 0 || axi_check.outstanding_writes == 0) fail("no read and write outstanding to reset");
    // The pclk side learns of rst_n through a synchronizer, so the APB accesses that must
    // see the clk domain in reset start 40 clk cycles into it.
    fork
      reset_clk(100);
      begin
        wait_cycles(40);
        apb_access(0, REG_CNT_OPS, 0, data, error);
        $display("%0.1f ns: reset: CNT_OPS read in reset gave PSLVERR %b, data %h", $realtime, error, data);
        if (!error || data != 0) fail("a counter read while rst_n is low must end with PSLVERR and data 0");
      end
    join
    l1.hold_wready = 0;
    l1.read_latency_min = 10;
    l1.read_latency_max = 40;
    wait_ports_open("after rst_n", 3000);
    wait_status(32'h7, 32'h5, "after rst_n");
    run_traffic("reset after rst_n", 1500);

    // presetn alone
    fork
      reset_apb(3, 0);
      begin
        wait_cycles(80);
        accept_forbidden = 1;
        forbid_reason = "while ENABLE is 0 after presetn";
      end
    join
    apb_expect(REG_CTRL, '1, 32'h0, "CTRL after presetn");
    apb_expect(REG_BLOCKS, '1, 32'h4, "BLOCKS after presetn");
    apb_expect(REG_BASE_LO, '1, 32'h0, "BASE_LO after presetn");
    apb_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after presetn");
    wait_cycles(300);
    accept_forbidden = 0;
    apb_write(REG_CTRL, 1);
    wait_ports_open("after presetn", 1000);
    run_traffic("reset after presetn", 1500);

    // rst_n after presetn finds no committed record, and COMMIT is refused meanwhile
    apb_write(REG_CTRL, 0);
    fork
      reset_clk(100);
      begin
        wait_cycles(40);
        apb_write_refused(REG_COMMIT, 1, "COMMIT during rst_n");
      end
    join
    apb_write(REG_CTRL, 1);
    accept_forbidden = 1;
    forbid_reason = "after rst_n with no committed record";
    wait_cycles(400);
    apb_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after rst_n with no committed record");
    commit(4, bases_b);
    run_traffic("reset after commit", 1500);

    // presetn with an APB write in its first pclk cycle
    reset_apb(3, 1);
    apb_write(REG_CTRL, 1);
    wait_ports_open("after the last presetn", 1000);
    run_traffic("reset end", 500);
    stop_traffic("reset end");
    wait_axi_quiet("reset end", 3000);

    // presetn in the middle of a counter read, and a counter read in its first pclk cycle
    for (int delay = 0; delay < 4; delay++) reset_apb_under_counter_read(delay);

    // short rst_n pulses at every phase of a counter read, some close enough to meet the
    // reload of the one before
    reset_under_counter_reads();

    // scan_mode raised and dropped while rst_n is held
    $display("%0.1f ns: reset: scan_mode raised in the middle of rst_n", $realtime);
    fork
      reset_clk(30);
      begin
        wait_cycles(8);
        scan_mode = 1;
        wait_cycles(15);
        scan_mode = 0;
      end
    join

    // presetn cleared the committed record, so only a commit opens the ports again
    wait_cycles(200);
    apb_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after the rst_n pulses with no committed record");
    commit(4, bases_b);
    run_traffic("reset after the pulses", 500);
    stop_traffic("reset after the pulses");
    wait_axi_quiet("reset after the pulses", 3000);

    // one and two commits, and one and two counter reads, before each reset alone
    reset_after_commits(1);
    reset_after_commits(2);
  endtask

  // one ray of every slice spills two blocks, spaced so that no row drops
  task automatic spill_two_blocks(int slot, string what);
    int beats_before = l1.w_beats;
    spaced_pushes = 1;
    for (int slice = 0; slice < slice_count; slice++) begin
      script_fill(slice, 0, slot, DEPTH, 1);
      script_fill(slice, 0, slot, 8, 0, 12);
    end
    wait_quiet(what, 3000);
    spaced_pushes = 0;
    wait_axi_quiet(what, 3000);
    if (l1.w_beats - beats_before != 2 * SLICES) fail($sformatf("%s: %0d blocks spilled, expected %0d", what, l1.w_beats - beats_before, 2 * SLICES));
  endtask

  // Commits, then presetn alone, which must neither commit nor flush, then rst_n alone, which
  // finds no committed record. Counter reads follow in the same number before another rst_n.
  task automatic reset_after_commits(int commits);
    int slot = SLOTS - 6 + commits;
    longint restarts_before;
    int refills_before;
    $display("%0.1f ns: reset: presetn alone after %0d commit(s), then rst_n alone", $realtime, commits);

    // count the commits from a pclk reset
    reset_apb(3, 0);
    for (int index = 0; index < commits; index++) begin
      if (index % 2 == 0) commit(8, bases_b);
      else commit(2, bases_a);
    end
    spill_two_blocks(slot, "reset commits fill");

    // presetn alone keeps the copy valid and the spilled blocks in place
    fork
      reset_apb(3, 0);
      begin
        wait_cycles(80);
        accept_forbidden = 1;
        forbid_reason = "while ENABLE is 0 after presetn";
      end
    join
    apb_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after presetn alone");
    apb_expect(REG_BLOCKS, '1, 32'h4, "BLOCKS after presetn alone");
    apb_expect(REG_BASE_LO, '1, 32'h0, "BASE_LO after presetn alone");
    wait_cycles(100);
    apb_expect(REG_STATUS, 32'h3, 32'h1, "STATUS 100 cycles after presetn alone");
    accept_forbidden = 0;
    apb_write(REG_CTRL, 1);
    wait_ports_open("after presetn alone", 1000);
    restarts_before = restarts_seen;
    refills_before = l1.r_beats;
    for (int slice = 0; slice < slice_count; slice++) script_one(slice, 1, pop_of(slot), DEPTH + 8);
    wait_quiet("reset commits pops", 3000);
    $display("%0.1f ns: reset: after presetn alone, %0d refills and %0d RESTART answers", $realtime, l1.r_beats - refills_before,
             restarts_seen - restarts_before);
    if (restarts_seen != restarts_before || l1.r_beats - refills_before != 2 * SLICES)
      fail($sformatf("reset: %0d refills and %0d RESTART answers after presetn alone, expected %0d refills", l1.r_beats - refills_before,
                     restarts_seen - restarts_before, 2 * SLICES));
    spill_two_blocks(slot, "reset commits spill after presetn");

    // rst_n alone asks for a reload, which presetn has left nothing to answer with
    axi_forbidden = 1;
    axi_forbid_reason = "after rst_n with no committed record";
    reset_clk(20);
    accept_forbidden = 1;
    forbid_reason = "after rst_n with no committed record";
    push_percent = 90;
    traffic_on = 1;
    wait_cycles(400);
    traffic_on = 0;
    apb_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after rst_n with no committed record");
    axi_forbidden = 0;
    accept_forbidden = 0;
    commit(4, bases_a);
    run_traffic("reset after the commit", 300);
    stop_traffic("reset after the commit");
    wait_axi_quiet("reset after the commit", 3000);

    // rst_n alone after the same number of counter reads reloads the record
    $display("%0.1f ns: reset: rst_n alone after %0d counter read(s)", $realtime, commits);
    for (int read = 0; read < commits; read++) apb_expect(REG_CNT_OPS, '1, 32'(ops_accepted), "CNT_OPS before rst_n");
    reset_clk(20);
    wait_ports_open("after rst_n following counter reads", 3000);
    wait_status(32'h7, 32'h5, "after rst_n following counter reads");
    apb_expect(REG_CNT_OPS, '1, 32'h0, "CNT_OPS after rst_n following counter reads");
    run_traffic("reset after counter reads", 300);
    stop_traffic("reset after counter reads");
    wait_axi_quiet("reset after counter reads", 3000);
    check_counters("reset after counter reads");
  endtask

  // The master abandons a read of CNT_SPILLS when presetn falls a number of pclk cycles into
  // it. A read of CNT_OPS in the first pclk cycle after presetn must wait for the synchronizer
  // and then answer its own count, not the one that was abandoned.
  task automatic reset_apb_under_counter_read(int delay);
    int waited = 0;
    if (32'(ops_accepted) == 32'(l1.w_beats)) fail("CNT_OPS and CNT_SPILLS hold the same count, so a stale answer would pass");
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_paddr <= REG_CNT_SPILLS;
    @(posedge pclk);
    apb_penable <= 1;
    repeat (delay) @(posedge pclk);
    #(pclk_period * 0.4);
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    @(posedge pclk);
    #(pclk_period * 0.2);
    presetn = 1;

    // setup phase in the first pclk cycle, held until pready
    apb_psel = 1;
    apb_paddr = REG_CNT_OPS;
    @(posedge pclk);
    apb_penable <= 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < 50);
    apb_psel <= 0;
    apb_penable <= 0;
    $display("%0.1f ns: reset: presetn %0d pclk cycles into a counter read, the read after it took %0d cycles, PSLVERR %b, data %h",
             $realtime, delay, waited, apb_pslverr, apb_prdata);
    if (!apb_pready) fail("a counter read in the first pclk cycle after presetn got no pready in 50 pclk cycles");
    else if (waited > 11) fail($sformatf("a counter read in the first pclk cycle after presetn took %0d pclk cycles", waited));
    else if (apb_pslverr || apb_prdata != 32'(ops_accepted))
      fail($sformatf("a counter read in the first pclk cycle after presetn gave PSLVERR %b and %h, expected %h", apb_pslverr, apb_prdata, 32'(ops_accepted)));
    @(posedge pclk);
  endtask

  // Counter reads run back to back while rst_n pulses start at steps of four clk cycles
  // into a read. A read answers the count, or PSLVERR with data 0 while the clk domain is in
  // reset, and the count is 0 once a pulse has begun because no traffic runs.
  task automatic reset_under_counter_reads();
    logic [31:0] count_before;
    bit reading = 1;
    int read_starts = 0;
    int pulses = 0;
    int refused = 0;
    int counted = 0;
    apb_expect(REG_CNT_OPS, '1, 32'(ops_accepted), "CNT_OPS before the rst_n pulses");
    count_before = 32'(ops_accepted);
    $display("%0.1f ns: reset: rst_n pulses under counter reads", $realtime);
    fork
      while (reading) begin
        logic [31:0] data;
        bit error;
        int pulses_at_start;
        pulses_at_start = pulses;
        read_starts++;
        apb_access(0, REG_CNT_OPS, 0, data, error);
        if (error) refused++;
        else counted++;
        if (error && data != 0) fail($sformatf("a counter read refused around rst_n returned data %h", data));
        if (!error && data != 0 && (pulses_at_start > 0 || data != count_before))
          fail($sformatf("a counter read around rst_n returned %h, expected %h or 0", data, pulses_at_start > 0 ? 32'h0 : count_before));
      end
      begin
        for (int step = 0; step < 16; step++) begin
          int starts;
          starts = read_starts;
          wait (read_starts != starts);
          wait_cycles(4 * step);
          pulses++;
          reset_clk(6);
        end
        wait_cycles(200);
        reading = 0;
      end
    join
    $display("%0.1f ns: reset: %0d rst_n pulses, %0d counter reads refused and %0d answered", $realtime, pulses, refused, counted);
    if (refused == 0 || counted == 0) fail("the counter reads around the rst_n pulses were never both refused and answered");
  endtask

  // pop every ray once, which must answer EMPTY
  task automatic pop_all_rays(string what);
    longint empties_before = empties_seen;
    for (int slice = 0; slice < slice_count; slice++) for (int slot = 0; slot < slot_count; slot += 2) script(slice, pop_of(slot), 1, pop_of(slot + 1), 1);
    wait_quiet(what, 3000);
    if (empties_seen - empties_before != RAYS) fail($sformatf("%s: %0d of %0d rays answered EMPTY", what, empties_seen - empties_before, RAYS));
  endtask

  // power cycles, and each reset alone while the slices are off
  task automatic test_power();
    watch_ack = 1;
    ack_expected = 0;
    push_percent = 70;
    depth_cap = 40;
    run_traffic("power before", 1000);
    stop_traffic("power before");
    wait_axi_quiet("power before", 3000);

    // a plain power cycle with requests offered while off
    watch_ack = 0;
    power_off();
    ack_expected = 1;
    watch_ack = 1;
    apb_expect(REG_STATUS, 32'hC, 32'h8, "STATUS while off");
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    withdraw_offers();
    watch_ack = 0;
    power_on();
    ack_expected = 0;
    watch_ack = 1;
    wait_ports_open("after power-on", 1000);
    wait_quiet("power-on", 2000);
    apb_expect(REG_STATUS, 32'hC, 32'h4, "STATUS after power-on");
    pop_all_rays("after power-on");
    run_traffic("power after", 1000);
    stop_traffic("power after");
    wait_axi_quiet("power after", 3000);

    // presetn alone and rst_n alone while off
    watch_ack = 0;
    power_off();
    ack_expected = 1;
    watch_ack = 1;
    reset_apb(3, 0);
    wait_cycles(200);
    apb_expect(REG_STATUS, 32'hC, 32'h8, "STATUS after presetn while off");
    apb_write(REG_CTRL, 1);
    reset_clk(20);
    wait_cycles(300);
    apb_expect(REG_STATUS, 32'hC, 32'h8, "STATUS after rst_n while off");
    watch_ack = 0;
    power_on();
    ack_expected = 0;
    watch_ack = 1;

    // the copy was lost with rst_n and no record survived presetn
    accept_forbidden = 1;
    forbid_reason = "after power-on with no configuration";
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    withdraw_offers();
    commit(4, bases_a);
    wait_ports_open("after power-on and commit", 1000);
    wait_quiet("power-on and commit", 2000);
    pop_all_rays("after the second power-on");
    run_traffic("power end", 1000);
    stop_traffic("power end");
    wait_axi_quiet("power end", 3000);

    // Two pops of slice 1 park on slow refills and the slices power off under them. The
    // refills return to the fresh slice, which must discard them, keep the slots as they
    // are and return both credits.
    $display("%0.1f ns: power: two refills outstanding across a power cycle", $realtime);
    spaced_pushes = 1;
    script_fill(1, 0, 5, DEPTH, 1);
    script_fill(1, 1, 6, DEPTH, 1);
    script_fill(1, 0, 5, 4, 0, 30);
    script_fill(1, 1, 6, 4, 0, 30);
    wait_quiet("power refill fill", 2000);
    spaced_pushes = 0;
    wait_axi_quiet("power refill fill", 2000);
    l1.read_latency_min = 600;
    l1.read_latency_max = 600;
    script_pop_pair(1, 5, 6, DEPTH + 1);
    wait_reads(2, "power parked pops", 1000);
    watch_ack = 0;
    power_off();
    ack_expected = 1;
    watch_ack = 1;
    wait_cycles(20);
    watch_ack = 0;
    power_on();
    ack_expected = 0;
    watch_ack = 1;
    wait_ports_open("after power-on with refills outstanding", 1000);
    if (axi_check.outstanding_reads != 2) fail($sformatf("%0d of 2 slow refills still outstanding after power-on, so none reaches the fresh slice", axi_check.outstanding_reads));
    script_one(1, 0, push_of(5, 2, 1));
    script_one(1, 1, push_of(6, 1, 1));
    wait_quiet("power pushes before the late refills", 1000);
    wait_reads(0, "power late refills", 1000);
    wait_cycles(40);
    l1.read_latency_min = 6;
    l1.read_latency_max = 6;
    script_pop_pair(1, 5, 6, 3);
    wait_quiet("power pops after the late refills", 1000);

    // two more refills of slice 1, which need both credits back
    spaced_pushes = 1;
    for (int slot = 7; slot < 9; slot++) script_fill(1, slot % 2, slot, DEPTH, 1);
    for (int slot = 7; slot < 9; slot++) script_fill(1, slot % 2, slot, 4, 0, 30);
    wait_quiet("power credit fill", 2000);
    spaced_pushes = 0;
    wait_axi_quiet("power credit fill", 2000);
    script_pop_pair(1, 8, 7, DEPTH + 5);
    wait_quiet("power credit pops", 2000);
    wait_axi_quiet("power late refills", 3000);

    // A slice that is not live counts as drained, so a commit completes while the slices
    // are off and while they power on.
    $display("%0.1f ns: power: commit while the slices are off", $realtime);
    watch_ack = 0;
    power_off();
    ack_expected = 1;
    watch_ack = 1;
    apb_write(REG_CTRL, 0);
    write_config(8, bases_b);
    apb_write(REG_COMMIT, 1);
    finish_commit(8, bases_b, "commit while the slices are off");
    apb_write(REG_CTRL, 1);
    wait_cycles(100);
    watch_ack = 0;
    power_on();
    ack_expected = 0;
    watch_ack = 1;
    wait_ports_open("after a commit while the slices were off", 1000);
    apb_expect(REG_STATUS, 32'hF, 32'h5, "STATUS after a commit while the slices were off");
    spill_and_refill(10, "commit while off");

    // COMMIT written from one pclk cycle before the request falls to three cycles after it
    for (int offset = -3; offset < 2; offset++) begin
      int blocks = (offset % 2 == 0) ? 4 : 2;
      real commit_ns;
      real request_ns;
      $display("%0.1f ns: power: commit across a power-on, COMMIT at offset %0d pclk cycles", $realtime, offset);
      watch_ack = 0;
      power_off();
      ack_expected = 1;
      watch_ack = 1;
      apb_write(REG_CTRL, 0);
      if (offset % 2 == 0) write_config(blocks, bases_a);
      else write_config(blocks, bases_b);
      watch_ack = 0;
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge pclk);
          power_on();
        end
        begin
          repeat (offset > 0 ? offset : 0) @(posedge pclk);
          apb_write(REG_COMMIT, 1);
          commit_ns = $realtime;
        end
        begin
          @(negedge pwr_off_req);
          request_ns = $realtime;
        end
      join
      $display("%0.1f ns: power: COMMIT written %0.1f ns from the fall of pwr_off_req", $realtime, commit_ns - request_ns);
      ack_expected = 0;
      watch_ack = 1;
      if (offset % 2 == 0) finish_commit(blocks, bases_a, "commit across a power-on");
      else finish_commit(blocks, bases_b, "commit across a power-on");
      apb_write(REG_CTRL, 1);
      wait_ports_open("after a commit across a power-on", 1000);
      spill_and_refill(14 + offset, "commit across a power-on");
    end
  endtask

  // wait for a commit that was written while no traffic can run, and use its configuration
  task automatic finish_commit(int blocks, logic [39:0] bases [4], string what);
    logic [31:0] status;
    int polls = 0;
    model.commit(blocks);
    shadow_flush(blocks);
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (!(status[0] && !status[1]) && polls < 50);
    $display("%0.1f ns: %s: STATUS %h after %0d polls", $realtime, what, status, polls);
    if (!(status[0] && !status[1])) fail($sformatf("%s did not complete, STATUS %h after %0d polls", what, status, polls));
    axi_blocks = blocks;
    axi_base = bases;
  endtask

  // one ray of every slice spills a block and pops back through it
  task automatic spill_and_refill(int slot, string what);
    spaced_pushes = 1;
    for (int slice = 0; slice < slice_count; slice++) script_fill(slice, slice % 2, slot, DEPTH + 4, 1);
    wait_quiet(what, 2000);
    spaced_pushes = 0;
    wait_axi_quiet(what, 2000);
    for (int slice = 0; slice < slice_count; slice++) script_one(slice, 1 - slice % 2, pop_of(slot), DEPTH + 5);
    wait_quiet(what, 2000);
    wait_axi_quiet(what, 2000);
  endtask

  // wait until a number of refill reads are outstanding on AXI
  task automatic wait_reads(int reads, string what, int limit);
    int waited = 0;
    while (axi_check.outstanding_reads != reads && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (axi_check.outstanding_reads != reads)
      fail($sformatf("%s: %0d refill reads outstanding after %0d cycles, expected %0d", what, axi_check.outstanding_reads, limit, reads));
  endtask

  // random rsp_ready and request gaps
  task automatic test_backpressure();
    stall_percent = 30;
    stall_burst = 12;
    gap_percent = 30;
    push_percent = 60;
    depth_cap = 40;
    run_traffic("backpressure", 3000);

    // operations behind a ray's own pops
    respect_pending = 0;
    run_traffic("backpressure, pops outstanding", 2000);
    respect_pending = 1;
    push_percent = 10;
    pop_live_rays = 1;
    run_traffic("backpressure pops", 2000);
    stop_traffic("backpressure");
    wait_axi_quiet("backpressure", 3000);
  endtask

  // long random mix
  task automatic test_random();
    refills_may_fail = 1;
    for (int round = 0; round < 6; round++) begin
      l1.reorder = $urandom_range(1);
      l1.read_latency_min = $urandom_range(12, 2);
      l1.read_latency_max = l1.read_latency_min + $urandom_range(40);
      l1.write_latency_max = $urandom_range(20, 4);
      l1.aw_ready_percent = $urandom_range(100, 40);
      l1.w_ready_percent = $urandom_range(100, 40);
      l1.ar_ready_percent = $urandom_range(100, 40);
      l1.read_error_percent = $urandom_range(1);
      l1.write_error_percent = $urandom_range(1);
      push_percent = $urandom_range(85, 20);
      push_two_percent = $urandom_range(80, 20);
      first_percent = $urandom_range(3);
      reserved_percent = $urandom_range(20);
      gap_percent = $urandom_range(40);
      depth_cap = $urandom_range(90, 10);
      respect_pending = $urandom_range(3) != 0;
      pop_live_rays = $urandom_range(1);
      stall_percent = $urandom_range(30);
      stall_burst = $urandom_range(10);
      $display("%0.1f ns: random round %0d: push %0d%%, depth cap %0d, gaps %0d%%, stalls %0d%%, L1 latency %0d to %0d",
               $realtime, round, push_percent, depth_cap, gap_percent, stall_percent, l1.read_latency_min, l1.read_latency_max);
      run_traffic("random", 1500);
      if (round == 2) commit(1 << $urandom_range(4), bases_b);
    end
    push_percent = 5;
    pop_live_rays = 1;
    respect_pending = 1;
    run_traffic("random pops", 1500);
    stop_traffic("random");
    wait_axi_quiet("random", 3000);
  endtask

  initial begin
    int seed = 1;
    int start_blocks;
    for (int slice = 0; slice < slice_count; slice++) script_idle[slice] = 0;
    for (int port = 0; port < port_count; port++) begin
      request_valid[port] = 0;
      response_ready[port] = 1;
      offering[port] = 0;
      response_held[port] = 0;
      stall_left[port] = 0;
    end
    for (int ray = 0; ray < RAY_IDS; ray++) begin
      pending_pops[ray] = '{0, 0};
      issued_depth[ray] = 0;
    end
    for (int slice = 0; slice < slice_count; slice++) axi_base[slice] = '0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    #0;
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", test_name, seed, clk_period, pclk_period);

    // BLOCKS at start-up
    case (test_name)
      "workload", "commit": start_blocks = 16;
      "blocks": start_blocks = 1;
      "axi_error", "reset", "backpressure": start_blocks = 8;
      "random": start_blocks = 1 << $urandom_range(4);
      default: start_blocks = 4;
    endcase
    if (test_name == "blocks") start_up(start_blocks, bases_b);
    else start_up(start_blocks, bases_a);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "conflict": test_conflict();
      "wstall": test_wstall();
      "replay": test_replay();
      "blocks": test_blocks();
      "axi_error": test_axi_error();
      "commit": test_commit();
      "reset": test_reset();
      "power": test_power();
      "backpressure": test_backpressure();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // every pop answered, and the counters agree
    stop_traffic("end");
    wait_axi_quiet("end", 5000);
    report_traffic(test_name);
    check_counters(test_name);
    if (failures == 0) begin
      passed = 1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
