// Accept registers and request credits
module rsm_slice_accept
  import rsm_slice_pkg::*;
#(
  parameter int REPLAY = 16,
  parameter int RESPONSES = 7
) (
  input  logic clk,
  input  logic rst_n,

  input  logic req0_valid,
  output logic req0_ready,
  input  logic [1:0] req0_op,
  input  logic req0_first,
  input  logic [SLOT_W-1:0] req0_slot,
  input  logic [ENTRY_W-1:0] req0_entry0,
  input  logic [ENTRY_W-1:0] req0_entry1,
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [1:0] req1_op,
  input  logic req1_first,
  input  logic [SLOT_W-1:0] req1_slot,
  input  logic [ENTRY_W-1:0] req1_entry0,
  input  logic [ENTRY_W-1:0] req1_entry1,

  input  logic enable,

  input  logic inject_next,
  input  logic inject_refill,
  input  logic [SLOT_W-1:0] refill_slot,
  input  logic refill_error,
  input  logic inject_reapply,
  input  operation_t reapply,

  input  logic [$clog2(REPLAY+1)-1:0] replay_occupancy,
  input  logic operation0_valid,
  input  logic operation1_valid,
  input  logic consume0,
  input  logic consume1,

  output logic lane0_valid,
  output request_t lane0,
  output logic lane1_valid,
  output request_t lane1,

  output logic [1:0] accepted,
  output logic outstanding
);

  localparam int OUTSTANDING_W = $clog2(RESPONSES + 1);

  logic ready0_q;
  logic ready1_q;
  logic take0;
  logic take1;
  logic pop0;
  logic pop1;
  logic [OUTSTANDING_W-1:0] outstanding0_q;
  logic [OUTSTANDING_W-1:0] outstanding1_q;
  logic [OUTSTANDING_W-1:0] outstanding0_next;
  logic [OUTSTANDING_W-1:0] outstanding1_next;
  logic [5:0] replay_demand;
  logic replay_room;
  logic room;

  assign take0 = req0_valid && ready0_q;
  assign take1 = req1_valid && ready1_q;

  // Both ports name one slot: port 1's operation moves to lane 0 and is applied one cycle
  // after port 0's, and both ports pause for that cycle. This keeps one update in the
  // pointer loop.
  logic defer;
  logic defer_q;
  logic lane1_valid_q;

  assign defer = take0 && take1 && req0_slot == req1_slot;
  assign pop0 = take0 && req0_op == OP_POP;
  assign pop1 = take1 && req1_op == OP_POP;

  // accept registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_valid <= 1'b0;
      lane1_valid_q <= 1'b0;
      defer_q <= 1'b0;
    end else begin
      lane0_valid <= take0 || defer_q;
      lane1_valid_q <= take1 || inject_refill || inject_reapply;
      defer_q <= defer;
    end
  end

  assign lane1_valid = lane1_valid_q && !defer_q;

  always_ff @(posedge clk) begin
    if (defer_q) begin
      lane0 <= lane1;
    end else if (take0) begin
      lane0.source <= SOURCE_PORT;
      lane0.op <= req0_op;
      lane0.first <= req0_first;
      lane0.port <= 1'b0;
      lane0.slot <= req0_slot;
      lane0.error <= 1'b0;
      lane0.entry0 <= req0_entry0;
      lane0.entry1 <= req0_entry1;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_refill) begin
      lane1.source <= SOURCE_REFILL;
      lane1.slot <= refill_slot;
      lane1.error <= refill_error;
    end else if (inject_reapply) begin
      lane1.source <= SOURCE_REAPPLY;
      lane1.op <= reapply.op;
      lane1.first <= reapply.first;
      lane1.port <= reapply.port;
      lane1.slot <= reapply.slot;
      lane1.entry0 <= reapply.entry0;
      lane1.entry1 <= reapply.entry1;
    end else if (take1) begin
      lane1.source <= SOURCE_PORT;
      lane1.op <= req1_op;
      lane1.first <= req1_first;
      lane1.port <= 1'b1;
      lane1.slot <= req1_slot;
      lane1.entry0 <= req1_entry0;
      lane1.entry1 <= req1_entry1;
    end
  end

  // Count pops that are not yet answered and taken, parked and held pops included.
  assign outstanding0_next = outstanding0_q + OUTSTANDING_W'(pop0) - OUTSTANDING_W'(consume0);
  assign outstanding1_next = outstanding1_q + OUTSTANDING_W'(pop1) - OUTSTANDING_W'(consume1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding0_q <= '0;
      outstanding1_q <= '0;
    end else begin
      outstanding0_q <= outstanding0_next;
      outstanding1_q <= outstanding1_next;
    end
  end

  // Leave room in the replay queue for every operation in the accept, pointer and schedule
  // stages and for two more, because req_ready takes effect one cycle late. The sums over
  // registers are formed first and the late handshakes only select among them.
  assign replay_demand = 6'(replay_occupancy) + 6'(lane0_valid) + 6'(lane1_valid_q)
                       + 6'(operation0_valid) + 6'(operation1_valid) + 6'd2;

  always_comb begin
    case ({take0, take1})
      2'b11: replay_room = replay_demand <= 6'(REPLAY - 2);
      2'b10: replay_room = replay_demand <= 6'(REPLAY - 1);
      2'b01: replay_room = replay_demand <= 6'(REPLAY - 1);
      default: replay_room = replay_demand <= 6'(REPLAY);
    endcase
  end

  // Return whether a port's pops in flight leave room for one more answer
  function automatic logic answer_room(input logic [OUTSTANDING_W-1:0] count, input logic pop, input logic consume);
    case ({pop, consume})
      2'b10: answer_room = count < OUTSTANDING_W'(RESPONSES - 1);
      2'b01: answer_room = 1'b1;
      default: answer_room = count < OUTSTANDING_W'(RESPONSES);
    endcase
  endfunction

  assign room = replay_room
             && answer_room(outstanding0_q, pop0, consume0)
             && answer_room(outstanding1_q, pop1, consume1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready0_q <= 1'b0;
      ready1_q <= 1'b0;
    end else begin
      ready0_q <= enable && room && !defer;
      ready1_q <= enable && room && !defer && !inject_next;
    end
  end

  assign req0_ready = ready0_q;
  assign req1_ready = ready1_q;
  assign accepted = 2'(take0) + 2'(take1);
  assign outstanding = outstanding0_q != '0 || outstanding1_q != '0;

  // check the response credit
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop0 && !consume0 && outstanding0_q == OUTSTANDING_W'(RESPONSES))) else $error("response credit overflow");
      assert (!(pop1 && !consume1 && outstanding1_q == OUTSTANDING_W'(RESPONSES))) else $error("response credit overflow");
    end
  end

endmodule
