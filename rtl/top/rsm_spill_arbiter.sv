// Spill arbiter

module rsm_spill_arbiter (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [3:0]   head_valid,
  input  logic [5:0]   head_slot [4],
  input  logic [3:0]   head_block [4],
  input  logic [255:0] head_data [4],
  output logic [3:0]   pop,
  input  logic         queue_space,

  output logic         stage_valid,
  output logic [1:0]   stage_slice,
  output logic [5:0]   stage_slot,
  output logic [3:0]   stage_block,
  output logic [255:0] stage_data,

  input  logic [1:0]   raw_slice,
  input  logic [5:0]   raw_slot,
  input  logic [3:0]   raw_block,
  output logic         raw_hit
);

  logic       grant_valid;
  logic [3:0] grant;
  logic [1:0] grant_index;
  logic       take;

  // Pick one slice a cycle
  rsm_round_robin #(
    .WIDTH(4)
  ) u_round_robin (
    .clk(clk),
    .reset_n(reset_n),
    .request(head_valid),
    .advance(take),
    .grant_valid(grant_valid),
    .grant(grant),
    .grant_index(grant_index)
  );

  assign take = grant_valid && queue_space;
  assign pop = take ? grant : 4'b0000;

  // Select the winning block
  logic [5:0]   select_slot;
  logic [3:0]   select_block;
  logic [255:0] select_data;

  always_comb begin
    select_slot = '0;
    select_block = '0;
    select_data = '0;
    for (int s = 0; s < 4; s++) begin
      select_slot = select_slot | (head_slot[s] & {6{grant[s]}});
      select_block = select_block | (head_block[s] & {4{grant[s]}});
      select_data = select_data | (head_data[s] & {256{grant[s]}});
    end
  end

  // Hold the block for one cycle before the queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_slice <= grant_index;
      stage_slot <= select_slot;
      stage_block <= select_block;
      stage_data <= select_data;
    end
  end

  // Match the staged block against a refill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_hit <= 1'b0;
    end else begin
      raw_hit <= stage_valid && (stage_slice == raw_slice) && (stage_slot == raw_slot) && (stage_block == raw_block);
    end
  end

endmodule
