// APB registers

module rsm_apb_regs (
  input  logic        pclk,
  input  logic        preset_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        ctrl_enable,
  output logic [4:0]  record_blocks,
  output logic [27:0] record_base [4],
  output logic        transfer_request,
  input  logic        transfer_ack,
  input  logic        reload_request,
  output logic        reload_ack,
  input  logic        cfg_valid,
  input  logic        clk_reset_n,

  output logic        count_request,
  output logic [2:0]  count_index,
  input  logic        count_ack,
  input  logic [31:0] count_data,

  input  logic        slices_on,
  input  logic        pwr_off_ack
);

  // Synchronize the clk side
  logic transfer_ack_sync;
  logic reload_request_sync;
  logic cfg_valid_sync;
  logic clk_reset_sync_n;
  logic count_ack_sync;

  rsm_sync2 u_transfer_ack_sync (
    .clk(pclk),
    .data_in(transfer_ack),
    .data_out(transfer_ack_sync)
  );

  rsm_sync2 u_reload_request_sync (
    .clk(pclk),
    .data_in(reload_request),
    .data_out(reload_request_sync)
  );

  rsm_sync2 u_cfg_valid_sync (
    .clk(pclk),
    .data_in(cfg_valid),
    .data_out(cfg_valid_sync)
  );

  rsm_sync2 u_clk_reset_sync (
    .clk(pclk),
    .data_in(clk_reset_n),
    .data_out(clk_reset_sync_n)
  );

  rsm_sync2 u_count_ack_sync (
    .clk(pclk),
    .data_in(count_ack),
    .data_out(count_ack_sync)
  );

  // Decode the address
  logic [4:0]  blocks;
  logic [27:0] base [4];
  logic       select_ctrl;
  logic       select_commit;
  logic       select_status;
  logic       select_blocks;
  logic       select_base;
  logic       select_counter;
  logic [1:0] base_index;
  logic       base_high;
  logic       commit_busy;
  logic       blocks_legal;

  assign select_ctrl = (apb_paddr == 12'h000);
  assign select_commit = (apb_paddr == 12'h004);
  assign select_status = (apb_paddr == 12'h008);
  assign select_blocks = (apb_paddr == 12'h00C);
  assign select_base = (apb_paddr[11:6] == 6'd0) && (apb_paddr[5:3] >= 3'd2) && (apb_paddr[5:3] <= 3'd5) && (apb_paddr[1:0] == 2'd0);
  assign select_counter = (apb_paddr[11:5] == 7'b0000010) && (apb_paddr[1:0] == 2'd0);
  assign base_index = 2'(apb_paddr[5:3] - 3'd2);
  assign base_high = apb_paddr[2];
  assign commit_busy = transfer_request || transfer_ack_sync;

  always_comb begin
    case (apb_pwdata[4:0])
      5'd1, 5'd2, 5'd4, 5'd8, 5'd16: blocks_legal = 1'b1;
      default: blocks_legal = 1'b0;
    endcase
  end

  // Form read data and errors
  logic [31:0] read_value;
  logic        access_error;

  always_comb begin
    read_value = 32'd0;
    access_error = 1'b0;
    if (select_ctrl) begin
      read_value = {31'd0, ctrl_enable};
    end else if (select_commit) begin
      read_value = {31'd0, commit_busy};
      access_error = apb_pwrite && apb_pwdata[0] && (ctrl_enable || commit_busy || !clk_reset_sync_n);
    end else if (select_status) begin
      read_value = {28'd0, pwr_off_ack, slices_on, commit_busy, cfg_valid_sync};
      access_error = apb_pwrite;
    end else if (select_blocks) begin
      read_value = {27'd0, blocks};
      access_error = apb_pwrite && !blocks_legal;
    end else if (select_base) begin
      read_value = base_high ? {24'd0, base[base_index][27:20]} : {base[base_index][19:0], 12'd0};
    end else if (select_counter) begin
      access_error = apb_pwrite;
    end else begin
      access_error = 1'b1;
    end
  end

  // Sequence the transfer
  typedef enum logic [1:0] {
    IDLE,
    RESPOND,
    COUNT_ISSUE,
    COUNT_WAIT
  } apb_state_t;

  apb_state_t  state;
  logic        pready_q;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        register_write;
  logic        counter_read;
  logic        setup;

  // Start on an access phase whose setup phase fell inside the reset synchronizer's delay
  assign setup = apb_psel && (!apb_penable || (state == IDLE && !pready_q));

  assign register_write = (state == IDLE) && setup && apb_pwrite && !access_error;
  assign counter_read = setup && !apb_pwrite && select_counter;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      state <= IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      count_request <= count_ack_sync;
    end else begin
      case (state)
        IDLE: begin
          if (counter_read && clk_reset_sync_n) begin
            state <= COUNT_ISSUE;
          end else if (setup) begin
            state <= RESPOND;
            pready_q <= 1'b1;
            pslverr_q <= access_error || counter_read;
            prdata_q <= (apb_pwrite || access_error || counter_read) ? 32'd0 : read_value;
          end
        end
        RESPOND: begin
          state <= IDLE;
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
          prdata_q <= 32'd0;
        end
        COUNT_ISSUE: begin
          if (!clk_reset_sync_n) begin
            state <= RESPOND;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
          end else if (count_request == count_ack_sync) begin
            state <= COUNT_WAIT;
            count_request <= ~count_request;
          end
        end
        default: begin
          if (!clk_reset_sync_n) begin
            state <= RESPOND;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
          end else if (count_request == count_ack_sync) begin
            state <= RESPOND;
            pready_q <= 1'b1;
            pslverr_q <= 1'b0;
            prdata_q <= count_data;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (state == IDLE && counter_read) begin
      count_index <= apb_paddr[4:2];
    end
  end

  assign apb_pready = pready_q && preset_n;
  assign apb_prdata = prdata_q;
  assign apb_pslverr = pslverr_q;

  // Write the registers
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      ctrl_enable <= 1'b0;
      blocks <= 5'd4;
      for (int s = 0; s < 4; s++) begin
        base[s] <= 28'd0;
      end
    end else if (register_write) begin
      if (select_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (select_blocks) begin
        blocks <= apb_pwdata[4:0];
      end
      if (select_base && base_high) begin
        base[base_index][27:20] <= apb_pwdata[7:0];
      end
      if (select_base && !base_high) begin
        base[base_index][19:0] <= apb_pwdata[31:12];
      end
    end
  end

  // Commit into the record and answer reload requests
  logic commit;
  logic reload_pending;
  logic record_valid;

  assign commit = register_write && select_commit && apb_pwdata[0];
  assign reload_pending = reload_request_sync && !reload_ack;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      record_valid <= 1'b0;
      transfer_request <= 1'b0;
      reload_ack <= 1'b0;
    end else begin
      if (commit) begin
        record_valid <= 1'b1;
        transfer_request <= 1'b1;
      end else if (reload_pending && !commit_busy && record_valid) begin
        transfer_request <= 1'b1;
      end else if (transfer_ack_sync) begin
        transfer_request <= 1'b0;
      end
      if (!reload_request_sync) begin
        reload_ack <= 1'b0;
      end else if (reload_pending && !commit_busy) begin
        reload_ack <= 1'b1;
      end
    end
  end

  // Keep the record out of reset because a presetn that meets a transfer in flight must still hand over committed values
  always_ff @(posedge pclk) begin
    if (commit) begin
      record_blocks <= blocks;
      for (int s = 0; s < 4; s++) begin
        record_base[s] <= base[s];
      end
    end
  end

endmodule
