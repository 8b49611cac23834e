// AXI write path

module rsm_axi_write #(
  parameter int TRACK_DEPTH = 32
) (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [27:0]  cfg_base [4],
  input  logic [4:0]   cfg_blocks,

  input  logic         head_valid,
  input  logic [1:0]   head_slice,
  input  logic [5:0]   head_slot,
  input  logic [3:0]   head_block,
  input  logic [1:0]   head_length,
  output logic         head_take,

  input  logic         beat_available,
  output logic         read,
  input  logic         read_last,
  input  logic [255:0] read_data,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [5:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]   raw_slice,
  input  logic [5:0]   raw_slot,
  input  logic [3:0]   raw_block,
  output logic         raw_hit,

  output logic         error_set,
  output logic [1:0]   error_slice,
  output logic [5:0]   error_slot,

  output logic         event_beat,
  output logic         event_error,
  output logic         empty
);

  localparam int TRACK_BITS = $clog2(TRACK_DEPTH);
  localparam logic [TRACK_BITS:0] TRACK_FULL = (TRACK_BITS+1)'(TRACK_DEPTH);
  localparam int W_ENTRIES = 4;

  logic [TRACK_BITS:0] track_count;

  // Take a burst from the queue head
  // The burst register, the AW skid and the AW output register form a three-entry buffer, so a
  // burst is taken on flop state alone and m_axi_awready only moves data between the last two.
  logic       burst_valid;
  logic [1:0] burst_slice;
  logic [5:0] burst_slot;
  logic [3:0] burst_block;
  logic [1:0] burst_length;
  logic       burst_move;
  logic       skid_valid;
  logic       awvalid_q;

  assign burst_move = burst_valid && !skid_valid;
  logic track_room;
  logic track_push;

  assign head_take = head_valid && (!burst_valid || burst_move) && track_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_valid <= 1'b0;
    end else if (head_take) begin
      burst_valid <= 1'b1;
    end else if (burst_move) begin
      burst_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      burst_slice <= head_slice;
      burst_slot <= head_slot;
      burst_block <= head_block;
      burst_length <= head_length;
    end
  end

  // Compute the address
  logic [39:0] burst_address;

  rsm_block_address u_address (
    .base(cfg_base[burst_slice]),
    .blocks(cfg_blocks),
    .slot(burst_slot),
    .block(burst_block),
    .address(burst_address)
  );

  // Hold a burst aside while the AW register waits
  logic [39:0] skid_address;
  logic [1:0]  skid_length;
  logic        address_free;
  logic        address_load;

  assign address_free = !awvalid_q || m_axi_awready;
  assign address_load = address_free && (skid_valid || burst_move);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !address_free;
    end else begin
      skid_valid <= burst_move && !address_free;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_move) begin
      skid_address <= burst_address;
      skid_length <= burst_length;
    end
  end

  // Drive the write address
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      awvalid_q <= 1'b0;
    end else if (address_free) begin
      awvalid_q <= skid_valid || burst_move;
    end
  end

  // Reset the address payload, so that the port is never unknown
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_awaddr <= '0;
      m_axi_awlen <= '0;
    end else if (address_load) begin
      m_axi_awaddr <= skid_valid ? skid_address : burst_address;
      m_axi_awlen <= {6'd0, skid_valid ? skid_length : burst_length};
    end
  end

  assign m_axi_awvalid = awvalid_q && reset_n;
  assign m_axi_awid = 6'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;

  // Track writes until their response
  // An entry is written from the burst register a cycle after the take. The queue entry still
  // covers the block for the read-after-write check until then.
  logic [TRACK_DEPTH-1:0] track_valid;
  logic [1:0]             track_slice [TRACK_DEPTH];
  logic [5:0]             track_slot [TRACK_DEPTH];
  logic [3:0]             track_block [TRACK_DEPTH];
  logic [1:0]             track_length [TRACK_DEPTH];
  logic [TRACK_BITS-1:0]  track_push_index;
  logic [TRACK_BITS-1:0]  track_pop_index;
  logic                   response_valid_q;
  logic                   response_error_q;
  logic                   bready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      track_push <= 1'b0;
      track_valid <= '0;
      track_push_index <= '0;
      track_pop_index <= '0;
      track_count <= '0;
    end else begin
      track_push <= head_take;
      if (track_push) begin
        track_valid[track_push_index] <= 1'b1;
        track_push_index <= track_push_index + 1'b1;
      end
      if (response_valid_q) begin
        track_valid[track_pop_index] <= 1'b0;
        track_pop_index <= track_pop_index + 1'b1;
      end
      track_count <= track_count + {{TRACK_BITS{1'b0}}, track_push} - {{TRACK_BITS{1'b0}}, response_valid_q};
    end
  end

  // Count the push still on its way, so the take needs no adder behind it
  assign track_room = (track_count != TRACK_FULL) && !(track_push && track_count == TRACK_FULL - 1'b1);

  always_ff @(posedge clk) begin
    if (track_push) begin
      track_slice[track_push_index] <= burst_slice;
      track_slot[track_push_index] <= burst_slot;
      track_block[track_push_index] <= burst_block;
      track_length[track_push_index] <= burst_length;
    end
  end

  // Register the write response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bready_q <= 1'b0;
      response_valid_q <= 1'b0;
      response_error_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      response_valid_q <= m_axi_bvalid && m_axi_bready;
      response_error_q <= m_axi_bresp[1];
    end
  end

  assign m_axi_bready = bready_q && reset_n;
  assign error_set = response_valid_q && response_error_q;
  assign error_slice = track_slice[track_pop_index];
  assign error_slot = track_slot[track_pop_index];
  assign event_error = error_set;

  // Match tracked writes against a refill
  logic [TRACK_DEPTH-1:0] track_match;
  logic [4:0]             block_distance [TRACK_DEPTH];

  for (genvar i = 0; i < TRACK_DEPTH; i++) begin : gen_raw
    assign block_distance[i] = {1'b0, raw_block} - {1'b0, track_block[i]};
    assign track_match[i] = track_valid[i] && (track_slice[i] == raw_slice) && (track_slot[i] == raw_slot) && (block_distance[i] <= {3'd0, track_length[i]});
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_hit <= 1'b0;
    end else begin
      raw_hit <= |track_match;
    end
  end

  // Release W beats only for bursts already shown on AW, to suit slaves that wait for the address
  logic       address_shown;
  logic [6:0] beats_released;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_shown <= 1'b0;
      beats_released <= 7'd0;
    end else begin
      address_shown <= address_load;
      beats_released <= beats_released + (address_shown ? {5'd0, m_axi_awlen[1:0]} + 7'd1 : 7'd0) - {6'd0, read};
    end
  end

  // Read the queue while beats in flight and buffered stay within the W buffer
  // The decision sees no m_axi_wready, so the buffer holds four beats to cover the loop
  // from a read through the macro to the output register and back.
  logic                 read_q;
  logic                 read_last_q;
  logic                 data_valid_q;
  logic                 data_last_q;
  logic [W_ENTRIES-1:0] w_valid;
  logic [255:0]         w_data [W_ENTRIES];
  logic [W_ENTRIES-1:0] w_last;
  logic [2:0]           w_used;

  always_comb begin
    w_used = {2'd0, read_q} + {2'd0, data_valid_q};
    for (int i = 0; i < W_ENTRIES; i++) begin
      w_used = w_used + {2'd0, w_valid[i]};
    end
  end

  assign read = beat_available && (beats_released != 7'd0) && (w_used < 3'(W_ENTRIES));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      read_q <= read;
      data_valid_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_last_q <= read_last;
    data_last_q <= read_last_q;
  end

  // Shift W beats towards the output entry
  logic beat_accepted;

  assign beat_accepted = w_valid[0] && m_axi_wready;

  for (genvar i = 0; i < W_ENTRIES; i++) begin : gen_w_entry
    logic         lower_valid;
    logic         upper_valid;
    logic [255:0] upper_data;
    logic         upper_last;

    if (i == 0) begin : gen_lower
      assign lower_valid = 1'b1;
    end else begin : gen_lower
      assign lower_valid = w_valid[i-1];
    end

    if (i == W_ENTRIES - 1) begin : gen_upper
      assign upper_valid = 1'b0;
      assign upper_data = '0;
      assign upper_last = 1'b0;
    end else begin : gen_upper
      assign upper_valid = w_valid[i+1];
      assign upper_data = w_data[i+1];
      assign upper_last = w_last[i+1];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        w_valid[i] <= 1'b0;
      end else if (beat_accepted) begin
        w_valid[i] <= upper_valid || (w_valid[i] && data_valid_q);
      end else begin
        w_valid[i] <= w_valid[i] || (data_valid_q && lower_valid);
      end
    end

    // Load an entry only from a valid source
    // The output entry is also reset, so that the W payload at the port is never unknown.
    logic entry_load;

    assign entry_load = (beat_accepted && (upper_valid || data_valid_q)) || (data_valid_q && !w_valid[i]);

    if (i == 0) begin : gen_load
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          w_data[i] <= '0;
          w_last[i] <= 1'b0;
        end else if (entry_load) begin
          w_data[i] <= upper_valid ? upper_data : read_data;
          w_last[i] <= upper_valid ? upper_last : data_last_q;
        end
      end
    end else begin : gen_load
      always_ff @(posedge clk) begin
        if (entry_load) begin
          w_data[i] <= upper_valid ? upper_data : read_data;
          w_last[i] <= upper_valid ? upper_last : data_last_q;
        end
      end
    end
  end

  assign m_axi_wvalid = w_valid[0] && reset_n;
  assign m_axi_wdata = w_data[0];
  assign m_axi_wlast = w_last[0];
  assign m_axi_wstrb = {32{1'b1}};
  assign event_beat = beat_accepted;

  assign empty = !burst_valid && !skid_valid && !awvalid_q && !track_push && (track_count == '0) && !w_valid[0] && !read_q && !data_valid_q;

  // Check the buffers
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(track_push && track_count == TRACK_FULL))
        else $error("write tracking overflow");
      assert (!(response_valid_q && track_count == '0))
        else $error("write response without a tracked write");
      assert (!(data_valid_q && w_valid[W_ENTRIES-1] && !beat_accepted))
        else $error("W buffer overflow");
      assert (!(read && !beat_available))
        else $error("W beat released before it was claimed");
    end
  end

endmodule
