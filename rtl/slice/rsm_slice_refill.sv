// Refill requests, refill buffer and lane 1 injection
module rsm_slice_refill
  import rsm_slice_pkg::*;
#(
  parameter int SLOTS = 64
) (
  input  logic clk,
  input  logic rst_n,

  input  logic fill_rsp_valid,
  input  logic [SLOT_W-1:0] fill_rsp_slot,
  input  logic fill_rsp_error,
  input  logic [BLOCK_DATA_W-1:0] fill_rsp_data,
  output logic fill_rsp_credit,

  input  logic fill_req_credit,
  output logic fill_req_valid,
  output logic [SLOT_W-1:0] fill_req_slot,
  output logic [BLOCK_W-1:0] fill_req_block,

  input  logic [SLOTS-1:0] pending,
  output logic [SLOT_W-1:0] lookup_slot,
  input  logic [BLOCK_W-1:0] lookup_block,

  input  logic [1:0] spill_stored_valid,
  input  logic [1:0][SLOT_W-1:0] spill_stored_slot,
  input  logic spill_reserved,

  output logic [SLOT_W-1:0] head_slot,
  output logic head_error,
  input  logic applied_match_head,
  input  logic operation0_valid,
  input  operation_t operation0,
  input  logic operation1_valid,
  input  operation_t operation1,
  input  logic reapply_ready,
  input  logic lane1_injected,
  output logic inject_next,
  output logic reapply_next,
  output logic inject_refill,
  output logic inject_reapply,

  input  logic refill_load,
  input  logic refill_answer,
  input  logic [SLOT_W-1:0] refill_slot,
  input  logic [ROW_W-1:0] refill_row,
  input  logic refill_port,
  input  logic refill_error,
  output logic refill_valid,
  output logic [SLOT_W-1:0] refill_write_slot,
  output logic [ROW_W-1:0] refill_write_row,
  output logic refill_write_port,
  output logic refill_write_answer,
  output logic refill_write_error,
  output logic [BLOCK_DATA_W-1:0] refill_write_data,
  input  logic refill_issue,

  output logic empty
);

  // Refill buffer. The pins are captured every cycle into the entry after the last block, and
  // the valid bit only goes into a flop, so no input passes logic before its first flop. The
  // captured block counts one cycle later.
  logic [SLOT_W-1:0] buffer_slot_q [2];
  logic buffer_error_q [2];
  logic [BLOCK_DATA_W-1:0] buffer_data_q [2];
  logic arrived_q;
  logic read_q;
  logic write_q;
  logic land;
  logic [1:0] count_q;
  logic credit_q;

  assign land = write_q ^ arrived_q;

  always_ff @(posedge clk) begin
    if (32'(count_q) + 32'(arrived_q) < 2) begin
      buffer_slot_q[land] <= fill_rsp_slot;
      buffer_error_q[land] <= fill_rsp_error;
      buffer_data_q[land] <= fill_rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      count_q <= '0;
      credit_q <= 1'b0;
    end else begin
      arrived_q <= fill_rsp_valid;
      write_q <= land;
      if (refill_issue) begin
        read_q <= !read_q;
      end
      count_q <= count_q + 2'(arrived_q) - 2'(refill_issue);
      credit_q <= refill_issue;
    end
  end

  assign fill_rsp_credit = credit_q;
  assign head_slot = buffer_slot_q[read_q];
  assign head_error = buffer_error_q[read_q];
  assign refill_write_data = buffer_data_q[read_q];

  // refill write, waiting for its banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
    end else if (refill_load) begin
      refill_valid <= 1'b1;
    end else if (refill_issue) begin
      refill_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_load) begin
      refill_write_slot <= refill_slot;
      refill_write_row <= refill_row;
      refill_write_port <= refill_port;
      refill_write_answer <= refill_answer;
      refill_write_error <= refill_error;
    end
  end

  // Take lane 1 for the buffer head or for a released held operation. The decision drops
  // req1_ready for the next cycle, in which the injected operation enters the accept register.
  // One injection is in flight at a time, so each decision sees the pointers it depends on.
  logic inject_refill_q;
  logic inject_reapply_q;
  logic staged_applied;
  logic refill_ready;
  logic decide;

  assign staged_applied = (operation0_valid && operation0.kind != KIND_HELD && operation0.slot == head_slot)
                       || (operation1_valid && operation1.kind != KIND_HELD && operation1.slot == head_slot);
  assign refill_ready = count_q != 2'd0 && !refill_valid && !applied_match_head && !staged_applied;
  assign decide = !(inject_refill_q || inject_reapply_q || lane1_injected) && (refill_ready || reapply_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_refill_q <= 1'b0;
      inject_reapply_q <= 1'b0;
    end else begin
      inject_refill_q <= decide && refill_ready;
      inject_reapply_q <= decide && !refill_ready;
    end
  end

  assign inject_next = decide;
  assign reapply_next = decide && !refill_ready;
  assign inject_refill = inject_refill_q;
  assign inject_reapply = inject_reapply_q;

  // refill requests
  logic [SLOTS-1:0] sent_q;
  logic [SLOTS-1:0] blocked;
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] chosen;
  logic [1:0] credits_q;
  logic [1:0] credits_next;
  logic request_valid_q;

  // Hold a slot's request while its block may still be in the spill buffer, reserved or stored.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      blocked[i] = spill_reserved
                || (spill_stored_valid[0] && spill_stored_slot[0] == SLOT_W'(i))
                || (spill_stored_valid[1] && spill_stored_slot[1] == SLOT_W'(i));
    end
    waiting = pending & ~sent_q & ~blocked;
  end

  // Pick the lowest waiting slot in two steps of eight, to keep the priority chain short.
  logic [63:0] waiting_all;
  logic [7:0] group_any;
  logic [7:0] group_bits;
  logic [2:0] group;
  logic [2:0] member;
  logic [SLOT_W-1:0] pick_slot;

  // Return the index of the lowest set bit of eight
  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 3'(i);
      end
    end
  endfunction

  always_comb begin
    waiting_all = 64'(waiting);
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |waiting_all[g*8 +: 8];
    end
    group = lowest(group_any);
    group_bits = waiting_all[group*8 +: 8];
    member = lowest(group_bits);
    pick_slot = {group, member};
    chosen = '0;
    chosen[pick_slot] = 1'b1;
  end

  // Pick a slot in one cycle and look up its block in the next. The credit is spent at the pick.
  logic pick;
  logic pick_q;
  logic [SLOT_W-1:0] pick_slot_q;

  assign pick = |waiting && credits_q != 2'd0;
  assign credits_next = credits_q - 2'(pick) + 2'(fill_req_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
      credits_q <= 2'd2;
      pick_q <= 1'b0;
      request_valid_q <= 1'b0;
      fill_req_slot <= '0;
      fill_req_block <= '0;
    end else begin
      sent_q <= pending & (sent_q | (pick ? chosen : '0));
      credits_q <= credits_next;
      pick_q <= pick;
      request_valid_q <= pick_q;
      if (pick_q) begin
        fill_req_slot <= pick_slot_q;
        fill_req_block <= lookup_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_slot_q <= pick_slot;
    end
  end

  assign lookup_slot = pick_slot_q;

  assign fill_req_valid = request_valid_q;
  assign empty = count_q == 2'd0 && !arrived_q && !refill_valid && !inject_refill_q && !inject_reapply_q && !pick_q;

  // check buffer and credit counts
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!fill_rsp_valid || 32'(count_q) + 32'(arrived_q) < 2) else $error("refill buffer overflow");
      assert (credits_q <= 2'd2) else $error("refill request credit overflow");
    end
  end

endmodule
