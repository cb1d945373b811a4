// Wavellite-NIR trace memory model
`timescale 1ns/1ps

module wl_tb_axi_memory
  import wl_tb_pkg::*;
(
  input  logic         clk,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  typedef struct {
    longint unsigned address;
    int beats;
  } burst_t;

  // settings
  int ready_percent = 100;
  int response_percent = 100;
  int bresp_errors = 0;
  bit region_check = 1;
  longint unsigned region_base = 0;
  longint unsigned region_size = 0;
  longint unsigned read_limit = 0;
  bit writes_forbidden = 0;
  string forbidden_reason = "";
  longint unsigned rresp_error_beats [$];

  // counters
  longint unsigned write_words = 0;
  longint unsigned write_beats = 0;
  longint unsigned write_bytes = 0;
  longint unsigned filler_words = 0;
  longint unsigned empty_beats = 0;
  longint unsigned read_bytes = 0;
  int bursts_open = 0;
  int errors_sent = 0;
  int rresp_errors_sent = 0;
  longint unsigned write_bursts = 0;
  longint unsigned last_aw_address = 0;
  realtime last_write_time = 0;

  burst_t aw_queue [$];
  burst_t ar_queue [$];
  logic [1:0] b_queue [$];
  int w_beat = 0;
  int r_beat = 0;
  longint unsigned next_write = 0;
  bit next_write_valid = 0;
  longint unsigned next_read = 0;
  longint unsigned written_end = 0;
  bit resume_check = 0;

  // previous cycle, for the stability rules
  logic aw_pending = 0;
  logic [50:0] aw_held = '0;
  logic w_pending = 0;
  logic [288:0] w_held = '0;
  logic ar_pending = 0;
  logic [50:0] ar_held = '0;

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bresp = 0;
    axi_bvalid = 0;
    axi_arready = 0;
    axi_rdata = '0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_rvalid = 0;
  end

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic longint unsigned region_next(longint unsigned address, int bytes);
    longint unsigned offset;
    offset = address - region_base + bytes;
    if (region_size != 0 && offset >= region_size)
      offset -= region_size;
    return region_base + offset;
  endfunction

  function automatic void check_burst(string channel, longint unsigned address, int len, int size, int burst);
    if (size != 5 || burst != 1)
      error($sformatf("AXI %s: size %0d burst %0d, expected 5 and INCR", channel, size, burst));
    if (len > 15)
      error($sformatf("AXI %s: %0d beats, at most 16 allowed", channel, len + 1));
    if (address % 32 != 0)
      error($sformatf("AXI %s: address %010x not aligned to 32 bytes", channel, address));
    if (address % 512 + (len + 1) * 32 > 512)
      error($sformatf("AXI %s: burst at %010x of %0d beats crosses 512 bytes", channel, address, len + 1));
    if (region_check && (address < region_base || address >= region_base + region_size))
      error($sformatf("AXI %s: address %010x outside the trace region", channel, address));
  endfunction

  function automatic void store_beat(longint unsigned address, logic [255:0] data, logic [31:0] strobe);
    logic [255:0] line;
    line = memory.exists(address >> 5) ? memory[address >> 5] : '0;
    for (int b = 0; b < 32; b++)
      if (strobe[b])
        line[8*b +: 8] = data[8*b +: 8];
    memory[address >> 5] = line;
    write_beats++;
    if (strobe == 0) begin
      empty_beats++;
    end else begin
      written_end = region_next(address, 32);
      last_write_time = $realtime;
    end
    for (int h = 0; h < 2; h++) begin
      logic [15:0] half;
      logic [127:0] word;
      half = strobe[16*h +: 16];
      word = data[128*h +: 128];
      if (half == 16'h0)
        continue;
      if (half != 16'hFFFF) begin
        error($sformatf("AXI W: strobe %08x writes part of a word", strobe));
        continue;
      end
      write_bytes += 16;
      if (word[7:0] == 8'h80) begin
        filler_words++;
        if (word[127:8] != 0)
          error($sformatf("AXI W: filler word with data %032x", word));
        continue;
      end
      if (word[7]) begin
        error($sformatf("AXI W: word header %02x", word[7:0]));
        continue;
      end
      write_words++;
      trace[word[6:4]].push_back(word);
    end
  endfunction

  always @(posedge clk) begin
    // stability of every channel that waits for ready
    if (checks_on) begin
      if (aw_pending && (!axi_awvalid || {axi_awaddr, axi_awlen, axi_awsize} != aw_held))
        error("AXI AW: valid or address changed before ready");
      if (w_pending && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_held))
        error("AXI W: valid or data changed before ready");
      if (ar_pending && (!axi_arvalid || {axi_araddr, axi_arlen, axi_arsize} != ar_held))
        error("AXI AR: valid or address changed before ready");
    end

    // write address
    if (axi_awvalid && axi_awready) begin
      if (checks_on && writes_forbidden) begin
        error($sformatf("AXI AW: burst of %0d beats at %010x %s", axi_awlen + 1, axi_awaddr, forbidden_reason));
      end else if (checks_on) begin
        check_burst("AW", axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        if (resume_check) begin
          if (axi_awaddr != written_end)
            error($sformatf("AXI AW: first burst after the log reset at %010x, the trace was written up to %010x",
                            axi_awaddr, written_end));
        end else if (region_check && next_write_valid && axi_awaddr != next_write) begin
          error($sformatf("AXI AW: burst at %010x, the previous one ended at %010x", axi_awaddr, next_write));
        end
        resume_check = 0;
      end
      aw_queue.push_back('{axi_awaddr, axi_awlen + 1});
      write_bursts++;
      last_aw_address = axi_awaddr;
      next_write = region_next(axi_awaddr, (axi_awlen + 1) * 32);
      next_write_valid = 1;
      bursts_open++;
    end

    // write data
    if (axi_wvalid && axi_wready) begin
      if (aw_queue.size() == 0) begin
        error("AXI W: beat without a burst");
      end else begin
        store_beat(aw_queue[0].address + 32 * w_beat, axi_wdata, axi_wstrb);
        w_beat++;
        if (axi_wlast != (w_beat == aw_queue[0].beats))
          error($sformatf("AXI W: wlast %0d on beat %0d of %0d", axi_wlast, w_beat, aw_queue[0].beats));
        if (w_beat == aw_queue[0].beats || axi_wlast) begin
          if (bresp_errors > 0) begin
            bresp_errors--;
            errors_sent++;
            b_queue.push_back(2'b10);
          end else begin
            b_queue.push_back(2'b00);
          end
          void'(aw_queue.pop_front());
          w_beat = 0;
        end
      end
    end

    // write response
    if (axi_bvalid && axi_bready) begin
      void'(b_queue.pop_front());
      bursts_open--;
    end

    // read address
    if (axi_arvalid && axi_arready) begin
      if (checks_on) begin
        check_burst("AR", axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        if (region_check && axi_araddr != next_read)
          error($sformatf("AXI AR: burst at %010x, expected %010x", axi_araddr, next_read));
      end
      ar_queue.push_back('{axi_araddr, axi_arlen + 1});
      next_read = region_next(axi_araddr, (axi_arlen + 1) * 32);
      read_bytes += (axi_arlen + 1) * 32;
      if (read_limit != 0 && read_bytes > read_limit)
        error($sformatf("AXI AR: %0d bytes read, REPLAY_LEN is %0d", read_bytes, read_limit));
    end

    // read data
    if (axi_rvalid && axi_rready) begin
      r_beat++;
      if (r_beat == ar_queue[0].beats) begin
        void'(ar_queue.pop_front());
        r_beat = 0;
      end
    end

    aw_pending = axi_awvalid && !axi_awready;
    aw_held = {axi_awaddr, axi_awlen, axi_awsize};
    w_pending = axi_wvalid && !axi_wready;
    w_held = {axi_wdata, axi_wstrb, axi_wlast};
    ar_pending = axi_arvalid && !axi_arready;
    ar_held = {axi_araddr, axi_arlen, axi_arsize};

    // next cycle's ready and response signals, none before the dut's reset has acted
    axi_awready <= checks_on && chance(ready_percent);
    axi_wready <= checks_on && aw_queue.size() > 0 && chance(ready_percent);
    axi_arready <= checks_on && chance(ready_percent);
    if (!axi_bvalid || axi_bready) begin
      if (b_queue.size() > 0 && chance(response_percent)) begin
        axi_bvalid <= 1;
        axi_bresp <= b_queue[0];
      end else begin
        axi_bvalid <= 0;
      end
    end
    if (!axi_rvalid || axi_rready) begin
      if (ar_queue.size() > 0 && chance(response_percent)) begin
        longint unsigned address;
        address = ar_queue[0].address + 32 * r_beat;
        axi_rvalid <= 1;
        axi_rdata <= memory.exists(address >> 5) ? memory[address >> 5] : '0;
        axi_rlast <= r_beat == ar_queue[0].beats - 1;
        axi_rresp <= 2'b00;

        // Answer each armed beat once with SLVERR, its data unchanged
        foreach (rresp_error_beats[i])
          if (address == rresp_error_beats[i]) begin
            axi_rresp <= 2'b10;
            rresp_error_beats.delete(i);
            rresp_errors_sent++;
            break;
          end
      end else begin
        axi_rvalid <= 0;
        axi_rlast <= 0;
      end
    end
  end

endmodule
