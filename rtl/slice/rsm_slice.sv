// Ray stack slice
module rsm_slice
  import rsm_slice_pkg::*;
#(
  parameter int SLOTS = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic trv_req0_valid,
  output logic trv_req0_ready,
  input  logic [1:0] trv_req0_op,
  input  logic trv_req0_first,
  input  logic [5:0] trv_req0_slot,
  input  logic [63:0] trv_req0_entry0,
  input  logic [63:0] trv_req0_entry1,
  input  logic trv_req1_valid,
  output logic trv_req1_ready,
  input  logic [1:0] trv_req1_op,
  input  logic trv_req1_first,
  input  logic [5:0] trv_req1_slot,
  input  logic [63:0] trv_req1_entry0,
  input  logic [63:0] trv_req1_entry1,

  output logic trv_rsp0_valid,
  input  logic trv_rsp0_ready,
  output logic [5:0] trv_rsp0_slot,
  output logic [1:0] trv_rsp0_status,
  output logic [63:0] trv_rsp0_entry,
  output logic trv_rsp1_valid,
  input  logic trv_rsp1_ready,
  output logic [5:0] trv_rsp1_slot,
  output logic [1:0] trv_rsp1_status,
  output logic [63:0] trv_rsp1_entry,

  input  logic cfg_enable,
  input  logic [4:0] cfg_blocks,
  input  logic cfg_flush,

  output logic spill_valid,
  output logic [5:0] spill_slot,
  output logic [3:0] spill_block,
  output logic [255:0] spill_data,
  input  logic spill_credit,

  output logic fill_req_valid,
  output logic [5:0] fill_req_slot,
  output logic [3:0] fill_req_block,
  input  logic fill_req_credit,

  input  logic fill_rsp_valid,
  input  logic [5:0] fill_rsp_slot,
  input  logic fill_rsp_error,
  input  logic [255:0] fill_rsp_data,
  output logic fill_rsp_credit,

  output logic idle,
  output logic [1:0] evt_ops,
  output logic evt_spill,
  output logic evt_drop,
  output logic [1:0] evt_restart,
  output logic evt_conflict
);

  localparam int DEPTH = 4 * (256 / SLOTS);
  localparam int REPLAY = 16;
  localparam int RESPONSE_BUFFER = 6;

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  // configuration and credit inputs
  logic enable_q;
  logic [SPILLED_W-1:0] blocks_q;
  logic flush_q;
  logic spill_credit_q;
  logic fill_req_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      blocks_q <= '0;
      flush_q <= 1'b0;
      spill_credit_q <= 1'b0;
      fill_req_credit_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      blocks_q <= cfg_blocks;
      flush_q <= cfg_flush;
      spill_credit_q <= spill_credit;
      fill_req_credit_q <= fill_req_credit;
    end
  end

  // accept stage
  logic lane0_valid;
  request_t lane0;
  logic lane1_valid;
  request_t lane1;
  logic [1:0] accepted;
  logic outstanding;
  logic inject_next;
  logic inject_refill;
  logic inject_reapply;
  logic [SLOT_W-1:0] head_slot;
  logic head_error;
  logic [$clog2(REPLAY+1)-1:0] replay_occupancy;
  logic operation0_valid;
  operation_t operation0;
  logic operation1_valid;
  operation_t operation1;
  logic consume0;
  logic consume1;
  logic candidate_valid;
  operation_t candidate;
  operation_t reapply;
  logic reapply_next;

  rsm_slice_accept #(
    .REPLAY(REPLAY),
    .RESPONSES(RESPONSE_BUFFER + 1)
  ) u_accept (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(trv_req0_valid),
    .req0_ready(trv_req0_ready),
    .req0_op(trv_req0_op),
    .req0_first(trv_req0_first),
    .req0_slot(trv_req0_slot),
    .req0_entry0(trv_req0_entry0),
    .req0_entry1(trv_req0_entry1),
    .req1_valid(trv_req1_valid),
    .req1_ready(trv_req1_ready),
    .req1_op(trv_req1_op),
    .req1_first(trv_req1_first),
    .req1_slot(trv_req1_slot),
    .req1_entry0(trv_req1_entry0),
    .req1_entry1(trv_req1_entry1),
    .enable(enable_q),
    .inject_next(inject_next),
    .inject_refill(inject_refill),
    .refill_slot(head_slot),
    .refill_error(head_error),
    .inject_reapply(inject_reapply),
    .reapply(reapply),
    .replay_occupancy(replay_occupancy),
    .operation0_valid(operation0_valid),
    .operation1_valid(operation1_valid),
    .consume0(consume0),
    .consume1(consume1),
    .lane0_valid(lane0_valid),
    .lane0(lane0),
    .lane1_valid(lane1_valid),
    .lane1(lane1),
    .accepted(accepted),
    .outstanding(outstanding)
  );

  // pointer stage
  logic [1:0] spill_free;
  logic replay_held0;
  logic replay_held1;
  logic [1:0] spill_reserve;
  logic [1:0] drop_count;
  logic park1;
  logic release1;
  logic refill_load;
  logic refill_answer;
  logic [SLOT_W-1:0] refill_slot;
  logic [ROW_W-1:0] refill_row;
  logic refill_port;
  logic refill_error;
  logic [SLOTS-1:0] pending;
  logic [SLOT_W-1:0] lookup_slot;
  logic [BLOCK_W-1:0] lookup_block;

  rsm_slice_pointer #(
    .SLOTS(SLOTS),
    .DEPTH(DEPTH)
  ) u_pointer (
    .clk(clk),
    .rst_n(rst_n),
    .lane0_valid(lane0_valid),
    .lane0(lane0),
    .lane1_valid(lane1_valid),
    .lane1(lane1),
    .blocks(blocks_q),
    .flush(flush_q),
    .spill_free(spill_free),
    .replay_held0(replay_held0),
    .replay_held1(replay_held1),
    .operation0_valid(operation0_valid),
    .operation0(operation0),
    .operation1_valid(operation1_valid),
    .operation1(operation1),
    .spill_reserve(spill_reserve),
    .drop_count(drop_count),
    .park1(park1),
    .release1(release1),
    .refill_load(refill_load),
    .refill_answer(refill_answer),
    .refill_slot(refill_slot),
    .refill_row(refill_row),
    .refill_port(refill_port),
    .refill_error(refill_error),
    .pending(pending),
    .lookup_slot(lookup_slot),
    .lookup_block(lookup_block)
  );

  // replay queue
  logic write0;
  logic write1;
  logic candidate_issue;
  logic second_valid;
  operation_t second;
  logic second_issue;
  logic reapply_ready;
  logic applied_match0;
  logic applied_match1;
  logic applied_match_head;

  rsm_slice_replay #(
    .ENTRIES(REPLAY)
  ) u_replay (
    .clk(clk),
    .rst_n(rst_n),
    .operation0_valid(operation0_valid),
    .operation1_valid(operation1_valid),
    .write0(write0),
    .write0_operation(operation0),
    .write1(write1),
    .write1_operation(operation1),
    .candidate_valid(candidate_valid),
    .candidate(candidate),
    .candidate_issue(candidate_issue),
    .second_valid(second_valid),
    .second(second),
    .second_issue(second_issue),
    .reapply_ready(reapply_ready),
    .reapply_next(reapply_next),
    .reapply_read(inject_reapply),
    .reapply(reapply),
    .lane0_slot(lane0.slot),
    .lane1_slot(lane1.slot),
    .park1(park1),
    .release1(release1),
    .held_match0(replay_held0),
    .held_match1(replay_held1),
    .operation0_slot(operation0.slot),
    .operation1_slot(operation1.slot),
    .applied_match0(applied_match0),
    .applied_match1(applied_match1),
    .fill_slot(head_slot),
    .applied_match_fill(applied_match_head),
    .occupancy(replay_occupancy)
  );

  // schedule stage
  logic refill_valid;
  logic [SLOT_W-1:0] refill_write_slot;
  logic [ROW_W-1:0] refill_write_row;
  logic refill_write_port;
  logic refill_write_answer;
  logic refill_write_error;
  logic [BLOCK_DATA_W-1:0] refill_write_data;
  logic refill_issue;
  logic conflict;
  logic finish_valid;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][7:0] bank_address;
  logic [3:0][ENTRY_W-1:0] bank_data;
  logic [3:0][ENTRY_W-1:0] read_data;
  logic [1:0] memory_response_valid;
  marker_t [1:0] memory_response;
  logic memory_spill_valid;
  logic [SLOT_W-1:0] memory_spill_slot;
  logic [BLOCK_W-1:0] memory_spill_block;

  rsm_slice_schedule #(
    .DEPTH(DEPTH)
  ) u_schedule (
    .clk(clk),
    .rst_n(rst_n),
    .candidate_valid(candidate_valid),
    .candidate(candidate),
    .candidate_issue(candidate_issue),
    .second_valid(second_valid),
    .second(second),
    .second_issue(second_issue),
    .refill_valid(refill_valid),
    .refill_slot(refill_write_slot),
    .refill_row(refill_write_row),
    .refill_port(refill_write_port),
    .refill_answer(refill_write_answer),
    .refill_error(refill_write_error),
    .refill_data(refill_write_data),
    .refill_issue(refill_issue),
    .operation0_valid(operation0_valid),
    .operation0(operation0),
    .applied_match0(applied_match0),
    .operation1_valid(operation1_valid),
    .operation1(operation1),
    .applied_match1(applied_match1),
    .write0(write0),
    .write1(write1),
    .conflict(conflict),
    .finish_valid(finish_valid),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_data(bank_data),
    .memory_response_valid(memory_response_valid),
    .memory_response(memory_response),
    .memory_spill_valid(memory_spill_valid),
    .memory_spill_slot(memory_spill_slot),
    .memory_spill_block(memory_spill_block)
  );

  // memory stage
  for (genvar k = 0; k < 4; k++) begin : g_bank
    rsm_sram_256x64 u_bank (
      .clk(clk),
      .enable(bank_enable[k]),
      .write(bank_write[k]),
      .address(bank_address[k]),
      .write_data(bank_data[k]),
      .read_data(read_data[k])
    );
  end

  // return stage
  logic [1:0] response_valid;
  response_t [1:0] response;
  logic return_spill_valid;
  logic [SLOT_W-1:0] return_spill_slot;
  logic [BLOCK_W-1:0] return_spill_block;
  logic [BLOCK_DATA_W-1:0] return_spill_data;
  logic [1:0] restart_count;

  rsm_slice_return u_return (
    .clk(clk),
    .rst_n(rst_n),
    .memory_response_valid(memory_response_valid),
    .memory_response(memory_response),
    .memory_spill_valid(memory_spill_valid),
    .memory_spill_slot(memory_spill_slot),
    .memory_spill_block(memory_spill_block),
    .memory_direct_data(bank_data[3]),
    .read_data(read_data),
    .response_valid(response_valid),
    .response(response),
    .spill_valid(return_spill_valid),
    .spill_slot(return_spill_slot),
    .spill_block(return_spill_block),
    .spill_data(return_spill_data)
  );

  assign restart_count = 2'(response_valid[0] && response[0].status == STATUS_RESTART)
                       + 2'(response_valid[1] && response[1].status == STATUS_RESTART);

  // respond stage
  logic response_empty0;
  logic response_empty1;

  rsm_slice_response #(
    .BUFFER(RESPONSE_BUFFER)
  ) u_response0 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(response_valid[0]),
    .in(response[0]),
    .rsp_ready(trv_rsp0_ready),
    .rsp_valid(trv_rsp0_valid),
    .rsp_slot(trv_rsp0_slot),
    .rsp_status(trv_rsp0_status),
    .rsp_entry(trv_rsp0_entry),
    .consume(consume0),
    .empty(response_empty0)
  );

  rsm_slice_response #(
    .BUFFER(RESPONSE_BUFFER)
  ) u_response1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(response_valid[1]),
    .in(response[1]),
    .rsp_ready(trv_rsp1_ready),
    .rsp_valid(trv_rsp1_valid),
    .rsp_slot(trv_rsp1_slot),
    .rsp_status(trv_rsp1_status),
    .rsp_entry(trv_rsp1_entry),
    .consume(consume1),
    .empty(response_empty1)
  );

  // spill unit
  logic [1:0] spill_stored_valid;
  logic [1:0][SLOT_W-1:0] spill_stored_slot;
  logic spill_reserved;
  logic spill_empty;

  rsm_slice_spill u_spill (
    .clk(clk),
    .rst_n(rst_n),
    .reserve(spill_reserve),
    .write_valid(return_spill_valid),
    .write_slot(return_spill_slot),
    .write_block(return_spill_block),
    .write_data(return_spill_data),
    .credit(spill_credit_q),
    .spill_valid(spill_valid),
    .spill_slot(spill_slot),
    .spill_block(spill_block),
    .spill_data(spill_data),
    .free(spill_free),
    .stored_valid(spill_stored_valid),
    .stored_slot(spill_stored_slot),
    .reserved_any(spill_reserved),
    .empty(spill_empty)
  );

  // refill unit
  logic refill_empty;
  logic lane1_injected;

  assign lane1_injected = lane1_valid && lane1.source != SOURCE_PORT;

  rsm_slice_refill #(
    .SLOTS(SLOTS)
  ) u_refill (
    .clk(clk),
    .rst_n(rst_n),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_slot(fill_rsp_slot),
    .fill_rsp_error(fill_rsp_error),
    .fill_rsp_data(fill_rsp_data),
    .fill_rsp_credit(fill_rsp_credit),
    .fill_req_credit(fill_req_credit_q),
    .fill_req_valid(fill_req_valid),
    .fill_req_slot(fill_req_slot),
    .fill_req_block(fill_req_block),
    .pending(pending),
    .lookup_slot(lookup_slot),
    .lookup_block(lookup_block),
    .spill_stored_valid(spill_stored_valid),
    .spill_stored_slot(spill_stored_slot),
    .spill_reserved(spill_reserved),
    .head_slot(head_slot),
    .head_error(head_error),
    .applied_match_head(applied_match_head),
    .operation0_valid(operation0_valid),
    .operation0(operation0),
    .operation1_valid(operation1_valid),
    .operation1(operation1),
    .reapply_ready(reapply_ready),
    .lane1_injected(lane1_injected),
    .inject_next(inject_next),
    .reapply_next(reapply_next),
    .inject_refill(inject_refill),
    .inject_reapply(inject_reapply),
    .refill_load(refill_load),
    .refill_answer(refill_answer),
    .refill_slot(refill_slot),
    .refill_row(refill_row),
    .refill_port(refill_port),
    .refill_error(refill_error),
    .refill_valid(refill_valid),
    .refill_write_slot(refill_write_slot),
    .refill_write_row(refill_write_row),
    .refill_write_port(refill_write_port),
    .refill_write_answer(refill_write_answer),
    .refill_write_error(refill_write_error),
    .refill_write_data(refill_write_data),
    .refill_issue(refill_issue),
    .empty(refill_empty)
  );

  // events and idle
  logic busy;

  assign busy = lane0_valid || lane1_valid || operation0_valid || operation1_valid
             || replay_occupancy != '0 || finish_valid || !refill_empty || bank_enable != 4'b0000
             || memory_response_valid != 2'b00 || memory_spill_valid
             || response_valid != 2'b00 || return_spill_valid
             || !response_empty0 || !response_empty1 || outstanding
             || !spill_empty || pending != '0 || fill_req_valid;

  rsm_slice_events u_events (
    .clk(clk),
    .rst_n(rst_n),
    .accepted(accepted),
    .drop_count(drop_count),
    .restart_count(restart_count),
    .conflict(conflict),
    .busy(busy),
    .evt_ops(evt_ops),
    .evt_drop(evt_drop),
    .evt_restart(evt_restart),
    .evt_conflict(evt_conflict),
    .idle(idle)
  );

  assign evt_spill = spill_valid;

endmodule
