// Read return
module rsm_slice_return
  import rsm_slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] memory_response_valid,
  input  marker_t [1:0] memory_response,
  input  logic memory_spill_valid,
  input  logic [SLOT_W-1:0] memory_spill_slot,
  input  logic [BLOCK_W-1:0] memory_spill_block,
  input  logic [ENTRY_W-1:0] memory_direct_data,

  input  logic [3:0][ENTRY_W-1:0] read_data,

  output logic [1:0] response_valid,
  output response_t [1:0] response,
  output logic spill_valid,
  output logic [SLOT_W-1:0] spill_slot,
  output logic [BLOCK_W-1:0] spill_block,
  output logic [BLOCK_DATA_W-1:0] spill_data
);

  logic [1:0] return_valid_q;
  marker_t [1:0] return_q;
  logic [ENTRY_W-1:0] direct_q;
  marker_t marker0;
  marker_t marker1;
  logic direct0;
  logic direct1;

  assign marker0 = memory_response[0];
  assign marker1 = memory_response[1];
  assign direct0 = marker0.direct;
  assign direct1 = marker1.direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 2'b00;
      spill_valid <= 1'b0;
    end else begin
      return_valid_q <= memory_response_valid;
      spill_valid <= memory_spill_valid;
    end
  end

  // The parked pop's entry is the refill block's top entry, taken from bank 3's write data.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (memory_response_valid[p]) begin
        return_q[p] <= memory_response[p];
      end
    end
    if ((memory_response_valid[0] && direct0) || (memory_response_valid[1] && direct1)) begin
      direct_q <= memory_direct_data;
    end
    if (memory_spill_valid) begin
      spill_slot <= memory_spill_slot;
      spill_block <= memory_spill_block;
    end
  end

  // Return a port's answer from its marker and the read data
  function automatic response_t answer(input marker_t marker, input logic [ENTRY_W-1:0] direct,
                                       input logic [3:0][ENTRY_W-1:0] data);
    answer.slot = marker.slot;
    answer.status = marker.status;
    if (marker.status != STATUS_NODE) begin
      answer.entry = '0;
    end else if (marker.direct) begin
      answer.entry = direct;
    end else begin
      answer.entry = data[marker.bank];
    end
  endfunction

  // route read data to the ports
  assign response_valid = return_valid_q;
  assign response[0] = answer(return_q[0], direct_q, read_data);
  assign response[1] = answer(return_q[1], direct_q, read_data);

  assign spill_data = read_data;

endmodule
