// Write-combining queue

module rsm_write_queue (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         stage_valid,
  input  logic [1:0]   stage_slice,
  input  logic [5:0]   stage_slot,
  input  logic [3:0]   stage_block,
  input  logic [255:0] stage_data,
  output logic         queue_space,

  output logic         head_valid,
  output logic [1:0]   head_slice,
  output logic [5:0]   head_slot,
  output logic [3:0]   head_block,
  output logic [1:0]   head_length,
  input  logic         head_take,

  output logic         beat_available,
  input  logic         read,
  output logic         read_last,
  output logic [255:0] read_data,

  input  logic [1:0]   raw_slice,
  input  logic [5:0]   raw_slot,
  input  logic [3:0]   raw_block,
  output logic         raw_hit,

  output logic         empty
);

  // Pointers carry a wrap bit above the entry index
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] free_pointer;
  logic [6:0] count;

  logic [63:0] entry_valid;
  logic [63:0] entry_link;
  logic [63:0] entry_last;
  logic [1:0]  tag_slice [64];
  logic [5:0]  tag_slot [64];
  logic [3:0]  tag_block [64];

  logic       read_enable_q;
  logic [5:0] read_address_q;

  assign count = write_pointer - free_pointer;

  // Register the space test one cycle ahead
  // It assumes a take and no free in the coming cycle, which costs one entry of depth and keeps
  // the queue count off the path through the spill arbiter to the slice credits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_space <= 1'b0;
    end else begin
      queue_space <= ({6'd0, stage_valid} + count) <= 7'd62;
    end
  end
  assign empty = (count == 7'd0) && !stage_valid;

  // Link the incoming block to the last written one
  logic [1:0] last_slice;
  logic [5:0] last_slot;
  logic [3:0] last_block;
  logic [1:0] run_length;
  logic       stage_link;

  assign stage_link = (stage_slice == last_slice) && (stage_slot == last_slot) && ({1'b0, stage_block} == {1'b0, last_block} + 5'd1) && (run_length != 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      run_length <= 2'd0;
      last_slice <= 2'd0;
      last_slot <= 6'd0;
      last_block <= 4'd0;
    end else if (stage_valid) begin
      write_pointer <= write_pointer + 7'd1;
      run_length <= stage_link ? run_length + 2'd1 : 2'd0;
      last_slice <= stage_slice;
      last_slot <= stage_slot;
      last_block <= stage_block;
    end
  end

  // Store the tags
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      tag_slice[write_pointer[5:0]] <= stage_slice;
      tag_slot[write_pointer[5:0]] <= stage_slot;
      tag_block[write_pointer[5:0]] <= stage_block;
      entry_link[write_pointer[5:0]] <= stage_link;
    end
  end

  // Point at the head with a one-hot claim pointer
  // A binary pointer would fan each bit out to every tag multiplexer, which was the slow part
  // of the path from the queue head into the burst and tracking registers.
  function automatic logic [63:0] rotate(logic [63:0] bits, int distance);
    return (bits << distance) | (bits >> (64 - distance));
  endfunction

  logic [63:0] claim_select;
  logic [6:0]  unclaimed;
  logic [6:0]  claimed_unread;
  logic [2:0]  take_length;

  // Measure the burst at the head
  logic        extend_1;
  logic        extend_2;
  logic        extend_3;
  logic        burst_closed;
  logic [63:0] burst_last_select;

  assign extend_1 = (unclaimed >= 7'd2) && |(entry_link & rotate(claim_select, 1));
  assign extend_2 = extend_1 && (unclaimed >= 7'd3) && |(entry_link & rotate(claim_select, 2));
  assign extend_3 = extend_2 && (unclaimed >= 7'd4) && |(entry_link & rotate(claim_select, 3));

  always_comb begin
    if (extend_3) begin
      head_length = 2'd3;
    end else if (extend_2) begin
      head_length = 2'd2;
    end else if (extend_1) begin
      head_length = 2'd1;
    end else begin
      head_length = 2'd0;
    end
  end

  always_comb begin
    head_slice = '0;
    head_slot = '0;
    head_block = '0;
    for (int i = 0; i < 64; i++) begin
      head_slice = head_slice | (tag_slice[i] & {2{claim_select[i]}});
      head_slot = head_slot | (tag_slot[i] & {6{claim_select[i]}});
      head_block = head_block | (tag_block[i] & {4{claim_select[i]}});
    end
  end

  always_comb begin
    case (head_length)
      2'd0:    burst_last_select = claim_select;
      2'd1:    burst_last_select = rotate(claim_select, 1);
      2'd2:    burst_last_select = rotate(claim_select, 2);
      default: burst_last_select = rotate(claim_select, 3);
    endcase
  end

  // Hold a burst open while the staged block continues it
  assign burst_closed = extend_3 || (unclaimed > {5'd0, head_length} + 7'd1) || !(stage_valid && stage_link);

  // Claim at most eight beats ahead of W to let blocks wait unclaimed and combine while W is held off
  assign head_valid = (unclaimed != 7'd0) && burst_closed && (claimed_unread < 7'd8);
  assign take_length = head_take ? {1'b0, head_length} + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_select <= 64'd1;
      unclaimed <= 7'd0;
      claimed_unread <= 7'd0;
    end else begin
      if (head_take) begin
        claim_select <= rotate(burst_last_select, 1);
      end
      unclaimed <= unclaimed + {6'd0, stage_valid} - {4'd0, take_length};
      claimed_unread <= claimed_unread + {4'd0, take_length} - {6'd0, read};
    end
  end

  // Mark burst ends for WLAST
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (stage_valid && write_pointer[5:0] == 6'(i)) begin
        entry_last[i] <= 1'b0;
      end
      if (head_take && burst_last_select[i]) begin
        entry_last[i] <= 1'b1;
      end
    end
  end

  // Read claimed entries for W
  assign beat_available = (claimed_unread != 7'd0);
  assign read_last = entry_last[read_pointer[5:0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read;
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_address_q <= read_pointer[5:0];
    end
  end

  // Free an entry once the macro has read it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_pointer <= '0;
    end else if (read_enable_q) begin
      free_pointer <= free_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      if (stage_valid) begin
        entry_valid[write_pointer[5:0]] <= 1'b1;
      end
      if (read_enable_q) begin
        entry_valid[read_address_q] <= 1'b0;
      end
    end
  end

  // Store blocks across four macros
  for (genvar m = 0; m < 4; m++) begin : gen_macro
    rsm_sram_64x64_2p u_sram (
      .write_clk(clk),
      .write_enable(stage_valid),
      .write_address(write_pointer[5:0]),
      .write_data(stage_data[64*m +: 64]),
      .write_mask({64{1'b1}}),
      .read_clk(clk),
      .read_enable(read_enable_q),
      .read_address(read_address_q),
      .read_data(read_data[64*m +: 64])
    );
  end

  // Match queued blocks against a refill
  logic [63:0] entry_match;

  for (genvar i = 0; i < 64; i++) begin : gen_raw
    assign entry_match[i] = entry_valid[i] && (tag_slice[i] == raw_slice) && (tag_slot[i] == raw_slot) && (tag_block[i] == raw_block);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_hit <= 1'b0;
    end else begin
      raw_hit <= |entry_match;
    end
  end

  // Check the queue
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(stage_valid && count == 7'd64))
        else $error("write-combining queue overflow");
      assert (!(head_take && !head_valid))
        else $error("burst taken from an empty queue head");
      assert (!(read && !beat_available))
        else $error("W read beyond the claimed entries");
    end
  end

endmodule
