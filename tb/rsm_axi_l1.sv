// L1 memory model on AXI4
`timescale 1ns/1ps

module rsm_axi_l1 (
  input  logic clk,
  input  logic rst_n,

  input  logic awvalid,
  output logic awready,
  input  logic [5:0] awid,
  input  logic [39:0] awaddr,
  input  logic [7:0] awlen,

  input  logic wvalid,
  output logic wready,
  input  logic [255:0] wdata,

  output logic bvalid,
  input  logic bready,
  output logic [5:0] bid,
  output logic [1:0] bresp,

  input  logic arvalid,
  output logic arready,
  input  logic [5:0] arid,
  input  logic [39:0] araddr,

  output logic rvalid,
  input  logic rready,
  output logic [5:0] rid,
  output logic [255:0] rdata,
  output logic [1:0] rresp,
  output logic rlast
);

  typedef struct packed {
    logic [5:0] id;
    logic [39:0] address;
    logic [7:0] length;
  } write_t;

  typedef struct packed {
    longint due;
    logic [5:0] id;
    logic [39:0] address;
    logic [1:0] resp;
  } response_t;

  typedef struct packed {
    longint due;
    logic [5:0] id;
    logic [39:0] address;
    logic [1:0] resp;
    logic [255:0] data;
  } read_t;

  // settings, changed by the tests
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  int read_latency_min = 6;
  int read_latency_max = 6;
  int write_latency_min = 4;
  int write_latency_max = 4;
  bit reorder = 0;
  bit hold_wready = 0;
  bit send_exokay = 0;
  int read_error_percent = 0;
  int write_error_percent = 0;
  bit read_error_at [longint];
  bit write_error_at [longint];

  // counts since rst_n
  int w_beats;
  int r_beats;
  int write_errors;
  int read_errors;

  // blocks answered with an error, for the scoreboard
  longint read_error_blocks [$];
  longint write_error_blocks [$];

  logic [255:0] memory [longint];
  longint cycle = 0;
  write_t writes [$];
  logic [255:0] beats [$];
  response_t responses [$];
  response_t shown_write;
  read_t reads [$];
  read_t shown_read;

  function automatic logic [255:0] unwritten(longint block);
    logic [31:0] word;
    word = 32'h5EED_0000 ^ block[31:0] ^ {block[39:32], 24'h0};
    return {word ^ 32'h3, word ^ 32'h2, word ^ 32'h1, word, ~word, word, ~word, word};
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic longint latency(int low, int high);
    return (high > low) ? longint'($urandom_range(high, low)) : longint'(low);
  endfunction

  function automatic logic [1:0] error_code();
    return chance(50) ? 2'b10 : 2'b11;
  endfunction

  function automatic logic [1:0] good_code();
    return (send_exokay && chance(50)) ? 2'b01 : 2'b00;
  endfunction

  // pick the next R beat: the oldest of each ID, any ID first when reordering
  function automatic int next_read();
    int candidates [$];
    bit seen [logic [5:0]];
    foreach (reads[index]) begin
      if (!seen.exists(reads[index].id)) begin
        seen[reads[index].id] = 1;
        if (reads[index].due <= cycle) candidates.push_back(index);
      end
    end
    if (candidates.size() == 0) return -1;
    return reorder ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
  endfunction

  // write whole bursts once address and data are both in
  task automatic complete_writes();
    while (writes.size() > 0 && beats.size() > int'(writes[0].length)) begin
      write_t write;
      response_t response;
      longint block;
      bit error = chance(write_error_percent);
      write = writes.pop_front();
      block = longint'(write.address >> 5);
      for (int beat = 0; beat <= int'(write.length); beat++) begin
        if (write_error_at.exists(block + beat)) error = 1;
      end
      for (int beat = 0; beat <= int'(write.length); beat++) begin
        logic [255:0] data = beats.pop_front();
        if (!error) memory[block + beat] = data;
      end
      response.due = cycle + latency(write_latency_min, write_latency_max);
      response.id = write.id;
      response.address = write.address;
      response.resp = error ? error_code() : good_code();
      responses.push_back(response);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // abandon everything in reset
    if (!rst_n) begin
      writes.delete();
      beats.delete();
      responses.delete();
      reads.delete();
      read_error_blocks.delete();
      write_error_blocks.delete();
      w_beats <= 0;
      r_beats <= 0;
      write_errors <= 0;
      read_errors <= 0;
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
    end else begin

      // take requests
      if (awvalid && awready) begin
        write_t write;
        write.id = awid;
        write.address = awaddr;
        write.length = awlen;
        writes.push_back(write);
      end
      if (wvalid && wready) begin
        beats.push_back(wdata);
        w_beats <= w_beats + 1;
      end
      complete_writes();
      if (arvalid && arready) begin
        read_t read;
        longint block;
        block = longint'(araddr >> 5);
        read.due = cycle + latency(read_latency_min, read_latency_max);
        read.id = arid;
        read.address = araddr;
        read.resp = (chance(read_error_percent) || read_error_at.exists(block)) ? error_code() : good_code();
        read.data = read.resp[1] ? {8{32'hBAD0_BAD0}} : (memory.exists(block) ? memory[block] : unwritten(block));
        reads.push_back(read);
      end

      // write responses in order
      if (bvalid && bready) begin
        if (bresp[1]) begin
          write_errors <= write_errors + 1;
          write_error_blocks.push_back(longint'(shown_write.address >> 5));
        end
        bvalid <= 0;
      end
      if ((!bvalid || bready) && responses.size() > 0 && responses[0].due <= cycle) begin
        shown_write = responses.pop_front();
        bvalid <= 1;
        bid <= shown_write.id;
        bresp <= shown_write.resp;
      end

      // read data, IDs out of order
      if (rvalid && rready) begin
        if (rresp[1]) begin
          read_errors <= read_errors + 1;
          read_error_blocks.push_back(longint'(shown_read.address >> 5));
        end
        r_beats <= r_beats + 1;
        rvalid <= 0;
      end
      if (!rvalid || rready) begin
        int index;
        index = next_read();
        if (index >= 0) begin
          shown_read = reads[index];
          reads.delete(index);
          rvalid <= 1;
          rid <= shown_read.id;
          rdata <= shown_read.data;
          rresp <= shown_read.resp;
          rlast <= 1;
        end
      end

      // ready for the next cycle
      awready <= chance(aw_ready_percent);
      wready <= !hold_wready && chance(w_ready_percent);
      arready <= chance(ar_ready_percent);
    end
  end

endmodule
