// Refill unit

module rsm_refill_unit (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [27:0]  cfg_base [4],
  input  logic [4:0]   cfg_blocks,
  input  logic         cfg_flush,

  input  logic [3:0]   head_valid,
  input  logic [5:0]   head_slot [4],
  input  logic [3:0]   head_block [4],
  output logic [3:0]   pop,

  output logic [1:0]   raw_slice,
  output logic [5:0]   raw_slot,
  output logic [3:0]   raw_block,
  input  logic         raw_hit,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [5:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [5:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         m_axi_rlast,

  input  logic         error_set,
  input  logic [1:0]   error_slice,
  input  logic [5:0]   error_slot,

  input  logic [1:0]   credit_count [4],
  output logic [3:0]   spend,
  output logic [3:0]   load,
  output logic [5:0]   fill_slot,
  output logic         fill_error,
  output logic [255:0] fill_data,

  output logic         event_fill,
  output logic         event_error,
  output logic         empty
);

  // Pick a slice request
  logic       request_valid;
  logic [1:0] check_count;
  logic       request_checked;
  logic       request_take;
  logic       issue;
  logic       raw_wait_q;
  logic       select_valid;
  logic [3:0] select_grant;
  logic [1:0] select_index;

  rsm_round_robin #(
    .WIDTH(4)
  ) u_request_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(head_valid),
    .advance(request_take),
    .grant_valid(select_valid),
    .grant(select_grant),
    .grant_index(select_index)
  );

  assign request_take = select_valid && (!request_valid || issue);
  assign pop = request_take ? select_grant : 4'b0000;

  // Wait two cycles for the registered read-after-write check, then for every matching write
  assign request_checked = (check_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      check_count <= 2'd0;
      raw_wait_q <= 1'b0;
    end else begin
      raw_wait_q <= raw_hit;
      if (request_take) begin
        request_valid <= 1'b1;
        check_count <= 2'd0;
      end else begin
        if (issue) begin
          request_valid <= 1'b0;
        end
        if (!request_checked) begin
          check_count <= check_count + 2'd1;
        end
      end
    end
  end

  // Select the request by the one-hot grant, which is quicker than by its index
  logic [5:0] select_slot;
  logic [3:0] select_block;

  always_comb begin
    select_slot = '0;
    select_block = '0;
    for (int s = 0; s < 4; s++) begin
      select_slot = select_slot | (head_slot[s] & {6{select_grant[s]}});
      select_block = select_block | (head_block[s] & {4{select_grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      raw_slice <= select_index;
      raw_slot <= select_slot;
      raw_block <= select_block;
    end
  end

  // Compute the read address in two registered steps while the check runs
  // The request fields fan out to every read-after-write compare, so the base is selected in
  // one cycle and added in the next. Both are done before the check lets the read issue.
  logic [27:0] request_base_q;
  logic [4:0]  request_blocks_q;
  logic [5:0]  request_slot_q;
  logic [3:0]  request_block_q;
  logic [39:0] request_address;
  logic [39:0] request_address_q;

  always_ff @(posedge clk) begin
    request_base_q <= cfg_base[raw_slice];
    request_blocks_q <= cfg_blocks;
    request_slot_q <= raw_slot;
    request_block_q <= raw_block;
  end

  rsm_block_address u_address (
    .base(request_base_q),
    .blocks(request_blocks_q),
    .slot(request_slot_q),
    .block(request_block_q),
    .address(request_address)
  );

  always_ff @(posedge clk) begin
    request_address_q <= request_address;
  end

  // Find the lowest free tag a cycle ahead
  // The tag taken by an issue in this cycle is left out, so the registered choice is always free.
  logic [63:0] tag_busy;
  logic [63:0] tag_ready;
  logic [63:0] tag_error;
  logic [1:0]  tag_slice [64];
  logic [5:0]  tag_slot [64];
  logic [63:0] free_candidates;
  logic [63:0] free_above;
  logic [63:0] free_lowest;
  logic [5:0]  free_lowest_index;
  logic        free_any_q;
  logic [63:0] free_select_q;
  logic [5:0]  free_index_q;

  assign free_candidates = ~tag_busy & ~(free_select_q & {64{issue}});

  always_comb begin
    free_above = free_candidates << 1;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      free_above = free_above | (free_above << shift);
    end
  end

  assign free_lowest = free_candidates & ~free_above;

  always_comb begin
    free_lowest_index = 6'd0;
    for (int t = 0; t < 64; t++) begin
      if (free_lowest[t]) begin
        free_lowest_index = free_lowest_index | 6'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_any_q <= 1'b0;
      free_select_q <= '0;
      free_index_q <= 6'd0;
    end else begin
      free_any_q <= |free_candidates;
      free_select_q <= free_lowest;
      free_index_q <= free_lowest_index;
    end
  end

  // Issue into the AR skid and output registers
  // An issue depends on flop state only. m_axi_arready moves a read from the skid to the output register.
  logic        arvalid_q;
  logic        skid_valid;
  logic [39:0] skid_address;
  logic [5:0]  skid_tag;
  logic        address_free;

  assign issue = request_valid && request_checked && !raw_wait_q && free_any_q && !skid_valid;
  assign address_free = !arvalid_q || m_axi_arready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arvalid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (address_free) begin
        arvalid_q <= skid_valid || issue;
      end
      if (skid_valid) begin
        skid_valid <= !address_free;
      end else begin
        skid_valid <= issue && !address_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      skid_address <= request_address_q;
      skid_tag <= free_index_q;
    end
  end

  // Reset the address payload, so that the port is never unknown
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_araddr <= '0;
      m_axi_arid <= '0;
    end else if (address_free && (skid_valid || issue)) begin
      m_axi_araddr <= skid_valid ? skid_address : request_address_q;
      m_axi_arid <= skid_valid ? skid_tag : free_index_q;
    end
  end

  assign m_axi_arvalid = arvalid_q && reset_n;
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;

  // Capture read data
  logic         rready_q;
  logic         return_valid_q;
  logic [5:0]   return_tag_q;
  logic         return_error_q;
  logic [255:0] return_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rready_q <= 1'b0;
      return_valid_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      return_valid_q <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    return_tag_q <= m_axi_rid;
    return_error_q <= m_axi_rresp[1];
    return_data_q <= m_axi_rdata;
  end

  assign m_axi_rready = rready_q && reset_n;
  assign event_error = return_valid_q && return_error_q;

  // Pick a returned block whose slice has a credit
  // The pick is registered before it spends the credit and clears the tag, so the picker leaves
  // out the registered tag and counts its credit as already spent.
  logic        read_enable_q;
  logic [5:0]  read_tag_q;
  logic [1:0]  read_slice_q;
  logic [63:0] read_select;
  logic [3:0]  read_slice_select;
  logic [3:0]  credit_spare;
  logic [63:0] eligible;
  logic        pick_valid;
  logic [63:0] pick_grant;
  logic [5:0]  pick_index;
  logic [1:0]  pick_slice;

  for (genvar s = 0; s < 4; s++) begin : gen_spare
    assign read_slice_select[s] = read_enable_q && (read_slice_q == 2'(s));
    assign credit_spare[s] = read_slice_select[s] ? (credit_count[s] == 2'd2) : (credit_count[s] != 2'd0);
  end

  for (genvar t = 0; t < 64; t++) begin : gen_eligible
    assign read_select[t] = read_enable_q && (read_tag_q == 6'(t));
    assign eligible[t] = tag_ready[t] && !read_select[t] && credit_spare[tag_slice[t]];
  end

  rsm_round_robin #(
    .WIDTH(64)
  ) u_return_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(eligible),
    .advance(1'b1),
    .grant_valid(pick_valid),
    .grant(pick_grant),
    .grant_index(pick_index)
  );

  always_comb begin
    pick_slice = 2'd0;
    for (int t = 0; t < 64; t++) begin
      pick_slice = pick_slice | (tag_slice[t] & {2{pick_grant[t]}});
    end
  end

  assign spend = read_slice_select;

  // Read the return buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_tag_q <= pick_index;
      read_slice_q <= pick_slice;
    end
  end

  // Update the tag table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_busy <= '0;
      tag_ready <= '0;
    end else begin
      if (issue) begin
        tag_busy <= tag_busy | free_select_q;
      end
      if (read_enable_q) begin
        tag_busy[read_tag_q] <= 1'b0;
      end
      if (return_valid_q) begin
        tag_ready[return_tag_q] <= 1'b1;
      end
      if (read_enable_q) begin
        tag_ready[read_tag_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 64; t++) begin
      if (issue && free_select_q[t]) begin
        tag_slice[t] <= raw_slice;
        tag_slot[t] <= raw_slot;
      end
    end
    if (return_valid_q) begin
      tag_error[return_tag_q] <= return_error_q;
    end
  end

  // Store returned blocks at their tag
  logic [255:0] buffer_read_data;

  for (genvar m = 0; m < 4; m++) begin : gen_macro
    rsm_sram_64x64_2p u_sram (
      .write_clk(clk),
      .write_enable(return_valid_q),
      .write_address(return_tag_q),
      .write_data(return_data_q[64*m +: 64]),
      .write_mask({64{1'b1}}),
      .read_clk(clk),
      .read_enable(read_enable_q),
      .read_address(read_tag_q),
      .read_data(buffer_read_data[64*m +: 64])
    );
  end

  // Look up slot and read error while the macro reads
  logic       out_valid_q;
  logic [1:0] out_slice_q;
  logic [5:0] out_slot_q;
  logic       out_error_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable_q) begin
      out_slice_q <= read_slice_q;
      out_slot_q <= tag_slot[read_tag_q];
      out_error_q <= tag_error[read_tag_q];
    end
  end

  // Report and clear the ray's spill error
  logic [255:0] spill_error;
  logic [7:0]   out_ray;
  logic [7:0]   error_ray;

  assign out_ray = {out_slice_q, out_slot_q};
  assign error_ray = {error_slice, error_slot};

  always_ff @(posedge clk) begin
    if (!reset_n || cfg_flush) begin
      spill_error <= '0;
    end else begin
      if (out_valid_q) begin
        spill_error[out_ray] <= 1'b0;
      end
      if (error_set) begin
        spill_error[error_ray] <= 1'b1;
      end
    end
  end

  // Send the block to its slice
  for (genvar s = 0; s < 4; s++) begin : gen_load
    assign load[s] = out_valid_q && (out_slice_q == 2'(s));
  end

  assign fill_slot = out_slot_q;
  assign fill_error = out_error_q || spill_error[out_ray];
  assign fill_data = buffer_read_data;
  assign event_fill = out_valid_q;

  assign empty = !request_valid && !arvalid_q && !skid_valid && (tag_busy == '0) && !return_valid_q && !read_enable_q && !out_valid_q;

  // Check the tag table and return buffer
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(return_valid_q && (!tag_busy[return_tag_q] || tag_ready[return_tag_q])))
        else $error("refill return buffer overrun: tag %0d not awaiting data", return_tag_q);
      assert (!(m_axi_rvalid && m_axi_rready && !m_axi_rlast))
        else $error("read burst longer than one beat");
      assert (!(issue && (tag_busy & free_select_q) != '0))
        else $error("refill tag issued while busy");
    end
  end

endmodule
