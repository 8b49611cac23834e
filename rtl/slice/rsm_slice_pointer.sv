// Pointer table and stage
module rsm_slice_pointer
  import rsm_slice_pkg::*;
#(
  parameter int SLOTS = 64,
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,

  input  logic lane0_valid,
  input  request_t lane0,
  input  logic lane1_valid,
  input  request_t lane1,

  input  logic [SPILLED_W-1:0] blocks,
  input  logic flush,
  input  logic [1:0] spill_free,
  input  logic replay_held0,
  input  logic replay_held1,

  output logic operation0_valid,
  output operation_t operation0,
  output logic operation1_valid,
  output operation_t operation1,

  output logic [1:0] spill_reserve,
  output logic [1:0] drop_count,
  output logic park1,
  output logic release1,

  output logic refill_load,
  output logic refill_answer,
  output logic [SLOT_W-1:0] refill_slot,
  output logic [ROW_W-1:0] refill_row,
  output logic refill_port,
  output logic refill_error,

  output logic [SLOTS-1:0] pending,
  input  logic [SLOT_W-1:0] lookup_slot,
  output logic [BLOCK_W-1:0] lookup_block
);

  pointer_t table_q [SLOTS];

  pointer_t state0;
  pointer_t state1;
  pointer_t next0;
  pointer_t next1;
  operation_t lane_operation0;
  operation_t lane_operation1;
  logic keep0;
  logic keep1;
  logic hold0;
  logic hold_in0;
  logic hold_in1;
  logic take0;
  logic take1;
  logic drop0;
  logic drop1;
  logic refill_load0;
  logic refill_answer0;
  logic release0;
  logic same_slot;
  logic staged_held0;
  logic staged_held1;

  // The table is written one cycle after the pointer stage, so the results of the last two
  // stages are forwarded over the table read. The loop runs from the result registers through
  // one lane's update, and the table read stays outside it.
  pointer_t result0_q;
  pointer_t result1_q;
  logic result0_valid_q;
  logic result1_valid_q;
  logic [SLOT_W-1:0] result0_slot_q;
  logic [SLOT_W-1:0] result1_slot_q;
  pointer_t previous0_q;
  pointer_t previous1_q;
  logic previous0_valid_q;
  logic previous1_valid_q;
  logic [SLOT_W-1:0] previous0_slot_q;
  logic [SLOT_W-1:0] previous1_slot_q;

  // Return the newest value of a slot's pointers
  function automatic pointer_t newest(input logic [SLOT_W-1:0] slot, input pointer_t stored,
                                      input logic valid1, input logic [SLOT_W-1:0] slot1, input pointer_t value1,
                                      input logic valid0, input logic [SLOT_W-1:0] slot0, input pointer_t value0,
                                      input logic older_valid1, input logic [SLOT_W-1:0] older_slot1, input pointer_t older_value1,
                                      input logic older_valid0, input logic [SLOT_W-1:0] older_slot0, input pointer_t older_value0);
    if (valid1 && slot1 == slot) begin
      newest = value1;
    end else if (valid0 && slot0 == slot) begin
      newest = value0;
    end else if (older_valid1 && older_slot1 == slot) begin
      newest = older_value1;
    end else if (older_valid0 && older_slot0 == slot) begin
      newest = older_value0;
    end else begin
      newest = stored;
    end
  endfunction

  assign state0 = newest(lane0.slot, table_q[lane0.slot],
                         result1_valid_q, result1_slot_q, result1_q, result0_valid_q, result0_slot_q, result0_q,
                         previous1_valid_q, previous1_slot_q, previous1_q, previous0_valid_q, previous0_slot_q, previous0_q);
  assign state1 = newest(lane1.slot, table_q[lane1.slot],
                         result1_valid_q, result1_slot_q, result1_q, result0_valid_q, result0_slot_q, result0_q,
                         previous1_valid_q, previous1_slot_q, previous1_q, previous0_valid_q, previous0_slot_q, previous0_q);

  // Lanes name one slot only when lane 1 carries a refill or a reapplied operation, and lane 0's
  // operation is then held.
  assign same_slot = lane0.slot == lane1.slot;

  // Hold an operation while older held operations of its slot wait in the replay queue or in
  // the schedule stage. An operation injected into lane 1 is older than lane 0's.
  assign staged_held0 = (operation0_valid && operation0.kind == KIND_HELD && operation0.slot == lane0.slot)
                     || (operation1_valid && operation1.kind == KIND_HELD && operation1.slot == lane0.slot);
  assign staged_held1 = (operation0_valid && operation0.kind == KIND_HELD && operation0.slot == lane1.slot)
                     || (operation1_valid && operation1.kind == KIND_HELD && operation1.slot == lane1.slot);
  assign hold_in0 = replay_held0 || staged_held0 || (lane1_valid && lane1.source != SOURCE_PORT && same_slot);
  assign hold_in1 = replay_held1 || staged_held1;

  rsm_slice_lane #(.DEPTH(DEPTH)) u_lane0 (
    .request_valid(lane0_valid),
    .request(lane0),
    .state(state0),
    .hold_in(hold_in0),
    .spill_free(spill_free != 2'd0),
    .blocks(blocks),
    .next_state(next0),
    .keep(keep0),
    .hold(hold0),
    .operation(lane_operation0),
    .spill_take(take0),
    .drop(drop0),
    .park(),
    .release_slot(release0),
    .refill_load(refill_load0),
    .refill_answer(refill_answer0)
  );

  rsm_slice_lane #(.DEPTH(DEPTH)) u_lane1 (
    .request_valid(lane1_valid),
    .request(lane1),
    .state(state1),
    .hold_in(hold_in1),
    .spill_free(spill_free == 2'd2 || (spill_free == 2'd1 && !take0)),
    .blocks(blocks),
    .next_state(next1),
    .keep(keep1),
    .hold(),
    .operation(lane_operation1),
    .spill_take(take1),
    .drop(drop1),
    .park(park1),
    .release_slot(release1),
    .refill_load(refill_load),
    .refill_answer(refill_answer)
  );

  assign spill_reserve = {1'b0, take0} + {1'b0, take1};
  assign drop_count = {1'b0, drop0} + {1'b0, drop1};

  // refill in lane 1
  assign refill_slot = lane1.slot;
  assign refill_row = state1.bottom;
  assign refill_port = state1.parked_port;
  assign refill_error = lane1.error;

  // stage results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result0_valid_q <= 1'b0;
      result1_valid_q <= 1'b0;
      previous0_valid_q <= 1'b0;
      previous1_valid_q <= 1'b0;
    end else begin
      result0_valid_q <= lane0_valid && !(lane1_valid && same_slot);
      result1_valid_q <= lane1_valid;
      previous0_valid_q <= result0_valid_q;
      previous1_valid_q <= result1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    result0_q <= next0;
    result1_q <= next1;
    result0_slot_q <= lane0.slot;
    result1_slot_q <= lane1.slot;
    previous0_q <= result0_q;
    previous1_q <= result1_q;
    previous0_slot_q <= result0_slot_q;
    previous1_slot_q <= result1_slot_q;
  end

  // Return a slot's pointers after its spilled blocks are discarded
  function automatic pointer_t flushed(input pointer_t value);
    flushed = value;
    flushed.spilled = '0;
    flushed.restart = value.restart || value.spilled != '0;
  endfunction

  // write back one cycle late
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (!rst_n) begin
        table_q[i] <= '0;
      end else if (result1_valid_q && result1_slot_q == SLOT_W'(i)) begin
        table_q[i] <= result1_q;
      end else if (result0_valid_q && result0_slot_q == SLOT_W'(i)) begin
        table_q[i] <= result0_q;
      end else if (flush) begin
        table_q[i] <= flushed(table_q[i]);
      end
    end
  end

  // schedule stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation0_valid <= 1'b0;
      operation1_valid <= 1'b0;
    end else begin
      operation0_valid <= keep0;
      operation1_valid <= keep1;
    end
  end

  // A held operation records whether its slot still has a parked pop after both lanes.
  always_ff @(posedge clk) begin
    operation0 <= lane_operation0;
    operation0.parked <= (lane1_valid && same_slot) ? next1.pending : state0.pending;
    operation1 <= lane_operation1;
    operation1.parked <= state1.pending;
  end

  // Return whether a slot has a parked pop
  function automatic logic parked_of(input pointer_t value);
    parked_of = value.pending;
  endfunction

  // status for the refill unit
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pending[i] = parked_of(table_q[i]);
    end
  end

  pointer_t looked_up;

  assign looked_up = table_q[lookup_slot];
  assign lookup_block = BLOCK_W'(looked_up.spilled - SPILLED_W'(1));

  // check lane rules
  always_ff @(posedge clk) begin
    if (rst_n && lane1_valid && lane1.source == SOURCE_REAPPLY) begin
      assert (!state1.pending) else $error("reapplied operation meets a parked pop");
    end
    if (rst_n && lane0_valid) begin
      assert (lane0.source == SOURCE_PORT && !release0 && !refill_load0 && !refill_answer0) else $error("lane 0 carries an injected operation");
    end
    if (rst_n && lane0_valid && lane1_valid && same_slot) begin
      assert (lane1.source != SOURCE_PORT && hold0) else $error("lanes name one slot");
    end
  end

endmodule
