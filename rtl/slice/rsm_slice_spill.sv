// Spill buffer and spill channel
module rsm_slice_spill
  import rsm_slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] reserve,

  input  logic write_valid,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [BLOCK_W-1:0] write_block,
  input  logic [BLOCK_DATA_W-1:0] write_data,

  input  logic credit,
  output logic spill_valid,
  output logic [SLOT_W-1:0] spill_slot,
  output logic [BLOCK_W-1:0] spill_block,
  output logic [BLOCK_DATA_W-1:0] spill_data,

  output logic [1:0] free,
  output logic [1:0] stored_valid,
  output logic [1:0][SLOT_W-1:0] stored_slot,
  output logic reserved_any,
  output logic empty
);

  localparam int BLOCKS = 2;

  logic [1:0] count_q;
  logic [1:0] reserved_q;
  logic [1:0] taken_q;
  logic [1:0] credits_q;
  logic valid_q;
  logic [SLOT_W-1:0] slot1_q;
  logic [BLOCK_W-1:0] block1_q;
  logic [BLOCK_DATA_W-1:0] data1_q;
  logic [SLOT_W-1:0] slot0_q;
  logic [BLOCK_W-1:0] block0_q;
  logic [BLOCK_DATA_W-1:0] data0_q;

  logic pop;
  logic [1:0] position;
  logic [1:0] count_next;
  logic [1:0] credits_next;

  // The head block stays in entry 0 while it is offered, then entry 1 moves up.
  assign pop = valid_q;
  assign position = count_q - 2'(pop);
  assign count_next = count_q - 2'(pop) + 2'(write_valid);
  assign credits_next = credits_q - 2'(pop) + 2'(credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_q <= '0;
      block0_q <= '0;
      data0_q <= '0;
    end else if (write_valid && position == 2'd0) begin
      slot0_q <= write_slot;
      block0_q <= write_block;
      data0_q <= write_data;
    end else if (pop && count_q == 2'd2) begin
      slot0_q <= slot1_q;
      block0_q <= block1_q;
      data0_q <= data1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && position == 2'd1) begin
      slot1_q <= write_slot;
      block1_q <= write_block;
      data1_q <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      reserved_q <= '0;
      taken_q <= '0;
      credits_q <= 2'd2;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      taken_q <= reserve;
      reserved_q <= reserved_q + taken_q - 2'(write_valid);
      credits_q <= credits_next;
      valid_q <= count_next != 2'd0 && credits_next != 2'd0;
    end
  end

  assign spill_valid = valid_q;
  assign spill_slot = slot0_q;
  assign spill_block = block0_q;
  assign spill_data = data0_q;

  // This cycle's reservations are added one cycle late, to keep the adder off the pointer stage.
  assign free = 2'(BLOCKS) - count_q - reserved_q - taken_q;
  assign stored_valid = {count_q == 2'd2, count_q != 2'd0};
  assign stored_slot = {slot1_q, slot0_q};
  assign reserved_any = reserved_q != 2'd0 || taken_q != 2'd0;
  assign empty = count_q == 2'd0 && reserved_q == 2'd0 && taken_q == 2'd0;

  // check block and credit counts
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(count_q) + 32'(reserved_q) + 32'(taken_q) <= BLOCKS) else $error("spill buffer overflow");
      assert (credits_q <= 2'd2) else $error("spill credit overflow");
    end
  end

endmodule
