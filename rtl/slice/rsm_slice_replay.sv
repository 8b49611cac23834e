// Replay queue
module rsm_slice_replay
  import rsm_slice_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic clk,
  input  logic rst_n,

  input  logic operation0_valid,
  input  logic operation1_valid,
  input  logic write0,
  input  operation_t write0_operation,
  input  logic write1,
  input  operation_t write1_operation,

  output logic candidate_valid,
  output operation_t candidate,
  input  logic candidate_issue,
  output logic second_valid,
  output operation_t second,
  input  logic second_issue,

  output logic reapply_ready,
  input  logic reapply_next,
  input  logic reapply_read,
  output operation_t reapply,

  input  logic [SLOT_W-1:0] lane0_slot,
  input  logic [SLOT_W-1:0] lane1_slot,
  input  logic park1,
  input  logic release1,
  output logic held_match0,
  output logic held_match1,

  input  logic [SLOT_W-1:0] operation0_slot,
  input  logic [SLOT_W-1:0] operation1_slot,
  output logic applied_match0,
  output logic applied_match1,
  input  logic [SLOT_W-1:0] fill_slot,
  output logic applied_match_fill,

  output logic [$clog2(ENTRIES+1)-1:0] occupancy
);

  localparam int OCCUPANCY_W = $clog2(ENTRIES + 1);

  operation_t entry_q [ENTRIES];
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] parked_q;

  // Bit i * ENTRIES + j, for i < j only: entry j was written after entry i
  logic [ENTRIES*ENTRIES-1:0] younger_q;

  // The two oldest applied entries are kept in head registers, so that the schedule stage
  // starts from flops. Two read ports find the next two oldest entries, so that both heads
  // can be refilled in the cycle in which both issue. The first port also serves a reapply.
  logic head_valid_q;
  operation_t head_q;
  logic [ENTRIES-1:0] head_select_q;
  logic second_valid_q;
  operation_t second_q;
  logic [ENTRIES-1:0] second_select_q;
  logic [ENTRIES-1:0] reapply_select_q;

  kind_e entry_kind [ENTRIES];
  logic [SLOT_W-1:0] entry_slot [ENTRIES];
  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] applied;
  logic [ENTRIES-1:0] rest;
  logic [ENTRIES-1:0] third_select;
  logic [ENTRIES-1:0] fourth_select;
  operation_t fourth_operation;
  logic [ENTRIES-1:0] reapply_select;
  logic [ENTRIES-1:0] read_select;
  operation_t read_operation;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;
  logic [ENTRIES-1:0] place0;
  logic [ENTRIES-1:0] place1;
  logic [ENTRIES-1:0] match_lane0;
  logic [ENTRIES-1:0] match_lane1;
  logic parked_in0;
  logic parked_in1;
  logic applied0;
  logic applied1;

  // Return the kind of an entry
  function automatic kind_e kind_of(input operation_t operation);
    kind_of = operation.kind;
  endfunction

  // Return the slot of an entry
  function automatic logic [SLOT_W-1:0] slot_of(input operation_t operation);
    slot_of = operation.slot;
  endfunction

  // Tell whether entry j is older than entry i
  function automatic logic older(input logic [ENTRIES*ENTRIES-1:0] younger, input int j, input int i);
    if (j < i) begin
      older = younger[j*ENTRIES+i];
    end else begin
      older = !younger[i*ENTRIES+j];
    end
  endfunction

  // Select the oldest entry of a mask
  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] mask, input logic [ENTRIES*ENTRIES-1:0] younger);
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = mask[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && mask[j] && older(younger, j, i)) begin
          oldest[i] = 1'b0;
        end
      end
    end
  endfunction

  // classify entries
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_kind[i] = kind_of(entry_q[i]);
      entry_slot[i] = slot_of(entry_q[i]);
      held[i] = valid_q[i] && entry_kind[i] == KIND_HELD;
      applied[i] = valid_q[i] && entry_kind[i] != KIND_HELD;
      match_lane0[i] = entry_slot[i] == lane0_slot;
      match_lane1[i] = entry_slot[i] == lane1_slot;
    end
  end

  // slot lookups
  always_comb begin
    held_match0 = 1'b0;
    held_match1 = 1'b0;
    applied_match0 = 1'b0;
    applied_match1 = 1'b0;
    applied_match_fill = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      held_match0 = held_match0 || (held[i] && match_lane0[i]);
      held_match1 = held_match1 || (held[i] && match_lane1[i]);
      applied_match0 = applied_match0 || (applied[i] && entry_slot[i] == operation0_slot);
      applied_match1 = applied_match1 || (applied[i] && entry_slot[i] == operation1_slot);
      applied_match_fill = applied_match_fill || (applied[i] && entry_slot[i] == fill_slot);
    end
  end

  // read ports
  assign rest = applied & ~head_select_q & ~second_select_q;
  assign third_select = oldest(rest, younger_q);
  assign fourth_select = oldest(rest & ~third_select, younger_q);
  assign reapply_select = oldest(held & ~parked_q, younger_q);
  assign reapply_ready = |(held & ~parked_q);
  assign read_select = reapply_read ? reapply_select_q : third_select;

  always_comb begin
    read_operation = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_select[i]) begin
        read_operation = read_operation | entry_q[i];
      end
    end
  end

  always_comb begin
    fourth_operation = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (fourth_select[i]) begin
        fourth_operation = fourth_operation | entry_q[i];
      end
    end
  end

  assign reapply = read_operation;

  // The heads are not offered while the read port serves a reapply.
  assign candidate_valid = head_valid_q && !reapply_read;
  assign candidate = head_q;
  assign second_valid = second_valid_q && !reapply_read;
  assign second = second_q;

  // Place both schedule stage operations in free entries before the grant is known. Only the
  // valid bits wait for the grant, which keeps it off the wide write enables.
  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        second_free = first_free;
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
    place0 = operation0_valid ? first_free : '0;
    place1 = operation1_valid ? (operation0_valid ? second_free : first_free) : '0;
  end

  // Apply this cycle's park and release events to operations entering the queue. While a slot
  // has held operations, only a reapplied pop in lane 1 can park it again.
  assign parked_in0 = (write0_operation.parked && !(release1 && write0_operation.slot == lane1_slot))
                   || (park1 && write0_operation.slot == lane1_slot);
  assign parked_in1 = (write1_operation.parked && !(release1 && write1_operation.slot == lane1_slot))
                   || (park1 && write1_operation.slot == lane1_slot);

  // entry storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (place0[i]) begin
        entry_q[i] <= write0_operation;
      end else if (place1[i]) begin
        entry_q[i] <= write1_operation;
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      parked_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (place0[i]) begin
          valid_q[i] <= write0;
          parked_q[i] <= parked_in0;
        end else if (place1[i]) begin
          valid_q[i] <= write1;
          parked_q[i] <= parked_in1;
        end else begin
          if ((candidate_issue && head_select_q[i]) || (second_issue && second_select_q[i]) || (reapply_read && reapply_select_q[i])) begin
            valid_q[i] <= 1'b0;
          end
          if (release1 && match_lane1[i]) begin
            parked_q[i] <= 1'b0;
          end
          if (park1 && match_lane1[i]) begin
            parked_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Refill the heads in age order from the heads that stay, the two oldest other stored
  // entries and the operations written in this cycle. A written operation joins only when no
  // stored entry that cannot be read now is older.
  logic keep_head;
  logic keep_second;
  logic keep_one;
  logic third_ok;
  logic fourth_ok;
  logic tail_ok;
  logic join0;
  logic join1;

  assign applied0 = write0 && write0_operation.kind != KIND_HELD;
  assign applied1 = write1 && write1_operation.kind != KIND_HELD;
  assign keep_head = head_valid_q && !candidate_issue;
  assign keep_second = second_valid_q && !second_issue;
  assign keep_one = keep_head || keep_second;
  assign third_ok = |rest && !reapply_read;
  assign fourth_ok = third_ok && |(rest & ~third_select);
  assign tail_ok = !(|rest) || (!reapply_read && !(|(rest & ~third_select & ~fourth_select)));
  assign join0 = applied0 && tail_ok;
  assign join1 = applied1 && tail_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_select_q <= '0;
    end else if (keep_head) begin
      head_valid_q <= 1'b1;
    end else if (keep_second) begin
      head_valid_q <= 1'b1;
      head_select_q <= second_select_q;
    end else if (third_ok) begin
      head_valid_q <= 1'b1;
      head_select_q <= third_select;
    end else if (join0) begin
      head_valid_q <= 1'b1;
      head_select_q <= place0;
    end else if (join1) begin
      head_valid_q <= 1'b1;
      head_select_q <= place1;
    end else begin
      head_valid_q <= 1'b0;
      head_select_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!keep_head) begin
      if (keep_second) begin
        head_q <= second_q;
      end else if (third_ok) begin
        head_q <= read_operation;
      end else if (join0) begin
        head_q <= write0_operation;
      end else if (join1) begin
        head_q <= write1_operation;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid_q <= 1'b0;
      second_select_q <= '0;
    end else if (keep_head && keep_second) begin
      second_valid_q <= 1'b1;
    end else if (keep_one && third_ok) begin
      second_valid_q <= 1'b1;
      second_select_q <= third_select;
    end else if (keep_one && join0) begin
      second_valid_q <= 1'b1;
      second_select_q <= place0;
    end else if (keep_one && join1) begin
      second_valid_q <= 1'b1;
      second_select_q <= place1;
    end else if (fourth_ok) begin
      second_valid_q <= 1'b1;
      second_select_q <= fourth_select;
    end else if (third_ok && join0) begin
      second_valid_q <= 1'b1;
      second_select_q <= place0;
    end else if ((third_ok || join0) && join1) begin
      second_valid_q <= 1'b1;
      second_select_q <= place1;
    end else begin
      second_valid_q <= 1'b0;
      second_select_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!(keep_head && keep_second)) begin
      if (keep_one && third_ok) begin
        second_q <= read_operation;
      end else if (keep_one && join0) begin
        second_q <= write0_operation;
      end else if (!keep_one && fourth_ok) begin
        second_q <= fourth_operation;
      end else if (third_ok && join0) begin
        second_q <= write0_operation;
      end else if (join1) begin
        second_q <= write1_operation;
      end
    end
  end

  // reapply choice, one cycle ahead of the read
  always_ff @(posedge clk) begin
    if (reapply_next) begin
      reapply_select_q <= reapply_select;
    end
  end

  // Count entries from the valid bits, so that the credit does not wait for this cycle's grant.
  always_comb begin
    occupancy = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      occupancy = occupancy + OCCUPANCY_W'(valid_q[i]);
    end
  end

  // age order
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if ((place0[i] || place1[i]) && (place0[j] || place1[j])) begin
          younger_q[i*ENTRIES+j] <= place0[i];
        end else if (place0[i] || place1[i]) begin
          younger_q[i*ENTRIES+j] <= 1'b0;
        end else if (place0[j] || place1[j]) begin
          younger_q[i*ENTRIES+j] <= 1'b1;
        end
      end
    end
  end

  // check overflow and head
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!write0 || |place0) else $error("replay queue overflow");
      assert (!write1 || |place1) else $error("replay queue overflow");
      assert (!head_valid_q || |(head_select_q & applied)) else $error("replay head lost");
      assert (!second_valid_q || (head_valid_q && |(second_select_q & applied))) else $error("replay second head lost");
      assert (!reapply_read || |(reapply_select_q & held)) else $error("reapply entry lost");
    end
  end

endmodule
