// Pointer update of one lane
module rsm_slice_lane
  import rsm_slice_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic request_valid,
  input  request_t request,
  input  pointer_t state,
  input  logic hold_in,
  input  logic spill_free,
  input  logic [SPILLED_W-1:0] blocks,
  output pointer_t next_state,
  output logic keep,
  output logic hold,
  output operation_t operation,
  output logic spill_take,
  output logic drop,
  output logic park,
  output logic release_slot,
  output logic refill_load,
  output logic refill_answer
);

  localparam int ROWS = DEPTH / 4;
  localparam int ROW_BITS = $clog2(ROWS);

  // Return the row of a stack position counted from the bottom row
  function automatic logic [ROW_W-1:0] row_at(input logic [ROW_W-1:0] bottom, input logic [COUNT_W-1:0] position);
    logic [ROW_W:0] sum;
    sum = {1'b0, bottom} + (ROW_W + 1)'(position >> 2);
    if (sum >= (ROW_W + 1)'(ROWS)) begin
      sum = sum - (ROW_W + 1)'(ROWS);
    end
    row_at = '0;
    row_at[ROW_BITS-1:0] = sum[ROW_BITS-1:0];
  endfunction

  pointer_t base;
  logic is_pop;
  logic is_two;
  logic [COUNT_W-1:0] count_up;
  logic [COUNT_W-1:0] count_down;
  logic overflow;
  logic spill_ok;

  always_comb begin
    is_pop = request.op == OP_POP;
    is_two = request.op[1];

    // start a new ray
    base = state;
    if (request.first && !is_pop) begin
      base.bottom = '0;
      base.count = '0;
      base.spilled = '0;
      base.restart = 1'b0;
    end

    count_up = base.count + (is_two ? COUNT_W'(2) : COUNT_W'(1));
    count_down = state.count - COUNT_W'(1);
    overflow = count_up > COUNT_W'(DEPTH);
    spill_ok = spill_free && (base.spilled < blocks);
  end

  always_comb begin
    next_state = state;
    keep = 1'b0;
    hold = 1'b0;
    spill_take = 1'b0;
    drop = 1'b0;
    park = 1'b0;
    release_slot = 1'b0;
    refill_load = 1'b0;
    refill_answer = 1'b0;

    operation = '0;
    operation.kind = KIND_HELD;
    operation.slot = request.slot;
    operation.port = request.port;
    operation.op = request.op;
    operation.first = request.first;
    operation.two = is_two;
    operation.entry0 = request.entry0;
    operation.entry1 = request.entry1;

    if (request_valid && request.source == SOURCE_REFILL) begin
      // refill block arrives for a parked pop
      refill_load = 1'b1;
      if (state.pending) begin
        refill_answer = 1'b1;
        release_slot = 1'b1;
        next_state.pending = 1'b0;
        if (request.error) begin
          next_state.count = '0;
          next_state.spilled = '0;
          next_state.restart = 1'b0;
        end else begin
          next_state.count = COUNT_W'(3);
          next_state.spilled = state.spilled - SPILLED_W'(1);
        end
      end
    end else if (request_valid && request.source == SOURCE_PORT && (hold_in || state.pending)) begin
      // keep the operation unapplied behind its slot's parked pop
      hold = 1'b1;
      keep = 1'b1;
    end else if (request_valid && is_pop) begin
      if (state.count != '0) begin
        keep = 1'b1;
        operation.kind = KIND_POP_READ;
        operation.bank = count_down[1:0];
        operation.row0 = row_at(state.bottom, count_down);
        next_state.count = count_down;
      end else if (state.spilled == '0) begin
        keep = 1'b1;
        operation.kind = KIND_POP_STATUS;
        operation.status = state.restart ? STATUS_RESTART : STATUS_EMPTY;
        next_state.restart = 1'b0;
      end else begin
        park = 1'b1;
        next_state.pending = 1'b1;
        next_state.parked_port = request.port;
      end
    end else if (request_valid) begin
      keep = 1'b1;
      operation.kind = KIND_PUSH;
      operation.bank = base.count[1:0];
      operation.row0 = row_at(base.bottom, base.count);
      operation.row1 = row_at(base.bottom, base.count + COUNT_W'(1));
      operation.spill_row = base.bottom;
      operation.block = base.spilled[BLOCK_W-1:0];
      next_state = base;
      if (!overflow) begin
        next_state.count = count_up;
      end else begin
        // move the bottom row out, to the spill buffer or dropped
        next_state.bottom = row_at(base.bottom, COUNT_W'(4));
        next_state.count = count_up - COUNT_W'(4);
        if (spill_ok) begin
          operation.kind = KIND_PUSH_SPILL;
          spill_take = 1'b1;
          next_state.spilled = base.spilled + SPILLED_W'(1);
        end else begin
          drop = 1'b1;
          next_state.spilled = '0;
          next_state.restart = 1'b1;
        end
      end
    end
  end

endmodule
