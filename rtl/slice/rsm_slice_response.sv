// Response buffer and output register of one port
module rsm_slice_response
  import rsm_slice_pkg::*;
#(
  parameter int BUFFER = 6
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  response_t in,

  input  logic rsp_ready,
  output logic rsp_valid,
  output logic [SLOT_W-1:0] rsp_slot,
  output logic [1:0] rsp_status,
  output logic [ENTRY_W-1:0] rsp_entry,

  output logic consume,
  output logic empty
);

  localparam int INDEX_W = $clog2(BUFFER);
  localparam int FILL_W = $clog2(BUFFER + 1);

  response_t buffer_q [BUFFER];
  logic [INDEX_W-1:0] read_q;
  logic [INDEX_W-1:0] write_q;
  logic [FILL_W-1:0] count_q;
  logic valid_q;
  response_t out_q;

  logic load;
  logic from_buffer;
  logic push;

  // Return the next buffer index
  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index);
    advance = (index == INDEX_W'(BUFFER - 1)) ? '0 : index + INDEX_W'(1);
  endfunction

  assign load = !valid_q || rsp_ready;
  assign from_buffer = load && count_q != '0;
  assign push = in_valid && (count_q != '0 || !load);

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= from_buffer || in_valid;
    end
  end

  // Reset the output data too, so that no port is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_q <= '0;
    end else if (from_buffer) begin
      out_q <= buffer_q[read_q];
    end else if (load && in_valid) begin
      out_q <= in;
    end
  end

  // buffer
  always_ff @(posedge clk) begin
    if (push) begin
      buffer_q[write_q] <= in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (from_buffer) begin
        read_q <= advance(read_q);
      end
      if (push) begin
        write_q <= advance(write_q);
      end
      count_q <= count_q + FILL_W'(push) - FILL_W'(from_buffer);
    end
  end

  assign rsp_valid = valid_q;
  assign rsp_slot = out_q.slot;
  assign rsp_status = out_q.status;
  assign rsp_entry = out_q.entry;
  assign consume = valid_q && rsp_ready;
  assign empty = !valid_q && count_q == '0;

  // check overflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || count_q != FILL_W'(BUFFER)) else $error("response buffer overflow");
    end
  end

endmodule
