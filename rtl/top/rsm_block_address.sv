// Spill block address

module rsm_block_address (
  input  logic [27:0] base,
  input  logic [4:0]  blocks,
  input  logic [5:0]  slot,
  input  logic [3:0]  block,
  output logic [39:0] address
);

  logic [9:0] offset;

  // Place the block inside the slot region
  always_comb begin
    case (blocks)
      5'd1:    offset = {4'd0, slot};
      5'd2:    offset = {3'd0, slot, block[0]};
      5'd4:    offset = {2'd0, slot, block[1:0]};
      5'd8:    offset = {1'd0, slot, block[2:0]};
      default: offset = {slot, block};
    endcase
  end

  // Add to the 4 KB aligned base
  assign address = {base + {25'd0, offset[9:7]}, offset[6:0], 5'd0};

endmodule
