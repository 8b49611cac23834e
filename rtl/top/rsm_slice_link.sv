// Slice link

module rsm_slice_link (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         iso_en,

  input  logic         slice_spill_valid,
  input  logic [5:0]   slice_spill_slot,
  input  logic [3:0]   slice_spill_block,
  input  logic [255:0] slice_spill_data,
  input  logic         slice_fill_req_valid,
  input  logic [5:0]   slice_fill_req_slot,
  input  logic [3:0]   slice_fill_req_block,
  input  logic         slice_fill_rsp_credit,
  input  logic         slice_idle,
  input  logic [1:0]   slice_evt_ops,
  input  logic         slice_evt_spill,
  input  logic         slice_evt_drop,
  input  logic [1:0]   slice_evt_restart,
  input  logic         slice_evt_conflict,
  input  logic [3:0]   slice_scan_out,
  output logic [3:0]   scan_out,

  output logic         slice_spill_credit,
  output logic         slice_fill_req_credit,
  output logic         slice_fill_rsp_valid,
  output logic [5:0]   slice_fill_rsp_slot,
  output logic         slice_fill_rsp_error,
  output logic [255:0] slice_fill_rsp_data,
  output logic         slice_cfg_enable,
  output logic [4:0]   slice_cfg_blocks,
  output logic         slice_cfg_flush,

  input  logic         cfg_enable,
  input  logic [4:0]   cfg_blocks,
  input  logic         cfg_flush,

  output logic         spill_head_valid,
  output logic [5:0]   spill_head_slot,
  output logic [3:0]   spill_head_block,
  output logic [255:0] spill_head_data,
  input  logic         spill_pop,

  output logic         fill_head_valid,
  output logic [5:0]   fill_head_slot,
  output logic [3:0]   fill_head_block,
  input  logic         fill_pop,

  output logic [1:0]   fill_credit_count,
  input  logic         fill_spend,
  input  logic         fill_load,
  input  logic [5:0]   fill_slot,
  input  logic         fill_error,
  input  logic [255:0] fill_data,

  input  logic [5:0]   raw_slot,
  input  logic [3:0]   raw_block,
  output logic         raw_hit,

  output logic         idle,
  output logic [1:0]   evt_ops,
  output logic         evt_drop,
  output logic [1:0]   evt_restart,
  output logic         evt_conflict,
  output logic         empty
);

  localparam int CLAMP_WIDTH = 291;

  logic [CLAMP_WIDTH-1:0] clamp_in;
  logic [CLAMP_WIDTH-1:0] clamp_out;

  logic         spill_in_valid;
  logic [5:0]   spill_in_slot;
  logic [3:0]   spill_in_block;
  logic [255:0] spill_in_data;
  logic         fill_in_valid;
  logic [5:0]   fill_in_slot;
  logic [3:0]   fill_in_block;
  logic         fill_credit_in;
  logic         idle_in;
  logic [1:0]   evt_ops_in;
  // Clamp the spill event like every slice output but leave it unused, because CNT_SPILLS counts W beats
  /* verilator lint_off UNUSEDSIGNAL */
  logic         evt_spill_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         evt_drop_in;
  logic [1:0]   evt_restart_in;
  logic         evt_conflict_in;

  // Clamp every slice output
  assign clamp_in = {
    slice_spill_valid,
    slice_spill_slot,
    slice_spill_block,
    slice_spill_data,
    slice_fill_req_valid,
    slice_fill_req_slot,
    slice_fill_req_block,
    slice_fill_rsp_credit,
    slice_idle,
    slice_evt_ops,
    slice_evt_spill,
    slice_evt_drop,
    slice_evt_restart,
    slice_evt_conflict,
    slice_scan_out
  };

  rsm_iso_clamp #(
    .WIDTH(CLAMP_WIDTH)
  ) u_clamp (
    .iso_en(iso_en),
    .data_in(clamp_in),
    .data_out(clamp_out)
  );

  assign {
    spill_in_valid,
    spill_in_slot,
    spill_in_block,
    spill_in_data,
    fill_in_valid,
    fill_in_slot,
    fill_in_block,
    fill_credit_in,
    idle_in,
    evt_ops_in,
    evt_spill_in,
    evt_drop_in,
    evt_restart_in,
    evt_conflict_in,
    scan_out
  } = clamp_out;

  // Receive spill blocks
  logic [1:0]   spill_valid_q;
  logic         spill_write_sel;
  logic         spill_read_sel;
  logic [5:0]   spill_slot_q [2];
  logic [3:0]   spill_block_q [2];
  logic [255:0] spill_data_q [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spill_valid_q <= 2'b00;
      spill_write_sel <= 1'b0;
      spill_read_sel <= 1'b0;
    end else begin
      if (spill_in_valid) begin
        spill_valid_q[spill_write_sel] <= 1'b1;
        spill_write_sel <= ~spill_write_sel;
      end
      if (spill_pop) begin
        spill_valid_q[spill_read_sel] <= 1'b0;
        spill_read_sel <= ~spill_read_sel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spill_in_valid) begin
      spill_slot_q[spill_write_sel] <= spill_in_slot;
      spill_block_q[spill_write_sel] <= spill_in_block;
      spill_data_q[spill_write_sel] <= spill_in_data;
    end
  end

  assign spill_head_valid = spill_valid_q[spill_read_sel];
  assign spill_head_slot = spill_slot_q[spill_read_sel];
  assign spill_head_block = spill_block_q[spill_read_sel];
  assign spill_head_data = spill_data_q[spill_read_sel];

  // Receive fill requests
  logic [1:0] fill_valid_q;
  logic       fill_write_sel;
  logic       fill_read_sel;
  logic [5:0] fill_slot_q [2];
  logic [3:0] fill_block_q [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid_q <= 2'b00;
      fill_write_sel <= 1'b0;
      fill_read_sel <= 1'b0;
    end else begin
      if (fill_in_valid) begin
        fill_valid_q[fill_write_sel] <= 1'b1;
        fill_write_sel <= ~fill_write_sel;
      end
      if (fill_pop) begin
        fill_valid_q[fill_read_sel] <= 1'b0;
        fill_read_sel <= ~fill_read_sel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_in_valid) begin
      fill_slot_q[fill_write_sel] <= fill_in_slot;
      fill_block_q[fill_write_sel] <= fill_in_block;
    end
  end

  assign fill_head_valid = fill_valid_q[fill_read_sel];
  assign fill_head_slot = fill_slot_q[fill_read_sel];
  assign fill_head_block = fill_block_q[fill_read_sel];

  // Return credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_spill_credit <= 1'b0;
      slice_fill_req_credit <= 1'b0;
    end else begin
      slice_spill_credit <= spill_pop;
      slice_fill_req_credit <= fill_pop;
    end
  end

  // Count fill response credits
  logic fill_credit_return_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_credit_return_q <= 1'b0;
      fill_credit_count <= 2'd2;
    end else begin
      fill_credit_return_q <= fill_credit_in;
      fill_credit_count <= fill_credit_count + {1'b0, fill_credit_return_q} - {1'b0, fill_spend};
    end
  end

  // Drive the fill response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_fill_rsp_valid <= 1'b0;
    end else begin
      slice_fill_rsp_valid <= fill_load;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      slice_fill_rsp_slot <= fill_slot;
      slice_fill_rsp_error <= fill_error;
      slice_fill_rsp_data <= fill_data;
    end
  end

  // Drive the configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_cfg_enable <= 1'b0;
      slice_cfg_blocks <= 5'd4;
      slice_cfg_flush <= 1'b0;
    end else begin
      slice_cfg_enable <= cfg_enable;
      slice_cfg_blocks <= cfg_blocks;
      slice_cfg_flush <= cfg_flush;
    end
  end

  // Register events and idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
      evt_ops <= 2'd0;
      evt_drop <= 1'b0;
      evt_restart <= 2'd0;
      evt_conflict <= 1'b0;
    end else begin
      idle <= idle_in;
      evt_ops <= evt_ops_in;
      evt_drop <= evt_drop_in;
      evt_restart <= evt_restart_in;
      evt_conflict <= evt_conflict_in;
    end
  end

  // Match spill entries against a refill
  logic [1:0] spill_match;

  for (genvar i = 0; i < 2; i++) begin : gen_raw
    assign spill_match[i] = spill_valid_q[i] && (spill_slot_q[i] == raw_slot) && (spill_block_q[i] == raw_block);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_hit <= 1'b0;
    end else begin
      raw_hit <= |spill_match;
    end
  end

  assign empty = ~(|spill_valid_q) && ~(|fill_valid_q) && ~slice_fill_rsp_valid;

  // Check the receive buffers
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(spill_in_valid && (&spill_valid_q)))
        else $error("spill receive buffer overflow");
      assert (!(fill_in_valid && (&fill_valid_q)))
        else $error("fill request receive buffer overflow");
      assert (!(fill_credit_count == 2'd2 && fill_credit_return_q && !fill_spend))
        else $error("fill response credit overflow");
    end
  end

endmodule
