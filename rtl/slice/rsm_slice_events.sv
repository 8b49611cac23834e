// Event pulses and idle
module rsm_slice_events (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] accepted,
  input  logic [1:0] drop_count,
  input  logic [1:0] restart_count,
  input  logic conflict,
  input  logic busy,

  output logic [1:0] evt_ops,
  output logic evt_drop,
  output logic [1:0] evt_restart,
  output logic evt_conflict,
  output logic idle
);

  // Two rows can drop in one cycle, so drops wait in a small backlog and leave one a cycle.
  logic [1:0] drop_count_q;
  logic [3:0] drop_backlog_q;
  logic [4:0] drop_total;

  assign drop_total = 5'(drop_backlog_q) + 5'(drop_count_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ops <= 2'd0;
      evt_drop <= 1'b0;
      evt_restart <= 2'd0;
      evt_conflict <= 1'b0;
      idle <= 1'b0;
      drop_count_q <= '0;
      drop_backlog_q <= '0;
    end else begin
      drop_count_q <= drop_count;
      evt_ops <= accepted;
      evt_drop <= drop_total != 5'd0;
      evt_restart <= restart_count;
      evt_conflict <= conflict;
      idle <= !busy && drop_total == 5'd0;
      if (drop_total == 5'd0) begin
        drop_backlog_q <= '0;
      end else if (drop_total > 5'd15) begin
        drop_backlog_q <= 4'd15;
      end else begin
        drop_backlog_q <= 4'(drop_total - 5'd1);
      end
    end
  end

endmodule
