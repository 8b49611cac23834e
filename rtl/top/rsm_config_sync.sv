// Configuration copy

module rsm_config_sync (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        ctrl_enable,
  input  logic [4:0]  record_blocks,
  input  logic [27:0] record_base [4],
  input  logic        transfer_request,
  output logic        transfer_ack,
  output logic        reload_request,
  input  logic        reload_ack,

  input  logic        drained,
  output logic        cfg_valid,
  output logic [4:0]  cfg_blocks,
  output logic [27:0] cfg_base [4],
  output logic        cfg_enable,
  output logic        cfg_flush
);

  // Synchronize the pclk side
  logic ctrl_enable_sync;
  logic transfer_request_sync;
  logic reload_ack_sync;

  rsm_sync2 u_enable_sync (
    .clk(clk),
    .data_in(ctrl_enable),
    .data_out(ctrl_enable_sync)
  );

  rsm_sync2 u_transfer_request_sync (
    .clk(clk),
    .data_in(transfer_request),
    .data_out(transfer_request_sync)
  );

  rsm_sync2 u_reload_ack_sync (
    .clk(clk),
    .data_in(reload_ack),
    .data_out(reload_ack_sync)
  );

  // Wait for the slices and the engine to drain
  logic       transfer_pending;
  logic [3:0] drain_count;
  logic       load;

  assign transfer_pending = transfer_request_sync && !transfer_ack;

  // Wait eight cycles with enable low before trusting idle, because an operation accepted just before reaches idle late
  always_ff @(posedge clk) begin
    if (!reset_n || !transfer_pending) begin
      drain_count <= 4'd0;
    end else if (!drain_count[3]) begin
      drain_count <= drain_count + 4'd1;
    end
  end

  assign load = transfer_pending && drain_count[3] && drained;

  // Load the copy and flush the slices
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transfer_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_flush <= 1'b0;
      cfg_enable <= 1'b0;
    end else begin
      cfg_flush <= load;
      if (load) begin
        transfer_ack <= 1'b1;
        cfg_valid <= 1'b1;
      end else if (!transfer_request_sync) begin
        transfer_ack <= 1'b0;
      end
      cfg_enable <= ctrl_enable_sync && cfg_valid && !transfer_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_blocks <= 5'd4;
      for (int s = 0; s < 4; s++) begin
        cfg_base[s] <= 28'd0;
      end
    end else if (load) begin
      cfg_blocks <= record_blocks;
      for (int s = 0; s < 4; s++) begin
        cfg_base[s] <= record_base[s];
      end
    end
  end

  // Ask for a reload after reset, once the previous acknowledge has fallen
  logic reload_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reload_request <= 1'b0;
      reload_done <= 1'b0;
    end else if (!reload_done) begin
      if (reload_request && reload_ack_sync) begin
        reload_request <= 1'b0;
        reload_done <= 1'b1;
      end else if (!reload_ack_sync) begin
        reload_request <= 1'b1;
      end
    end
  end

endmodule
