// AXI4 master protocol checks
`timescale 1ns/1ps

module rsm_axi_checker (
  input  logic clk,
  input  logic rst_n,

  input  logic awvalid,
  input  logic awready,
  input  logic [5:0] awid,
  input  logic [39:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,

  input  logic wvalid,
  input  logic wready,
  input  logic [255:0] wdata,
  input  logic [31:0] wstrb,
  input  logic wlast,

  input  logic bvalid,
  input  logic bready,
  input  logic [5:0] bid,

  input  logic arvalid,
  input  logic arready,
  input  logic [5:0] arid,
  input  logic [39:0] araddr,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,

  input  logic rvalid,
  input  logic rready,
  input  logic [5:0] rid,

  input  logic [39:0] base [4],
  input  int blocks
);

  // The engine's flops reset synchronously behind the reset synchronizer, so its outputs
  // are judged from the second edge after rst_n falls. After the release the synchronizer
  // holds them for two edges, and the ready outputs may take one more.
  localparam int RESET_GRACE = 1;
  localparam int RELEASE_HOLD = 2;
  localparam int READY_DELAY = 3;

  int errors = 0;
  string first_error = "";

  int reset_edges = 0;
  int release_edges = 0;
  bit tag_busy [64];
  int outstanding_writes = 0;
  int outstanding_reads = 0;
  int burst_beats = 0;
  int burst_histogram [4] = '{0, 0, 0, 0};

  logic [39:0] write_first [$];
  logic [39:0] write_last [$];
  int aw_lengths [$];
  int w_lengths [$];

  // Rows that the bench expects on W, by ray, with the block indices each may be written at.
  // A row that may also have been dropped need not appear.
  typedef struct packed {
    logic [255:0] data;
    logic [16:0] blocks;
    logic certain;
    longint noted;
  } row_t;

  localparam int ROWS_KEPT = 128;

  row_t expected_rows [rsm_ref_pkg::RAY_IDS][$];
  bit untracked [rsm_ref_pkg::RAY_IDS];
  logic [39:0] beat_address [$];
  logic [255:0] beat_data [$];
  longint cycle_count = 0;
  longint beats_matched = 0;
  longint beats_untracked = 0;

  logic aw_waiting = 0;
  logic w_waiting = 0;
  logic ar_waiting = 0;
  logic [5:0] held_awid;
  logic [39:0] held_awaddr;
  logic [7:0] held_awlen;
  logic [2:0] held_awsize;
  logic [1:0] held_awburst;
  logic [255:0] held_wdata;
  logic [31:0] held_wstrb;
  logic held_wlast;
  logic [5:0] held_arid;
  logic [39:0] held_araddr;
  logic [7:0] held_arlen;
  logic [2:0] held_arsize;
  logic [1:0] held_arburst;

  function automatic void complain(string message);
    errors++;
    if (errors == 1) first_error = $sformatf("AXI: %s", message);
    if (errors <= 10) $display("ERROR at %0.3f ns: AXI: %s", $realtime, message);
  endfunction

  // slice, slot and block of an address, or -1
  function automatic int region_of(logic [39:0] address, output int slice, output int slot, output int block);
    for (int s = 0; s < 4; s++) begin
      if (address >= base[s] && address < base[s] + 40'(rsm_ref_pkg::SLOTS * 32 * blocks)) begin
        slice = s;
        slot = int'((address - base[s]) >> 5) / blocks;
        block = int'((address - base[s]) >> 5) % blocks;
        return 0;
      end
    end
    return -1;
  endfunction

  function automatic void check_range(string channel, logic [39:0] address, int beats);
    int slice;
    int slot;
    int block;
    if (address[4:0] != 0) complain($sformatf("%s address %h is not 32-byte aligned", channel, address));
    if (int'(address[11:0]) + 32 * beats > 4096) complain($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, address, beats));
    if (region_of(address, slice, slot, block) != 0) begin
      complain($sformatf("%s address %h is outside every spill region", channel, address));
    end else if (block + beats > blocks) begin
      complain($sformatf("%s burst at %h (slice %0d slot %0d block %0d, %0d beats) leaves the slot's %0d blocks",
                         channel, address, slice, slot, block, beats, blocks));
    end
  endfunction

  // expect a row of a ray on W
  function automatic void expect_row(int ray, logic [16:0] blocks, logic [255:0] data, bit certain);
    row_t row;
    row.data = data;
    row.blocks = blocks;
    row.certain = certain;
    row.noted = cycle_count;
    if (expected_rows[ray].size() >= ROWS_KEPT) begin
      row_t oldest;
      oldest = expected_rows[ray].pop_front();
      if (oldest.certain) complain($sformatf("a row of ray %0d for block(s) %b was never written", ray, oldest.blocks));
    end
    expected_rows[ray].push_back(row);
  endfunction

  // Rows older than the window must have been written by now, and those that may have
  // dropped are forgotten.
  function automatic void settle(int window);
    for (int ray = 0; ray < rsm_ref_pkg::RAY_IDS; ray++) begin
      row_t kept [$];
      foreach (expected_rows[ray][index]) begin
        row_t row;
        row = expected_rows[ray][index];
        if (row.noted + window > cycle_count) kept.push_back(row);
        else if (row.certain) complain($sformatf("a row of ray %0d for block(s) %b was never written", ray, row.blocks));
      end
      expected_rows[ray] = kept;
    end
  endfunction

  // Slices powered off lose the rows in their spill buffers.
  function automatic void release_rows();
    for (int ray = 0; ray < rsm_ref_pkg::RAY_IDS; ray++) begin
      foreach (expected_rows[ray][index]) expected_rows[ray][index].certain = 0;
    end
  endfunction

  // A W beat must carry a row of the ray and block that its address names, and rows of one
  // block are written in the order they moved out. The bench's entries carry their ray in
  // bits 31:24, which is all that can be judged of a ray whose rows the bench lost track of.
  function automatic void check_beat(logic [39:0] address, logic [255:0] data);
    int slice;
    int slot;
    int block;
    int ray;
    if (region_of(address, slice, slot, block) != 0) begin
      complain($sformatf("W beat at %h is outside every spill region", address));
      return;
    end
    ray = rsm_ref_pkg::ray_of(slice, slot);
    foreach (expected_rows[ray][index]) begin
      if (expected_rows[ray][index].data == data && expected_rows[ray][index].blocks[block]) begin
        for (int older = 0; older < index; older++) begin
          if (expected_rows[ray][older].certain && expected_rows[ray][older].blocks == 17'(1 << block))
            complain($sformatf("W beat at %h (ray %0d block %0d) overtook an older row of that block", address, ray, block));
        end
        expected_rows[ray].delete(index);
        beats_matched++;
        return;
      end
    end
    if (untracked[ray]) begin
      beats_untracked++;
      for (int lane = 0; lane < 4; lane++) begin
        if (data[64 * lane + 24 +: 8] != 8'(ray))
          complain($sformatf("W beat at %h (slice %0d slot %0d block %0d) carries entry %h of another ray than %0d", address, slice, slot,
                             block, data[64 * lane +: 64], ray));
      end
      return;
    end
    complain($sformatf("W beat at %h (slice %0d slot %0d block %0d) carries %h, which is no row that ray %0d moved out for that block",
                       address, slice, slot, block, data, ray));
  endfunction

  // a read must wait for every write of its block that is still without a response
  function automatic void check_hazard(logic [39:0] address);
    foreach (write_first[index]) begin
      if (address >= write_first[index] && address <= write_last[index])
        complain($sformatf("read of %h issued while a write of that block awaits its response", address));
    end
    if (awvalid && address >= awaddr && address <= awaddr + 40'(32 * int'(awlen)))
      complain($sformatf("read of %h issued beside a write of that block on AW", address));
  endfunction

  always @(posedge clk) begin
    cycle_count++;
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges > RESET_GRACE && (awvalid || wvalid || arvalid || bready || rready))
        complain($sformatf("output high in reset (awvalid %b wvalid %b arvalid %b bready %b rready %b)", awvalid, wvalid, arvalid, bready, rready));
      aw_waiting <= 0;
      w_waiting <= 0;
      ar_waiting <= 0;
      write_first.delete();
      write_last.delete();
      aw_lengths.delete();
      w_lengths.delete();
      beat_address.delete();
      beat_data.delete();
      for (int ray = 0; ray < rsm_ref_pkg::RAY_IDS; ray++) begin
        expected_rows[ray].delete();
        untracked[ray] = 0;
      end
      foreach (tag_busy[tag]) tag_busy[tag] = 0;
      outstanding_writes = 0;
      outstanding_reads = 0;
      burst_beats = 0;
    end else begin
      reset_edges = 0;
      release_edges++;
      if (release_edges <= RELEASE_HOLD && (awvalid || wvalid || arvalid))
        complain($sformatf("valid high %0d edge(s) after rst_n rose (aw %b w %b ar %b)", release_edges, awvalid, wvalid, arvalid));
      if (release_edges > READY_DELAY && !(bready && rready))
        complain($sformatf("bready %b rready %b outside reset", bready, rready));

      // held channels
      if (aw_waiting && (!awvalid || awid != held_awid || awaddr != held_awaddr || awlen != held_awlen
                         || awsize != held_awsize || awburst != held_awburst))
        complain("AW changed or fell before awready");
      if (w_waiting && (!wvalid || wdata != held_wdata || wstrb != held_wstrb || wlast != held_wlast))
        complain("W changed or fell before wready");
      if (ar_waiting && (!arvalid || arid != held_arid || araddr != held_araddr || arlen != held_arlen
                         || arsize != held_arsize || arburst != held_arburst))
        complain("AR changed or fell before arready");
      aw_waiting <= awvalid && !awready;
      w_waiting <= wvalid && !wready;
      ar_waiting <= arvalid && !arready;
      held_awid <= awid;
      held_awaddr <= awaddr;
      held_awlen <= awlen;
      held_awsize <= awsize;
      held_awburst <= awburst;
      held_wdata <= wdata;
      held_wstrb <= wstrb;
      held_wlast <= wlast;
      held_arid <= arid;
      held_araddr <= araddr;
      held_arlen <= arlen;
      held_arsize <= arsize;
      held_arburst <= arburst;

      // A read shown in the cycle of its write's response is taken as ordered after it.
      if (bvalid && bready) begin
        if (bid != 0) complain($sformatf("bid %0d from the L1 model", bid));
        if (write_first.size() == 0) begin
          complain("B with no write outstanding");
        end else begin
          void'(write_first.pop_front());
          void'(write_last.pop_front());
          outstanding_writes--;
        end
      end

      // read address, judged when first shown
      if (arvalid && !ar_waiting) begin
        if (arlen != 0) complain($sformatf("arlen %0d, expected 0", arlen));
        if (arsize != 3'd5) complain($sformatf("arsize %0d, expected 5", arsize));
        if (arburst != 2'b01) complain($sformatf("arburst %0d, expected INCR", arburst));
        check_range("AR", araddr, 1);
        check_hazard(araddr);
        if (tag_busy[arid]) complain($sformatf("arid %0d reused while its read is outstanding", arid));
      end
      if (rvalid && rready) begin
        tag_busy[rid] = 0;
        if (outstanding_reads > 0) outstanding_reads--;
      end
      if (arvalid && arready) begin
        tag_busy[arid] = 1;
        outstanding_reads++;
      end

      // write address
      if (awvalid && !aw_waiting) begin
        if (awlen > 3) complain($sformatf("awlen %0d, at most 3 allowed", awlen));
        if (awsize != 3'd5) complain($sformatf("awsize %0d, expected 5", awsize));
        if (awburst != 2'b01) complain($sformatf("awburst %0d, expected INCR", awburst));
        if (awid != 0) complain($sformatf("awid %0d, expected 0", awid));
        check_range("AW", awaddr, int'(awlen) + 1);
      end
      if (awvalid && awready) begin
        for (int beat = 0; beat <= int'(awlen); beat++) beat_address.push_back(awaddr + 40'(32 * beat));
        write_first.push_back(awaddr);
        write_last.push_back(awaddr + 40'(32 * int'(awlen)));
        outstanding_writes++;
        if (awlen < 4) burst_histogram[awlen[1:0]]++;
        if (w_lengths.size() > 0) begin
          if (w_lengths[0] != int'(awlen) + 1) complain($sformatf("burst of %0d W beats for awlen %0d", w_lengths[0], awlen));
          void'(w_lengths.pop_front());
        end else begin
          aw_lengths.push_back(int'(awlen) + 1);
        end
      end

      // write data and wlast
      if (wvalid && wready) begin
        beat_data.push_back(wdata);
        if (wstrb != '1) complain($sformatf("wstrb %h, expected all ones", wstrb));
        burst_beats++;
        if (aw_lengths.size() > 0) begin
          if (wlast != (burst_beats == aw_lengths[0]))
            complain($sformatf("wlast %b on beat %0d of a %0d-beat burst", wlast, burst_beats, aw_lengths[0]));
          if (wlast || burst_beats == aw_lengths[0]) begin
            void'(aw_lengths.pop_front());
            burst_beats = 0;
          end
        end else if (wlast) begin
          w_lengths.push_back(burst_beats);
          burst_beats = 0;
        end else if (burst_beats > 4) begin
          complain("more than four W beats without wlast");
          burst_beats = 0;
        end
      end

      // W data against the rows of the ray that each beat's address names
      while (beat_address.size() > 0 && beat_data.size() > 0) check_beat(beat_address.pop_front(), beat_data.pop_front());
    end
  end

endmodule
