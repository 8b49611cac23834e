// Bank scheduler
module rsm_slice_schedule
  import rsm_slice_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,

  input  logic candidate_valid,
  input  operation_t candidate,
  output logic candidate_issue,
  input  logic second_valid,
  input  operation_t second,
  output logic second_issue,

  input  logic refill_valid,
  input  logic [SLOT_W-1:0] refill_slot,
  input  logic [ROW_W-1:0] refill_row,
  input  logic refill_port,
  input  logic refill_answer,
  input  logic refill_error,
  input  logic [BLOCK_DATA_W-1:0] refill_data,
  output logic refill_issue,

  input  logic operation0_valid,
  input  operation_t operation0,
  input  logic applied_match0,
  input  logic operation1_valid,
  input  operation_t operation1,
  input  logic applied_match1,

  output logic write0,
  output logic write1,
  output logic conflict,
  output logic finish_valid,

  output logic [3:0] bank_enable,
  output logic [3:0] bank_write,
  output logic [3:0][7:0] bank_address,
  output logic [3:0][ENTRY_W-1:0] bank_data,

  output logic [1:0] memory_response_valid,
  output marker_t [1:0] memory_response,
  output logic memory_spill_valid,
  output logic [SLOT_W-1:0] memory_spill_slot,
  output logic [BLOCK_W-1:0] memory_spill_block
);

  localparam int ROWS = DEPTH / 4;
  localparam int ROW_BITS = $clog2(ROWS);

  // Return the bank address of a slot's row
  function automatic logic [7:0] address(input logic [SLOT_W-1:0] slot, input logic [ROW_W-1:0] row);
    if (ROWS == (1 << ROW_BITS)) begin
      address = 8'({slot, row[ROW_BITS-1:0]});
    end else begin
      address = 8'(slot * ROWS) + 8'(row);
    end
  endfunction

  // Return the banks that an operation needs in this cycle
  function automatic logic [3:0] banks_of(input operation_t operation, input logic finish);
    logic [3:0] pair;
    pair = (4'b0001 << operation.bank) | (operation.two ? (4'b0001 << (operation.bank + 2'd1)) : 4'b0000);
    case (operation.kind)
      KIND_POP_READ: banks_of = 4'b0001 << operation.bank;
      KIND_PUSH: banks_of = pair;
      KIND_PUSH_SPILL: banks_of = finish ? pair : 4'b1111;
      default: banks_of = 4'b0000;
    endcase
  endfunction

  // Return the response port that an operation needs
  function automatic logic [1:0] ports_of(input operation_t operation);
    if (operation.kind == KIND_POP_READ || operation.kind == KIND_POP_STATUS) begin
      ports_of = 2'b01 << operation.port;
    end else begin
      ports_of = 2'b00;
    end
  endfunction

  // Return the pop answer of an operation
  function automatic marker_t marker_of(input operation_t operation);
    marker_of.slot = operation.slot;
    marker_of.status = (operation.kind == KIND_POP_STATUS) ? operation.status : STATUS_NODE;
    marker_of.bank = operation.bank;
    marker_of.direct = 1'b0;
  endfunction

  // A push whose spill read was granted writes its entries from this register in the next
  // cycle, ahead of every other request.
  logic finish_valid_q;
  operation_t finish_q;

  logic [3:0] finish_banks;
  logic [3:0] refill_banks;
  logic [1:0] refill_ports;
  logic [3:0] candidate_banks;
  logic [1:0] candidate_ports;
  logic [3:0] banks0;
  logic [1:0] ports0;
  logic [3:0] banks1;
  logic [1:0] ports1;
  logic [3:0] used_banks0;
  logic [1:0] used_ports0;
  logic [3:0] used_banks1;
  logic [1:0] used_ports1;
  logic [3:0] used_banks2;
  logic [1:0] used_ports2;
  logic candidate_read;
  logic read0;
  logic read1;
  logic issuable0;
  logic issuable1;
  logic candidate_go;
  logic second_go;
  logic [3:0] second_banks;
  logic [1:0] second_ports;
  logic [3:0] used_banks3;
  logic [1:0] used_ports3;
  logic go0;
  logic go1;
  logic refill_go;

  always_comb begin
    finish_banks = finish_valid_q ? banks_of(finish_q, 1'b1) : 4'b0000;
    refill_banks = (refill_answer && !refill_error) ? 4'b1111 : 4'b0000;
    refill_ports = refill_answer ? (2'b01 << refill_port) : 2'b00;
    candidate_banks = banks_of(candidate, 1'b0);
    second_banks = banks_of(second, 1'b0);
    second_ports = ports_of(second);
    candidate_ports = ports_of(candidate);
    candidate_read = candidate.kind == KIND_PUSH_SPILL;
    banks0 = banks_of(operation0, 1'b0);
    ports0 = ports_of(operation0);
    read0 = operation0.kind == KIND_PUSH_SPILL;
    issuable0 = operation0_valid && operation0.kind != KIND_HELD;
    banks1 = banks_of(operation1, 1'b0);
    ports1 = ports_of(operation1);
    read1 = operation1.kind == KIND_PUSH_SPILL;
    issuable1 = operation1_valid && operation1.kind != KIND_HELD;
  end

  // Grant in priority order: finishing push, refill write, replay head, port 0 lane, port 1
  // lane, second replay head. An operation waits while an older one of its slot waits in the
  // replay queue or as a refill write. The two lanes never carry applied operations of one
  // slot, and operations behind a finishing push of their slot either meet it in a bank or
  // touch other entries.
  always_comb begin
    refill_go = refill_valid && !finish_valid_q;
    used_banks0 = finish_banks | (refill_go ? refill_banks : 4'b0000);
    used_ports0 = refill_go ? refill_ports : 2'b00;

    candidate_go = candidate_valid
                && !(refill_valid && refill_slot == candidate.slot)
                && (candidate_banks & used_banks0) == 4'b0000
                && (candidate_ports & used_ports0) == 2'b00;
    used_banks1 = used_banks0 | (candidate_go ? candidate_banks : 4'b0000);
    used_ports1 = used_ports0 | (candidate_go ? candidate_ports : 2'b00);

    go0 = issuable0
       && !applied_match0
       && !(refill_valid && refill_slot == operation0.slot)
       && (banks0 & used_banks1) == 4'b0000
       && (ports0 & used_ports1) == 2'b00;
    used_banks2 = used_banks1 | (go0 ? banks0 : 4'b0000);
    used_ports2 = used_ports1 | (go0 ? ports0 : 2'b00);

    go1 = issuable1
       && !applied_match1
       && !(refill_valid && refill_slot == operation1.slot)
       && (banks1 & used_banks2) == 4'b0000
       && (ports1 & used_ports2) == 2'b00;
    used_banks3 = used_banks2 | (go1 ? banks1 : 4'b0000);
    used_ports3 = used_ports2 | (go1 ? ports1 : 2'b00);

    // Only the head starts a spill read, so the second head never needs the finish register.
    second_go = second_valid
             && second.kind != KIND_PUSH_SPILL
             && !(candidate_valid && candidate.slot == second.slot)
             && !(refill_valid && refill_slot == second.slot)
             && (second_banks & used_banks3) == 4'b0000
             && (second_ports & used_ports3) == 2'b00;
  end

  // replay queue updates
  assign refill_issue = refill_go;
  assign candidate_issue = candidate_go;
  assign second_issue = second_go;
  assign write0 = operation0_valid && !go0;
  assign write1 = operation1_valid && !go1;
  assign conflict = write0 || write1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid_q <= 1'b0;
    end else begin
      finish_valid_q <= (candidate_go && candidate_read) || (go0 && read0) || (go1 && read1);
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_go && candidate_read) begin
      finish_q <= candidate;
    end else if (go0 && read0) begin
      finish_q <= operation0;
    end else if (go1 && read1) begin
      finish_q <= operation1;
    end
  end

  assign finish_valid = finish_valid_q;

  // bank commands
  logic [3:0] use_finish;
  logic [3:0] use_refill;
  logic [3:0] use_candidate;
  logic [3:0] use_second;
  logic [3:0] use0;
  logic [3:0] use1;
  logic [3:0] next_enable;
  logic [3:0] next_write;
  logic [3:0][7:0] next_address;
  logic [3:0][ENTRY_W-1:0] next_data;

  // Return the row that an operation accesses in a bank
  function automatic logic [ROW_W-1:0] row_of(input operation_t operation, input logic spill_read, input logic [1:0] bank);
    if (spill_read) begin
      row_of = operation.spill_row;
    end else if (operation.bank == bank) begin
      row_of = operation.row0;
    end else begin
      row_of = operation.row1;
    end
  endfunction

  always_comb begin
    use_finish = finish_banks;
    use_refill = refill_go ? refill_banks : 4'b0000;
    use_candidate = candidate_go ? candidate_banks : 4'b0000;
    use_second = second_go ? second_banks : 4'b0000;
    use0 = go0 ? banks0 : 4'b0000;
    use1 = go1 ? banks1 : 4'b0000;
    for (int k = 0; k < 4; k++) begin
      next_enable[k] = use_finish[k] || use_refill[k] || use_candidate[k] || use_second[k] || use0[k] || use1[k];
      next_write[k] = use_finish[k]
                   || use_refill[k]
                   || (use_candidate[k] && !candidate_read && candidate.kind != KIND_POP_READ)
                   || (use_second[k] && second.kind != KIND_POP_READ)
                   || (use0[k] && !read0 && operation0.kind != KIND_POP_READ)
                   || (use1[k] && !read1 && operation1.kind != KIND_POP_READ);
      next_address[k] = '0;
      next_data[k] = '0;
      if (use_finish[k]) begin
        next_address[k] = next_address[k] | address(finish_q.slot, row_of(finish_q, 1'b0, 2'(k)));
        next_data[k] = next_data[k] | ((finish_q.bank == 2'(k)) ? finish_q.entry0 : finish_q.entry1);
      end
      if (use_refill[k]) begin
        next_address[k] = next_address[k] | address(refill_slot, refill_row);
        next_data[k] = next_data[k] | refill_data[k*ENTRY_W +: ENTRY_W];
      end
      if (use_candidate[k]) begin
        next_address[k] = next_address[k] | address(candidate.slot, row_of(candidate, candidate_read, 2'(k)));
        next_data[k] = next_data[k] | ((candidate.bank == 2'(k)) ? candidate.entry0 : candidate.entry1);
      end
      if (use_second[k]) begin
        next_address[k] = next_address[k] | address(second.slot, row_of(second, 1'b0, 2'(k)));
        next_data[k] = next_data[k] | ((second.bank == 2'(k)) ? second.entry0 : second.entry1);
      end
      if (use0[k]) begin
        next_address[k] = next_address[k] | address(operation0.slot, row_of(operation0, read0, 2'(k)));
        next_data[k] = next_data[k] | ((operation0.bank == 2'(k)) ? operation0.entry0 : operation0.entry1);
      end
      if (use1[k]) begin
        next_address[k] = next_address[k] | address(operation1.slot, row_of(operation1, read1, 2'(k)));
        next_data[k] = next_data[k] | ((operation1.bank == 2'(k)) ? operation1.entry0 : operation1.entry1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 4'b0000;
    end else begin
      bank_enable <= next_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (next_enable[k]) begin
        bank_write[k] <= next_write[k];
        bank_address[k] <= next_address[k];
      end
      if (next_write[k]) begin
        bank_data[k] <= next_data[k];
      end
    end
  end

  // memory stage answers
  logic [1:0] next_response_valid;
  marker_t [1:0] next_response;

  // Return the answer that the refill write carries for its parked pop
  function automatic marker_t refill_marker(input logic [SLOT_W-1:0] slot, input logic error);
    refill_marker.slot = slot;
    refill_marker.status = error ? STATUS_RESTART : STATUS_NODE;
    refill_marker.bank = 2'd3;
    refill_marker.direct = !error;
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      next_response_valid[p] = 1'b0;
      next_response[p] = '0;
      if (refill_go && refill_ports[p]) begin
        next_response_valid[p] = 1'b1;
        next_response[p] = refill_marker(refill_slot, refill_error);
      end else if (candidate_go && candidate_ports[p]) begin
        next_response_valid[p] = 1'b1;
        next_response[p] = marker_of(candidate);
      end else if (go0 && ports0[p]) begin
        next_response_valid[p] = 1'b1;
        next_response[p] = marker_of(operation0);
      end else if (go1 && ports1[p]) begin
        next_response_valid[p] = 1'b1;
        next_response[p] = marker_of(operation1);
      end else if (second_go && second_ports[p]) begin
        next_response_valid[p] = 1'b1;
        next_response[p] = marker_of(second);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_response_valid <= 2'b00;
      memory_spill_valid <= 1'b0;
    end else begin
      memory_response_valid <= next_response_valid;
      memory_spill_valid <= (candidate_go && candidate_read) || (go0 && read0) || (go1 && read1);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (next_response_valid[p]) begin
        memory_response[p] <= next_response[p];
      end
    end
    if (candidate_go && candidate_read) begin
      memory_spill_slot <= candidate.slot;
      memory_spill_block <= candidate.block;
    end else if (go0 && read0) begin
      memory_spill_slot <= operation0.slot;
      memory_spill_block <= operation0.block;
    end else if (go1 && read1) begin
      memory_spill_slot <= operation1.slot;
      memory_spill_block <= operation1.block;
    end
  end

endmodule
