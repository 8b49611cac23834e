// Power sequencer

module rsm_power_sequencer (
  input  logic clk,
  input  logic reset_n,
  input  logic pclk,
  input  logic preset_n,
  input  logic scan_mode,

  input  logic pwr_off_req,
  output logic pwr_off_ack,

  output logic iso_en,
  output logic slice_reset_n,
  output logic slice_clock_enable,
  output logic link_reset_n,
  output logic slices_live,
  output logic slices_on
);

  // Follow the request level in clk
  logic request_sync;

  rsm_sync2 u_request_sync (
    .clk(clk),
    .data_in(pwr_off_req),
    .data_out(request_sync)
  );

  typedef enum logic [2:0] {
    RESET_RUN,
    POWER_DOWN,
    OFF,
    POWER_UP,
    RELEASE,
    ON
  } power_state_t;

  power_state_t state;
  logic [3:0]   step_count;
  logic         iso_q;
  logic         slice_reset_n_q;
  logic         clock_enable_q;
  logic         off_status;
  logic         on_status;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= RESET_RUN;
      step_count <= 4'd0;
      iso_q <= 1'b1;
      slice_reset_n_q <= 1'b0;
      clock_enable_q <= 1'b1;
    end else begin
      case (state)
        RESET_RUN: begin
          if (request_sync) begin
            state <= POWER_DOWN;
            step_count <= 4'd7;
          end else begin
            state <= POWER_UP;
            step_count <= 4'd15;
          end
        end
        ON: begin
          if (request_sync) begin
            state <= POWER_DOWN;
            step_count <= 4'd7;
            iso_q <= 1'b1;
            slice_reset_n_q <= 1'b0;
          end
        end
        POWER_DOWN: begin
          if (step_count == 4'd0) begin
            state <= OFF;
            clock_enable_q <= 1'b0;
          end else begin
            step_count <= step_count - 4'd1;
          end
        end
        OFF: begin
          if (!request_sync) begin
            state <= POWER_UP;
            step_count <= 4'd15;
            clock_enable_q <= 1'b1;
          end
        end
        POWER_UP: begin
          if (step_count == 4'd0) begin
            state <= RELEASE;
            slice_reset_n_q <= 1'b1;
          end else begin
            step_count <= step_count - 4'd1;
          end
        end
        default: begin
          state <= ON;
          iso_q <= 1'b0;
        end
      endcase
    end
  end

  // Report the end states to pclk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      off_status <= 1'b0;
      on_status <= 1'b0;
    end else begin
      off_status <= (state == OFF);
      on_status <= (state == ON);
    end
  end

  // Force isolation and slice reset off in scan
  // The slice reset also follows the synchronized rst_n at once, so that the slices are held in
  // reset from the first clock edge after power-up, before the sequencer's own register is reset.
  assign iso_en = iso_q && !scan_mode;
  assign slice_reset_n = (slice_reset_n_q && reset_n) || scan_mode;
  assign slice_clock_enable = clock_enable_q;
  assign link_reset_n = reset_n && slice_reset_n_q;
  assign slices_live = !iso_q;

  // Acknowledge in pclk
  logic off_sync;
  logic on_sync;

  rsm_sync2 u_off_sync (
    .clk(pclk),
    .data_in(off_status),
    .data_out(off_sync)
  );

  rsm_sync2 u_on_sync (
    .clk(pclk),
    .data_in(on_status),
    .data_out(on_sync)
  );

  // Load the off status on presetn so that a pclk reset alone keeps the handshake
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      pwr_off_ack <= off_sync;
    end else if (pwr_off_req && off_sync) begin
      pwr_off_ack <= 1'b1;
    end else if (!pwr_off_req && on_sync) begin
      pwr_off_ack <= 1'b0;
    end
  end

  assign slices_on = on_sync;

endmodule
