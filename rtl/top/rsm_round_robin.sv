// Round-robin arbiter

module rsm_round_robin #(
  parameter int WIDTH = 4,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [WIDTH-1:0]       request,
  input  logic                   advance,
  output logic                   grant_valid,
  output logic [WIDTH-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] grant_index
);

  // Mark every bit above the lowest set one, in log depth
  function automatic logic [WIDTH-1:0] above_lowest(logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] prefix;
    prefix = bits << 1;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    return prefix;
  endfunction

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // Prefer requests above the last grant
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & ~above_lowest(masked_request);
  assign plain_grant = request & ~above_lowest(request);
  assign grant = (|masked_request) ? masked_grant : plain_grant;
  assign grant_valid = |request;

  // Encode the grant
  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | INDEX_WIDTH'(i);
      end
    end
  end

  // Move priority past the winner
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '0;
    end else if (advance && grant_valid) begin
      priority_mask <= above_lowest(grant);
    end
  end

endmodule
