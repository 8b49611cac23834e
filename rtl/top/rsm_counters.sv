// Event counters

module rsm_counters (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [1:0]  slice_ops [4],
  input  logic [3:0]  slice_drop,
  input  logic [1:0]  slice_restart [4],
  input  logic [3:0]  slice_conflict,
  input  logic        spill_beat,
  input  logic        fill_sent,
  input  logic        write_error,
  input  logic        read_error,

  input  logic        count_request,
  input  logic [2:0]  count_index,
  output logic        count_ack,
  output logic [31:0] count_data
);

  // Sum the events of one cycle
  logic [3:0] ops_sum;
  logic [2:0] drop_sum;
  logic [3:0] restart_sum;
  logic [3:0] conflict_sum;
  logic [3:0] increment [8];

  assign ops_sum = {2'd0, slice_ops[0]} + {2'd0, slice_ops[1]} + {2'd0, slice_ops[2]} + {2'd0, slice_ops[3]};
  assign drop_sum = {2'd0, slice_drop[0]} + {2'd0, slice_drop[1]} + {2'd0, slice_drop[2]} + {2'd0, slice_drop[3]};
  assign conflict_sum = {3'd0, slice_conflict[0]} + {3'd0, slice_conflict[1]} + {3'd0, slice_conflict[2]} + {3'd0, slice_conflict[3]};
  assign restart_sum = {2'd0, slice_restart[0]} + {2'd0, slice_restart[1]} + {2'd0, slice_restart[2]} + {2'd0, slice_restart[3]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < 8; c++) begin
        increment[c] <= 4'd0;
      end
    end else begin
      increment[0] <= ops_sum;
      increment[1] <= {3'd0, spill_beat};
      increment[2] <= {3'd0, fill_sent};
      increment[3] <= {1'd0, drop_sum};
      increment[4] <= restart_sum;
      increment[5] <= {3'd0, write_error};
      increment[6] <= {3'd0, read_error};
      increment[7] <= conflict_sum;
    end
  end

  // Count events
  logic [31:0] counter [8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < 8; c++) begin
        counter[c] <= 32'd0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        counter[c] <= counter[c] + {28'd0, increment[c]};
      end
    end
  end

  // Answer a read request from pclk
  logic count_request_sync;

  rsm_sync2 u_count_request_sync (
    .clk(clk),
    .data_in(count_request),
    .data_out(count_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_ack <= 1'b0;
      count_data <= 32'd0;
    end else if (count_request_sync != count_ack) begin
      count_ack <= count_request_sync;
      count_data <= counter[count_index];
    end
  end

endmodule
