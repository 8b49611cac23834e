// Vinca-RSM top

module rsm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         trv0_req0_valid,
  output logic         trv0_req0_ready,
  input  logic [1:0]   trv0_req0_op,
  input  logic         trv0_req0_first,
  input  logic [5:0]   trv0_req0_slot,
  input  logic [63:0]  trv0_req0_entry0,
  input  logic [63:0]  trv0_req0_entry1,
  output logic         trv0_rsp0_valid,
  input  logic         trv0_rsp0_ready,
  output logic [5:0]   trv0_rsp0_slot,
  output logic [1:0]   trv0_rsp0_status,
  output logic [63:0]  trv0_rsp0_entry,

  input  logic         trv0_req1_valid,
  output logic         trv0_req1_ready,
  input  logic [1:0]   trv0_req1_op,
  input  logic         trv0_req1_first,
  input  logic [5:0]   trv0_req1_slot,
  input  logic [63:0]  trv0_req1_entry0,
  input  logic [63:0]  trv0_req1_entry1,
  output logic         trv0_rsp1_valid,
  input  logic         trv0_rsp1_ready,
  output logic [5:0]   trv0_rsp1_slot,
  output logic [1:0]   trv0_rsp1_status,
  output logic [63:0]  trv0_rsp1_entry,

  input  logic         trv1_req0_valid,
  output logic         trv1_req0_ready,
  input  logic [1:0]   trv1_req0_op,
  input  logic         trv1_req0_first,
  input  logic [5:0]   trv1_req0_slot,
  input  logic [63:0]  trv1_req0_entry0,
  input  logic [63:0]  trv1_req0_entry1,
  output logic         trv1_rsp0_valid,
  input  logic         trv1_rsp0_ready,
  output logic [5:0]   trv1_rsp0_slot,
  output logic [1:0]   trv1_rsp0_status,
  output logic [63:0]  trv1_rsp0_entry,

  input  logic         trv1_req1_valid,
  output logic         trv1_req1_ready,
  input  logic [1:0]   trv1_req1_op,
  input  logic         trv1_req1_first,
  input  logic [5:0]   trv1_req1_slot,
  input  logic [63:0]  trv1_req1_entry0,
  input  logic [63:0]  trv1_req1_entry1,
  output logic         trv1_rsp1_valid,
  input  logic         trv1_rsp1_ready,
  output logic [5:0]   trv1_rsp1_slot,
  output logic [1:0]   trv1_rsp1_status,
  output logic [63:0]  trv1_rsp1_entry,

  input  logic         trv2_req0_valid,
  output logic         trv2_req0_ready,
  input  logic [1:0]   trv2_req0_op,
  input  logic         trv2_req0_first,
  input  logic [5:0]   trv2_req0_slot,
  input  logic [63:0]  trv2_req0_entry0,
  input  logic [63:0]  trv2_req0_entry1,
  output logic         trv2_rsp0_valid,
  input  logic         trv2_rsp0_ready,
  output logic [5:0]   trv2_rsp0_slot,
  output logic [1:0]   trv2_rsp0_status,
  output logic [63:0]  trv2_rsp0_entry,

  input  logic         trv2_req1_valid,
  output logic         trv2_req1_ready,
  input  logic [1:0]   trv2_req1_op,
  input  logic         trv2_req1_first,
  input  logic [5:0]   trv2_req1_slot,
  input  logic [63:0]  trv2_req1_entry0,
  input  logic [63:0]  trv2_req1_entry1,
  output logic         trv2_rsp1_valid,
  input  logic         trv2_rsp1_ready,
  output logic [5:0]   trv2_rsp1_slot,
  output logic [1:0]   trv2_rsp1_status,
  output logic [63:0]  trv2_rsp1_entry,

  input  logic         trv3_req0_valid,
  output logic         trv3_req0_ready,
  input  logic [1:0]   trv3_req0_op,
  input  logic         trv3_req0_first,
  input  logic [5:0]   trv3_req0_slot,
  input  logic [63:0]  trv3_req0_entry0,
  input  logic [63:0]  trv3_req0_entry1,
  output logic         trv3_rsp0_valid,
  input  logic         trv3_rsp0_ready,
  output logic [5:0]   trv3_rsp0_slot,
  output logic [1:0]   trv3_rsp0_status,
  output logic [63:0]  trv3_rsp0_entry,

  input  logic         trv3_req1_valid,
  output logic         trv3_req1_ready,
  input  logic [1:0]   trv3_req1_op,
  input  logic         trv3_req1_first,
  input  logic [5:0]   trv3_req1_slot,
  input  logic [63:0]  trv3_req1_entry0,
  input  logic [63:0]  trv3_req1_entry1,
  output logic         trv3_rsp1_valid,
  input  logic         trv3_rsp1_ready,
  output logic [5:0]   trv3_rsp1_slot,
  output logic [1:0]   trv3_rsp1_status,
  output logic [63:0]  trv3_rsp1_entry,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [5:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [5:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [5:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [5:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         pwr_off_req,
  output logic         pwr_off_ack,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Leave the top's own scan inputs open until the flow stitches its chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  localparam int TRAVERSAL_IN_WIDTH = 278;
  localparam int TRAVERSAL_OUT_WIDTH = 148;

  // Synchronize resets
  logic clk_reset_n;
  logic pclk_reset_n;

  rsm_reset_sync u_clk_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(clk_reset_n)
  );

  rsm_reset_sync u_pclk_reset_sync (
    .clk(pclk),
    .reset_in_n(presetn),
    .scan_mode(scan_mode),
    .reset_out_n(pclk_reset_n)
  );

  // Declare the slice side of the traversal ports
  logic         req_valid [4][2];
  logic         req_ready [4][2];
  logic [1:0]   req_op [4][2];
  logic         req_first [4][2];
  logic [5:0]   req_slot [4][2];
  logic [63:0]  req_entry0 [4][2];
  logic [63:0]  req_entry1 [4][2];
  logic         rsp_valid [4][2];
  logic         rsp_ready [4][2];
  logic [5:0]   rsp_slot [4][2];
  logic [1:0]   rsp_status [4][2];
  logic [63:0]  rsp_entry [4][2];

  // Declare the slice pins towards the engine
  logic         slice_clk [4];
  logic [3:0]   slice_scan_out [4];
  logic         slice_cfg_enable [4];
  logic [4:0]   slice_cfg_blocks [4];
  logic         slice_cfg_flush [4];
  logic         slice_spill_valid [4];
  logic [5:0]   slice_spill_slot [4];
  logic [3:0]   slice_spill_block [4];
  logic [255:0] slice_spill_data [4];
  logic         slice_spill_credit [4];
  logic         slice_fill_req_valid [4];
  logic [5:0]   slice_fill_req_slot [4];
  logic [3:0]   slice_fill_req_block [4];
  logic         slice_fill_req_credit [4];
  logic         slice_fill_rsp_valid [4];
  logic [5:0]   slice_fill_rsp_slot [4];
  logic         slice_fill_rsp_error [4];
  logic [255:0] slice_fill_rsp_data [4];
  logic         slice_fill_rsp_credit [4];
  logic         slice_idle [4];
  logic [1:0]   slice_evt_ops [4];
  logic         slice_evt_spill [4];
  logic         slice_evt_drop [4];
  logic [1:0]   slice_evt_restart [4];
  logic         slice_evt_conflict [4];

  // Sequence slice power
  logic iso_en;
  logic slice_reset_n;
  logic slice_clock_enable;
  logic link_reset_n;
  logic slices_live;
  logic slices_on;

  rsm_power_sequencer u_power_sequencer (
    .clk(clk),
    .reset_n(clk_reset_n),
    .pclk(pclk),
    .preset_n(pclk_reset_n),
    .scan_mode(scan_mode),
    .pwr_off_req(pwr_off_req),
    .pwr_off_ack(pwr_off_ack),
    .iso_en(iso_en),
    .slice_reset_n(slice_reset_n),
    .slice_clock_enable(slice_clock_enable),
    .link_reset_n(link_reset_n),
    .slices_live(slices_live),
    .slices_on(slices_on)
  );

  // Hold the configuration in use
  logic        cfg_valid;
  logic [4:0]  cfg_blocks;
  logic [27:0] cfg_base [4];
  logic        cfg_enable;
  logic        cfg_flush;

  // Link each slice to the engine
  logic         spill_head_valid [4];
  logic [5:0]   spill_head_slot [4];
  logic [3:0]   spill_head_block [4];
  logic [255:0] spill_head_data [4];
  logic [3:0]   spill_pop;
  logic         fill_head_valid [4];
  logic [5:0]   fill_head_slot [4];
  logic [3:0]   fill_head_block [4];
  logic [3:0]   fill_pop;
  logic [1:0]   fill_credit_count [4];
  logic [3:0]   fill_spend;
  logic [3:0]   fill_load;
  logic [5:0]   fill_slot;
  logic         fill_error;
  logic [255:0] fill_data;
  logic [1:0]   raw_slice;
  logic [5:0]   raw_slot;
  logic [3:0]   raw_block;
  logic [3:0]   link_raw_hit;
  logic [3:0]   link_idle;
  logic [1:0]   link_evt_ops [4];
  logic [3:0]   link_evt_drop;
  logic [1:0]   link_evt_restart [4];
  logic [3:0]   link_evt_conflict;
  logic [3:0]   link_empty;

  for (genvar s = 0; s < 4; s++) begin : gen_slice
    rsm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(slice_clock_enable),
      .test_enable(scan_en),
      .gated_clk(slice_clk[s])
    );

    rsm_slice_link u_link (
      .clk(clk),
      .reset_n(link_reset_n),
      .iso_en(iso_en),
      .slice_spill_valid(slice_spill_valid[s]),
      .slice_spill_slot(slice_spill_slot[s]),
      .slice_spill_block(slice_spill_block[s]),
      .slice_spill_data(slice_spill_data[s]),
      .slice_fill_req_valid(slice_fill_req_valid[s]),
      .slice_fill_req_slot(slice_fill_req_slot[s]),
      .slice_fill_req_block(slice_fill_req_block[s]),
      .slice_fill_rsp_credit(slice_fill_rsp_credit[s]),
      .slice_idle(slice_idle[s]),
      .slice_evt_ops(slice_evt_ops[s]),
      .slice_evt_spill(slice_evt_spill[s]),
      .slice_evt_drop(slice_evt_drop[s]),
      .slice_evt_restart(slice_evt_restart[s]),
      .slice_evt_conflict(slice_evt_conflict[s]),
      .slice_scan_out(slice_scan_out[s]),
      .scan_out(scan_out[4*s +: 4]),
      .slice_spill_credit(slice_spill_credit[s]),
      .slice_fill_req_credit(slice_fill_req_credit[s]),
      .slice_fill_rsp_valid(slice_fill_rsp_valid[s]),
      .slice_fill_rsp_slot(slice_fill_rsp_slot[s]),
      .slice_fill_rsp_error(slice_fill_rsp_error[s]),
      .slice_fill_rsp_data(slice_fill_rsp_data[s]),
      .slice_cfg_enable(slice_cfg_enable[s]),
      .slice_cfg_blocks(slice_cfg_blocks[s]),
      .slice_cfg_flush(slice_cfg_flush[s]),
      .cfg_enable(cfg_enable),
      .cfg_blocks(cfg_blocks),
      .cfg_flush(cfg_flush),
      .spill_head_valid(spill_head_valid[s]),
      .spill_head_slot(spill_head_slot[s]),
      .spill_head_block(spill_head_block[s]),
      .spill_head_data(spill_head_data[s]),
      .spill_pop(spill_pop[s]),
      .fill_head_valid(fill_head_valid[s]),
      .fill_head_slot(fill_head_slot[s]),
      .fill_head_block(fill_head_block[s]),
      .fill_pop(fill_pop[s]),
      .fill_credit_count(fill_credit_count[s]),
      .fill_spend(fill_spend[s]),
      .fill_load(fill_load[s]),
      .fill_slot(fill_slot),
      .fill_error(fill_error),
      .fill_data(fill_data),
      .raw_slot(raw_slot),
      .raw_block(raw_block),
      .raw_hit(link_raw_hit[s]),
      .idle(link_idle[s]),
      .evt_ops(link_evt_ops[s]),
      .evt_drop(link_evt_drop[s]),
      .evt_restart(link_evt_restart[s]),
      .evt_conflict(link_evt_conflict[s]),
      .empty(link_empty[s])
    );
  end

  // Buffer slice 0 traversal ports
  rsm_port_buffer #(
    .WIDTH(TRAVERSAL_IN_WIDTH)
  ) u_trv0_in_buffer (
    .data_in({
      trv0_req0_valid,
      trv0_req0_op,
      trv0_req0_first,
      trv0_req0_slot,
      trv0_req0_entry0,
      trv0_req0_entry1,
      trv0_rsp0_ready,
      trv0_req1_valid,
      trv0_req1_op,
      trv0_req1_first,
      trv0_req1_slot,
      trv0_req1_entry0,
      trv0_req1_entry1,
      trv0_rsp1_ready
    }),
    .data_out({
      req_valid[0][0],
      req_op[0][0],
      req_first[0][0],
      req_slot[0][0],
      req_entry0[0][0],
      req_entry1[0][0],
      rsp_ready[0][0],
      req_valid[0][1],
      req_op[0][1],
      req_first[0][1],
      req_slot[0][1],
      req_entry0[0][1],
      req_entry1[0][1],
      rsp_ready[0][1]
    })
  );

  rsm_port_buffer #(
    .WIDTH(TRAVERSAL_OUT_WIDTH)
  ) u_trv0_out_buffer (
    .data_in({
      req_ready[0][0],
      rsp_valid[0][0],
      rsp_slot[0][0],
      rsp_status[0][0],
      rsp_entry[0][0],
      req_ready[0][1],
      rsp_valid[0][1],
      rsp_slot[0][1],
      rsp_status[0][1],
      rsp_entry[0][1]
    }),
    .data_out({
      trv0_req0_ready,
      trv0_rsp0_valid,
      trv0_rsp0_slot,
      trv0_rsp0_status,
      trv0_rsp0_entry,
      trv0_req1_ready,
      trv0_rsp1_valid,
      trv0_rsp1_slot,
      trv0_rsp1_status,
      trv0_rsp1_entry
    })
  );

  // Place slice 0
  rsm_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(slice_scan_out[0]),
    .trv_req0_valid(req_valid[0][0]),
    .trv_req0_ready(req_ready[0][0]),
    .trv_req0_op(req_op[0][0]),
    .trv_req0_first(req_first[0][0]),
    .trv_req0_slot(req_slot[0][0]),
    .trv_req0_entry0(req_entry0[0][0]),
    .trv_req0_entry1(req_entry1[0][0]),
    .trv_req1_valid(req_valid[0][1]),
    .trv_req1_ready(req_ready[0][1]),
    .trv_req1_op(req_op[0][1]),
    .trv_req1_first(req_first[0][1]),
    .trv_req1_slot(req_slot[0][1]),
    .trv_req1_entry0(req_entry0[0][1]),
    .trv_req1_entry1(req_entry1[0][1]),
    .trv_rsp0_valid(rsp_valid[0][0]),
    .trv_rsp0_ready(rsp_ready[0][0]),
    .trv_rsp0_slot(rsp_slot[0][0]),
    .trv_rsp0_status(rsp_status[0][0]),
    .trv_rsp0_entry(rsp_entry[0][0]),
    .trv_rsp1_valid(rsp_valid[0][1]),
    .trv_rsp1_ready(rsp_ready[0][1]),
    .trv_rsp1_slot(rsp_slot[0][1]),
    .trv_rsp1_status(rsp_status[0][1]),
    .trv_rsp1_entry(rsp_entry[0][1]),
    .cfg_enable(slice_cfg_enable[0]),
    .cfg_blocks(slice_cfg_blocks[0]),
    .cfg_flush(slice_cfg_flush[0]),
    .spill_valid(slice_spill_valid[0]),
    .spill_slot(slice_spill_slot[0]),
    .spill_block(slice_spill_block[0]),
    .spill_data(slice_spill_data[0]),
    .spill_credit(slice_spill_credit[0]),
    .fill_req_valid(slice_fill_req_valid[0]),
    .fill_req_slot(slice_fill_req_slot[0]),
    .fill_req_block(slice_fill_req_block[0]),
    .fill_req_credit(slice_fill_req_credit[0]),
    .fill_rsp_valid(slice_fill_rsp_valid[0]),
    .fill_rsp_slot(slice_fill_rsp_slot[0]),
    .fill_rsp_error(slice_fill_rsp_error[0]),
    .fill_rsp_data(slice_fill_rsp_data[0]),
    .fill_rsp_credit(slice_fill_rsp_credit[0]),
    .idle(slice_idle[0]),
    .evt_ops(slice_evt_ops[0]),
    .evt_spill(slice_evt_spill[0]),
    .evt_drop(slice_evt_drop[0]),
    .evt_restart(slice_evt_restart[0]),
    .evt_conflict(slice_evt_conflict[0])
  );

  // Buffer slice 1 traversal ports
  rsm_port_buffer #(
    .WIDTH(TRAVERSAL_IN_WIDTH)
  ) u_trv1_in_buffer (
    .data_in({
      trv1_req0_valid,
      trv1_req0_op,
      trv1_req0_first,
      trv1_req0_slot,
      trv1_req0_entry0,
      trv1_req0_entry1,
      trv1_rsp0_ready,
      trv1_req1_valid,
      trv1_req1_op,
      trv1_req1_first,
      trv1_req1_slot,
      trv1_req1_entry0,
      trv1_req1_entry1,
      trv1_rsp1_ready
    }),
    .data_out({
      req_valid[1][0],
      req_op[1][0],
      req_first[1][0],
      req_slot[1][0],
      req_entry0[1][0],
      req_entry1[1][0],
      rsp_ready[1][0],
      req_valid[1][1],
      req_op[1][1],
      req_first[1][1],
      req_slot[1][1],
      req_entry0[1][1],
      req_entry1[1][1],
      rsp_ready[1][1]
    })
  );

  rsm_port_buffer #(
    .WIDTH(TRAVERSAL_OUT_WIDTH)
  ) u_trv1_out_buffer (
    .data_in({
      req_ready[1][0],
      rsp_valid[1][0],
      rsp_slot[1][0],
      rsp_status[1][0],
      rsp_entry[1][0],
      req_ready[1][1],
      rsp_valid[1][1],
      rsp_slot[1][1],
      rsp_status[1][1],
      rsp_entry[1][1]
    }),
    .data_out({
      trv1_req0_ready,
      trv1_rsp0_valid,
      trv1_rsp0_slot,
      trv1_rsp0_status,
      trv1_rsp0_entry,
      trv1_req1_ready,
      trv1_rsp1_valid,
      trv1_rsp1_slot,
      trv1_rsp1_status,
      trv1_rsp1_entry
    })
  );

  // Place slice 1
  rsm_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(slice_scan_out[1]),
    .trv_req0_valid(req_valid[1][0]),
    .trv_req0_ready(req_ready[1][0]),
    .trv_req0_op(req_op[1][0]),
    .trv_req0_first(req_first[1][0]),
    .trv_req0_slot(req_slot[1][0]),
    .trv_req0_entry0(req_entry0[1][0]),
    .trv_req0_entry1(req_entry1[1][0]),
    .trv_req1_valid(req_valid[1][1]),
    .trv_req1_ready(req_ready[1][1]),
    .trv_req1_op(req_op[1][1]),
    .trv_req1_first(req_first[1][1]),
    .trv_req1_slot(req_slot[1][1]),
    .trv_req1_entry0(req_entry0[1][1]),
    .trv_req1_entry1(req_entry1[1][1]),
    .trv_rsp0_valid(rsp_valid[1][0]),
    .trv_rsp0_ready(rsp_ready[1][0]),
    .trv_rsp0_slot(rsp_slot[1][0]),
    .trv_rsp0_status(rsp_status[1][0]),
    .trv_rsp0_entry(rsp_entry[1][0]),
    .trv_rsp1_valid(rsp_valid[1][1]),
    .trv_rsp1_ready(rsp_ready[1][1]),
    .trv_rsp1_slot(rsp_slot[1][1]),
    .trv_rsp1_status(rsp_status[1][1]),
    .trv_rsp1_entry(rsp_entry[1][1]),
    .cfg_enable(slice_cfg_enable[1]),
    .cfg_blocks(slice_cfg_blocks[1]),
    .cfg_flush(slice_cfg_flush[1]),
    .spill_valid(slice_spill_valid[1]),
    .spill_slot(slice_spill_slot[1]),
    .spill_block(slice_spill_block[1]),
    .spill_data(slice_spill_data[1]),
    .spill_credit(slice_spill_credit[1]),
    .fill_req_valid(slice_fill_req_valid[1]),
    .fill_req_slot(slice_fill_req_slot[1]),
    .fill_req_block(slice_fill_req_block[1]),
    .fill_req_credit(slice_fill_req_credit[1]),
    .fill_rsp_valid(slice_fill_rsp_valid[1]),
    .fill_rsp_slot(slice_fill_rsp_slot[1]),
    .fill_rsp_error(slice_fill_rsp_error[1]),
    .fill_rsp_data(slice_fill_rsp_data[1]),
    .fill_rsp_credit(slice_fill_rsp_credit[1]),
    .idle(slice_idle[1]),
    .evt_ops(slice_evt_ops[1]),
    .evt_spill(slice_evt_spill[1]),
    .evt_drop(slice_evt_drop[1]),
    .evt_restart(slice_evt_restart[1]),
    .evt_conflict(slice_evt_conflict[1])
  );

  // Buffer slice 2 traversal ports
  rsm_port_buffer #(
    .WIDTH(TRAVERSAL_IN_WIDTH)
  ) u_trv2_in_buffer (
    .data_in({
      trv2_req0_valid,
      trv2_req0_op,
      trv2_req0_first,
      trv2_req0_slot,
      trv2_req0_entry0,
      trv2_req0_entry1,
      trv2_rsp0_ready,
      trv2_req1_valid,
      trv2_req1_op,
      trv2_req1_first,
      trv2_req1_slot,
      trv2_req1_entry0,
      trv2_req1_entry1,
      trv2_rsp1_ready
    }),
    .data_out({
      req_valid[2][0],
      req_op[2][0],
      req_first[2][0],
      req_slot[2][0],
      req_entry0[2][0],
      req_entry1[2][0],
      rsp_ready[2][0],
      req_valid[2][1],
      req_op[2][1],
      req_first[2][1],
      req_slot[2][1],
      req_entry0[2][1],
      req_entry1[2][1],
      rsp_ready[2][1]
    })
  );

  rsm_port_buffer #(
    .WIDTH(TRAVERSAL_OUT_WIDTH)
  ) u_trv2_out_buffer (
    .data_in({
      req_ready[2][0],
      rsp_valid[2][0],
      rsp_slot[2][0],
      rsp_status[2][0],
      rsp_entry[2][0],
      req_ready[2][1],
      rsp_valid[2][1],
      rsp_slot[2][1],
      rsp_status[2][1],
      rsp_entry[2][1]
    }),
    .data_out({
      trv2_req0_ready,
      trv2_rsp0_valid,
      trv2_rsp0_slot,
      trv2_rsp0_status,
      trv2_rsp0_entry,
      trv2_req1_ready,
      trv2_rsp1_valid,
      trv2_rsp1_slot,
      trv2_rsp1_status,
      trv2_rsp1_entry
    })
  );

  // Place slice 2
  rsm_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(slice_scan_out[2]),
    .trv_req0_valid(req_valid[2][0]),
    .trv_req0_ready(req_ready[2][0]),
    .trv_req0_op(req_op[2][0]),
    .trv_req0_first(req_first[2][0]),
    .trv_req0_slot(req_slot[2][0]),
    .trv_req0_entry0(req_entry0[2][0]),
    .trv_req0_entry1(req_entry1[2][0]),
    .trv_req1_valid(req_valid[2][1]),
    .trv_req1_ready(req_ready[2][1]),
    .trv_req1_op(req_op[2][1]),
    .trv_req1_first(req_first[2][1]),
    .trv_req1_slot(req_slot[2][1]),
    .trv_req1_entry0(req_entry0[2][1]),
    .trv_req1_entry1(req_entry1[2][1]),
    .trv_rsp0_valid(rsp_valid[2][0]),
    .trv_rsp0_ready(rsp_ready[2][0]),
    .trv_rsp0_slot(rsp_slot[2][0]),
    .trv_rsp0_status(rsp_status[2][0]),
    .trv_rsp0_entry(rsp_entry[2][0]),
    .trv_rsp1_valid(rsp_valid[2][1]),
    .trv_rsp1_ready(rsp_ready[2][1]),
    .trv_rsp1_slot(rsp_slot[2][1]),
    .trv_rsp1_status(rsp_status[2][1]),
    .trv_rsp1_entry(rsp_entry[2][1]),
    .cfg_enable(slice_cfg_enable[2]),
    .cfg_blocks(slice_cfg_blocks[2]),
    .cfg_flush(slice_cfg_flush[2]),
    .spill_valid(slice_spill_valid[2]),
    .spill_slot(slice_spill_slot[2]),
    .spill_block(slice_spill_block[2]),
    .spill_data(slice_spill_data[2]),
    .spill_credit(slice_spill_credit[2]),
    .fill_req_valid(slice_fill_req_valid[2]),
    .fill_req_slot(slice_fill_req_slot[2]),
    .fill_req_block(slice_fill_req_block[2]),
    .fill_req_credit(slice_fill_req_credit[2]),
    .fill_rsp_valid(slice_fill_rsp_valid[2]),
    .fill_rsp_slot(slice_fill_rsp_slot[2]),
    .fill_rsp_error(slice_fill_rsp_error[2]),
    .fill_rsp_data(slice_fill_rsp_data[2]),
    .fill_rsp_credit(slice_fill_rsp_credit[2]),
    .idle(slice_idle[2]),
    .evt_ops(slice_evt_ops[2]),
    .evt_spill(slice_evt_spill[2]),
    .evt_drop(slice_evt_drop[2]),
    .evt_restart(slice_evt_restart[2]),
    .evt_conflict(slice_evt_conflict[2])
  );

  // Buffer slice 3 traversal ports
  rsm_port_buffer #(
    .WIDTH(TRAVERSAL_IN_WIDTH)
  ) u_trv3_in_buffer (
    .data_in({
      trv3_req0_valid,
      trv3_req0_op,
      trv3_req0_first,
      trv3_req0_slot,
      trv3_req0_entry0,
      trv3_req0_entry1,
      trv3_rsp0_ready,
      trv3_req1_valid,
      trv3_req1_op,
      trv3_req1_first,
      trv3_req1_slot,
      trv3_req1_entry0,
      trv3_req1_entry1,
      trv3_rsp1_ready
    }),
    .data_out({
      req_valid[3][0],
      req_op[3][0],
      req_first[3][0],
      req_slot[3][0],
      req_entry0[3][0],
      req_entry1[3][0],
      rsp_ready[3][0],
      req_valid[3][1],
      req_op[3][1],
      req_first[3][1],
      req_slot[3][1],
      req_entry0[3][1],
      req_entry1[3][1],
      rsp_ready[3][1]
    })
  );

  rsm_port_buffer #(
    .WIDTH(TRAVERSAL_OUT_WIDTH)
  ) u_trv3_out_buffer (
    .data_in({
      req_ready[3][0],
      rsp_valid[3][0],
      rsp_slot[3][0],
      rsp_status[3][0],
      rsp_entry[3][0],
      req_ready[3][1],
      rsp_valid[3][1],
      rsp_slot[3][1],
      rsp_status[3][1],
      rsp_entry[3][1]
    }),
    .data_out({
      trv3_req0_ready,
      trv3_rsp0_valid,
      trv3_rsp0_slot,
      trv3_rsp0_status,
      trv3_rsp0_entry,
      trv3_req1_ready,
      trv3_rsp1_valid,
      trv3_rsp1_slot,
      trv3_rsp1_status,
      trv3_rsp1_entry
    })
  );

  // Place slice 3
  rsm_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(slice_scan_out[3]),
    .trv_req0_valid(req_valid[3][0]),
    .trv_req0_ready(req_ready[3][0]),
    .trv_req0_op(req_op[3][0]),
    .trv_req0_first(req_first[3][0]),
    .trv_req0_slot(req_slot[3][0]),
    .trv_req0_entry0(req_entry0[3][0]),
    .trv_req0_entry1(req_entry1[3][0]),
    .trv_req1_valid(req_valid[3][1]),
    .trv_req1_ready(req_ready[3][1]),
    .trv_req1_op(req_op[3][1]),
    .trv_req1_first(req_first[3][1]),
    .trv_req1_slot(req_slot[3][1]),
    .trv_req1_entry0(req_entry0[3][1]),
    .trv_req1_entry1(req_entry1[3][1]),
    .trv_rsp0_valid(rsp_valid[3][0]),
    .trv_rsp0_ready(rsp_ready[3][0]),
    .trv_rsp0_slot(rsp_slot[3][0]),
    .trv_rsp0_status(rsp_status[3][0]),
    .trv_rsp0_entry(rsp_entry[3][0]),
    .trv_rsp1_valid(rsp_valid[3][1]),
    .trv_rsp1_ready(rsp_ready[3][1]),
    .trv_rsp1_slot(rsp_slot[3][1]),
    .trv_rsp1_status(rsp_status[3][1]),
    .trv_rsp1_entry(rsp_entry[3][1]),
    .cfg_enable(slice_cfg_enable[3]),
    .cfg_blocks(slice_cfg_blocks[3]),
    .cfg_flush(slice_cfg_flush[3]),
    .spill_valid(slice_spill_valid[3]),
    .spill_slot(slice_spill_slot[3]),
    .spill_block(slice_spill_block[3]),
    .spill_data(slice_spill_data[3]),
    .spill_credit(slice_spill_credit[3]),
    .fill_req_valid(slice_fill_req_valid[3]),
    .fill_req_slot(slice_fill_req_slot[3]),
    .fill_req_block(slice_fill_req_block[3]),
    .fill_req_credit(slice_fill_req_credit[3]),
    .fill_rsp_valid(slice_fill_rsp_valid[3]),
    .fill_rsp_slot(slice_fill_rsp_slot[3]),
    .fill_rsp_error(slice_fill_rsp_error[3]),
    .fill_rsp_data(slice_fill_rsp_data[3]),
    .fill_rsp_credit(slice_fill_rsp_credit[3]),
    .idle(slice_idle[3]),
    .evt_ops(slice_evt_ops[3]),
    .evt_spill(slice_evt_spill[3]),
    .evt_drop(slice_evt_drop[3]),
    .evt_restart(slice_evt_restart[3]),
    .evt_conflict(slice_evt_conflict[3])
  );

  // Arbitrate spills
  logic [3:0]   spill_head_valid_vector;
  logic         queue_space;
  logic         stage_valid;
  logic [1:0]   stage_slice;
  logic [5:0]   stage_slot;
  logic [3:0]   stage_block;
  logic [255:0] stage_data;
  logic         stage_raw_hit;

  for (genvar s = 0; s < 4; s++) begin : gen_spill_head
    assign spill_head_valid_vector[s] = spill_head_valid[s];
  end

  rsm_spill_arbiter u_spill_arbiter (
    .clk(clk),
    .reset_n(clk_reset_n),
    .head_valid(spill_head_valid_vector),
    .head_slot(spill_head_slot),
    .head_block(spill_head_block),
    .head_data(spill_head_data),
    .pop(spill_pop),
    .queue_space(queue_space),
    .stage_valid(stage_valid),
    .stage_slice(stage_slice),
    .stage_slot(stage_slot),
    .stage_block(stage_block),
    .stage_data(stage_data),
    .raw_slice(raw_slice),
    .raw_slot(raw_slot),
    .raw_block(raw_block),
    .raw_hit(stage_raw_hit)
  );

  // Queue blocks for combining
  logic         head_valid;
  logic [1:0]   head_slice;
  logic [5:0]   head_slot;
  logic [3:0]   head_block;
  logic [1:0]   head_length;
  logic         head_take;
  logic         beat_available;
  logic         queue_read;
  logic         read_last;
  logic [255:0] read_data;
  logic         queue_raw_hit;
  logic         queue_empty;

  rsm_write_queue u_write_queue (
    .clk(clk),
    .reset_n(clk_reset_n),
    .stage_valid(stage_valid),
    .stage_slice(stage_slice),
    .stage_slot(stage_slot),
    .stage_block(stage_block),
    .stage_data(stage_data),
    .queue_space(queue_space),
    .head_valid(head_valid),
    .head_slice(head_slice),
    .head_slot(head_slot),
    .head_block(head_block),
    .head_length(head_length),
    .head_take(head_take),
    .beat_available(beat_available),
    .read(queue_read),
    .read_last(read_last),
    .read_data(read_data),
    .raw_slice(raw_slice),
    .raw_slot(raw_slot),
    .raw_block(raw_block),
    .raw_hit(queue_raw_hit),
    .empty(queue_empty)
  );

  // Write blocks over AXI
  logic       write_raw_hit;
  logic       error_set;
  logic [1:0] error_slice;
  logic [5:0] error_slot;
  logic       event_beat;
  logic       event_write_error;
  logic       write_empty;

  rsm_axi_write u_axi_write (
    .clk(clk),
    .reset_n(clk_reset_n),
    .cfg_base(cfg_base),
    .cfg_blocks(cfg_blocks),
    .head_valid(head_valid),
    .head_slice(head_slice),
    .head_slot(head_slot),
    .head_block(head_block),
    .head_length(head_length),
    .head_take(head_take),
    .beat_available(beat_available),
    .read(queue_read),
    .read_last(read_last),
    .read_data(read_data),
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
    .raw_slice(raw_slice),
    .raw_slot(raw_slot),
    .raw_block(raw_block),
    .raw_hit(write_raw_hit),
    .error_set(error_set),
    .error_slice(error_slice),
    .error_slot(error_slot),
    .event_beat(event_beat),
    .event_error(event_write_error),
    .empty(write_empty)
  );

  // Read refills over AXI
  logic [3:0] fill_head_valid_vector;
  logic       raw_hit;
  logic       event_fill;
  logic       event_read_error;
  logic       refill_empty;

  for (genvar s = 0; s < 4; s++) begin : gen_fill_head
    assign fill_head_valid_vector[s] = fill_head_valid[s];
  end

  // Check a refill against every place a spill block can wait
  assign raw_hit = link_raw_hit[raw_slice] || stage_raw_hit || queue_raw_hit || write_raw_hit;

  rsm_refill_unit u_refill_unit (
    .clk(clk),
    .reset_n(clk_reset_n),
    .cfg_base(cfg_base),
    .cfg_blocks(cfg_blocks),
    .cfg_flush(cfg_flush),
    .head_valid(fill_head_valid_vector),
    .head_slot(fill_head_slot),
    .head_block(fill_head_block),
    .pop(fill_pop),
    .raw_slice(raw_slice),
    .raw_slot(raw_slot),
    .raw_block(raw_block),
    .raw_hit(raw_hit),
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
    .error_set(error_set),
    .error_slice(error_slice),
    .error_slot(error_slot),
    .credit_count(fill_credit_count),
    .spend(fill_spend),
    .load(fill_load),
    .fill_slot(fill_slot),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .event_fill(event_fill),
    .event_error(event_read_error),
    .empty(refill_empty)
  );

  // Test for drain before a commit or reload
  // The test gathers state from the whole strip, so it is registered in two steps. Nothing enters
  // the engine while the slices are idle with their enable low, so a test two cycles old still holds.
  logic slices_drained;
  logic engine_drained;
  logic drained;

  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      slices_drained <= 1'b0;
      engine_drained <= 1'b0;
      drained <= 1'b0;
    end else begin
      slices_drained <= (&(link_idle | {4{!slices_live}})) && (&link_empty);
      engine_drained <= !stage_valid && queue_empty && write_empty && refill_empty;
      drained <= slices_drained && engine_drained;
    end
  end

  // Copy the configuration into clk
  logic        ctrl_enable;
  logic [4:0]  record_blocks;
  logic [27:0] record_base [4];
  logic        transfer_request;
  logic        transfer_ack;
  logic        reload_request;
  logic        reload_ack;

  rsm_config_sync u_config_sync (
    .clk(clk),
    .reset_n(clk_reset_n),
    .ctrl_enable(ctrl_enable),
    .record_blocks(record_blocks),
    .record_base(record_base),
    .transfer_request(transfer_request),
    .transfer_ack(transfer_ack),
    .reload_request(reload_request),
    .reload_ack(reload_ack),
    .drained(drained),
    .cfg_valid(cfg_valid),
    .cfg_blocks(cfg_blocks),
    .cfg_base(cfg_base),
    .cfg_enable(cfg_enable),
    .cfg_flush(cfg_flush)
  );

  // Count events
  logic        count_request;
  logic [2:0]  count_index;
  logic        count_ack;
  logic [31:0] count_data;

  rsm_counters u_counters (
    .clk(clk),
    .reset_n(clk_reset_n),
    .slice_ops(link_evt_ops),
    .slice_drop(link_evt_drop),
    .slice_restart(link_evt_restart),
    .slice_conflict(link_evt_conflict),
    .spill_beat(event_beat),
    .fill_sent(event_fill),
    .write_error(event_write_error),
    .read_error(event_read_error),
    .count_request(count_request),
    .count_index(count_index),
    .count_ack(count_ack),
    .count_data(count_data)
  );

  // Decode the APB registers
  rsm_apb_regs u_apb_regs (
    .pclk(pclk),
    .preset_n(pclk_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ctrl_enable(ctrl_enable),
    .record_blocks(record_blocks),
    .record_base(record_base),
    .transfer_request(transfer_request),
    .transfer_ack(transfer_ack),
    .reload_request(reload_request),
    .reload_ack(reload_ack),
    .cfg_valid(cfg_valid),
    .clk_reset_n(clk_reset_n),
    .count_request(count_request),
    .count_index(count_index),
    .count_ack(count_ack),
    .count_data(count_data),
    .slices_on(slices_on),
    .pwr_off_ack(pwr_off_ack)
  );

  // Tie the top's own scan outputs low until the flow stitches its chains
  assign scan_out[18:16] = 3'b000;

endmodule
