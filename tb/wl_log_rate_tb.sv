// Log replay-rate testbench
`timescale 1ns/1ps

module wl_log_rate_tb;

  localparam int PORTS = 8;
  localparam int QUEUE_WORDS = 256;
  localparam int FILL_BEATS = PORTS * QUEUE_WORDS / 2;

  // A word reaches queue_data on the third edge after its ack: the bank
  // controls are registered, then the bank or pass register is read, then
  // the link's return register is loaded.
  localparam int RETURN_EDGES = 3;

  localparam int FILL_CYCLES = 4000;
  localparam int READ_CYCLES = 64;
  localparam int SETTLE_CYCLES = 16;
  localparam int STREAM_CYCLES = 3000;
  localparam int SCRIPT_CYCLES = 200;
  localparam int DRAIN_CYCLES = 2000;
  localparam int SCRIPT_BEATS = 1024;

  // Queue slot order over the banks, as wl_log places slots
  localparam int SLOT_ORDER [8] = '{0, 1, 7, 2, 6, 3, 5, 4};

  // Clock, reset, mode
  logic clk_log = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic replay_active = 0;
  real period_log = 1.111;

  // Distributor
  logic [127:0] dist_word0 = '0;
  logic [127:0] dist_word1 = '0;
  logic dist_valid0 = 0;
  logic dist_valid1 = 0;
  logic [7:0] dist_bank0 = '0;
  logic [7:0] dist_bank1 = '0;
  logic dist_same_bank = 0;
  logic dist_ack0;
  logic dist_ack1;

  // Links
  logic [7:0] queue_read = '0;
  logic [7:0] queue_ack;
  logic [7:0][127:0] queue_data;

  // Record side, idle in replay
  logic read_ack;
  logic read_valid;
  logic [255:0] read_data;

  wl_log dut (
    .clk_log        (clk_log),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .replay_active  (replay_active),
    .word_a         (128'd0),
    .word_b         (128'd0),
    .write_a        (1'b0),
    .write_b        (1'b0),
    .commit_index   (11'd0),
    .read_request   (1'b0),
    .read_pair      (10'd0),
    .read_ack       (read_ack),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .dist_word0     (dist_word0),
    .dist_word1     (dist_word1),
    .dist_valid0    (dist_valid0),
    .dist_valid1    (dist_valid1),
    .dist_bank0     (dist_bank0),
    .dist_bank1     (dist_bank1),
    .dist_same_bank (dist_same_bank),
    .dist_ack0      (dist_ack0),
    .dist_ack1      (dist_ack1),
    .queue_read     (queue_read),
    .queue_ack      (queue_ack),
    .queue_data     (queue_data)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_log));
    forever begin
      #(period_log / 2.0);
      clk_log = ~clk_log;
    end
  end

  // Run state
  string test_name = "";
  int errors = 0;
  string first_error = "";
  int rate_floor = 1950;
  longint corrupt_word = -1;

  // Distributor and link state
  longint beat_limit = 0;
  longint beat = 0;
  int refill_port = 0;
  int refills_asked = 0;
  int refills_loaded = 0;
  longint words_loaded = 0;
  int unsigned sent [PORTS];
  int unsigned taken [PORTS];
  int unsigned read [PORTS];
  int unsigned arrived [PORTS];
  logic [7:0] returning [RETURN_EDGES];
  longint cycle = 0;

  // Scripted beats, one port or two different ports each
  int script_first [$];
  int script_second [$];
  int scripted_loaded = 0;
  int offer_index = -1;
  longint ack0_cycle [SCRIPT_BEATS];
  longint ack1_cycle [SCRIPT_BEATS];

  // Figures of the measured window
  bit measuring = 0;
  int window_cycles = 0;
  int window_reads [PORTS];
  int window_dist = 0;
  int window_waits = 0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      sent[p] = 0;
      taken[p] = 0;
      read[p] = 0;
      arrived[p] = 0;
      window_reads[p] = 0;
    end
    for (int stage = 0; stage < RETURN_EDGES; stage++)
      returning[stage] = '0;
  end

  function automatic void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Tag each word with its port in header bits 6..4 and its sequence number
  function automatic logic [127:0] tagged_word(int port, int unsigned number);
    logic [127:0] word;
    word[127:96] = number;
    word[95:64] = ~number;
    word[63:32] = number * 32'h9E37_79B9;
    word[31:8] = {8'h5A, 13'(number), 3'(port)};
    word[7:0] = {1'b0, 3'(port), 4'h0};
    return word;
  endfunction

  function automatic int port_of(logic [7:0] select);
    for (int p = 0; p < PORTS; p++)
      if (select[p])
        return p;
    return -1;
  endfunction

  function automatic int queue_level(int port);
    return int'(taken[port]) - int'(read[port]);
  endfunction

  function automatic int slot_bank(int unsigned slot, int port);
    return (SLOT_ORDER[slot % 8] + port) % 8;
  endfunction

  // Load a beat, ports in round-robin order
  // Beat k carries ports 2k mod 8 and 2k + 1 mod 8, the order in which the
  // merge grants eight busy ports at the log's full rate.
  task automatic load_beat();
    int first;
    int second;
    logic [127:0] word0;
    logic [127:0] word1;
    first = int'((2 * beat) % PORTS);
    second = int'((2 * beat + 1) % PORTS);
    word0 = tagged_word(first, sent[first]);
    word1 = tagged_word(second, sent[second] + (first == second ? 1 : 0));
    if (words_loaded == corrupt_word)
      word0[100] = ~word0[100];
    if (words_loaded + 1 == corrupt_word)
      word1[100] = ~word1[100];
    dist_word0 <= word0;
    dist_word1 <= word1;
    dist_bank0 <= 8'd1 << first;
    dist_bank1 <= 8'd1 << second;
    dist_same_bank <= first == second;
    dist_valid0 <= 1'b1;
    dist_valid1 <= 1'b1;
    sent[first] <= sent[first] + (first == second ? 2 : 1);
    if (first != second)
      sent[second] <= sent[second] + 1;
    beat <= beat + 1;
    words_loaded <= words_loaded + 2;
    offer_index <= -1;
  endtask

  // Load the next scripted beat
  task automatic load_scripted();
    int first;
    int second;
    first = script_first.pop_front();
    second = script_second.pop_front();
    dist_word0 <= tagged_word(first, sent[first]);
    dist_bank0 <= 8'd1 << first;
    dist_valid0 <= 1'b1;
    sent[first] <= sent[first] + 1;
    if (second >= 0) begin
      dist_word1 <= tagged_word(second, sent[second]);
      dist_bank1 <= 8'd1 << second;
      sent[second] <= sent[second] + 1;
    end
    dist_valid1 <= second >= 0;
    dist_same_bank <= 1'b0;
    offer_index <= scripted_loaded;
    scripted_loaded <= scripted_loaded + 1;
  endtask

  // Distributor, link returns and checks on every edge
  always @(posedge clk_log) begin
    int port0;
    int port1;
    bit open;

    port0 = port_of(dist_bank0);
    port1 = port_of(dist_bank1);
    cycle <= cycle + 1;

    if (!replay_active) begin
      dist_valid0 <= 1'b0;
      dist_valid1 <= 1'b0;
    end else begin
      // Check the acks against the offer
      if (dist_ack0 && !dist_valid0)
        error("dist_ack0 without dist_valid0");
      if (dist_ack1 && !dist_valid1)
        error("dist_ack1 without dist_valid1");
      if ((queue_ack & ~queue_read) != 8'd0)
        error($sformatf("queue_ack %02x without queue_read %02x", queue_ack, queue_read));

      // Count the words that each queue took and gave
      for (int p = 0; p < PORTS; p++) begin
        int added;
        int removed;
        added = (dist_valid0 && dist_ack0 && port0 == p ? 1 : 0)
              + (dist_valid1 && dist_ack1 && port1 == p ? 1 : 0);
        removed = queue_ack[p] ? 1 : 0;
        taken[p] <= taken[p] + added;
        read[p] <= read[p] + removed;
        if (queue_level(p) + added > QUEUE_WORDS)
          error($sformatf("port %0d queue took a word while it held %0d", p, queue_level(p)));
        if (queue_level(p) + added - removed < 0)
          error($sformatf("port %0d link got a word that the distributor never delivered", p));
      end

      // Note when each word of a scripted beat is taken
      if (offer_index >= 0 && dist_valid0 && dist_ack0)
        ack0_cycle[offer_index] <= cycle;
      if (offer_index >= 0 && dist_valid1 && dist_ack1)
        ack1_cycle[offer_index] <= cycle;

      // Replace the beat once both words are taken
      // A refill beat carries one word for the port whose link just read.
      open = (!dist_valid0 || dist_ack0) && (!dist_valid1 || dist_ack1);
      if (open && refills_loaded < refills_asked) begin
        dist_word0 <= tagged_word(refill_port, sent[refill_port]);
        dist_bank0 <= 8'd1 << refill_port;
        dist_same_bank <= 1'b0;
        dist_valid0 <= 1'b1;
        dist_valid1 <= 1'b0;
        sent[refill_port] <= sent[refill_port] + 1;
        refills_loaded <= refills_loaded + 1;
        offer_index <= -1;
      end else if (open && script_first.size() > 0) begin
        load_scripted();
      end else if (open && beat < beat_limit) begin
        load_beat();
      end else begin
        dist_valid0 <= dist_valid0 && !dist_ack0;
        dist_valid1 <= dist_valid1 && !dist_ack1;
      end
    end

    // Follow each acked word to queue_data and check it
    returning[0] <= queue_ack & queue_read;
    for (int stage = 1; stage < RETURN_EDGES; stage++)
      returning[stage] <= returning[stage - 1];
    for (int p = 0; p < PORTS; p++) begin
      if (returning[RETURN_EDGES - 1][p]) begin
        logic [127:0] expected;
        expected = tagged_word(p, arrived[p]);
        if (queue_data[p] !== expected)
          error($sformatf("port %0d word %0d: got %032x, expected %032x",
                          p, arrived[p], queue_data[p], expected));
        arrived[p] <= arrived[p] + 1;
      end
    end

    // Measure the window
    if (measuring) begin
      window_cycles <= window_cycles + 1;
      for (int p = 0; p < PORTS; p++)
        window_reads[p] <= window_reads[p] + (queue_ack[p] ? 1 : 0);
      window_dist <= window_dist + ((dist_valid0 && dist_ack0) ? 1 : 0)
                                 + ((dist_valid1 && dist_ack1) ? 1 : 0);
      if ((dist_valid0 && !dist_ack0) || (dist_valid1 && !dist_ack1))
        window_waits <= window_waits + 1;
    end
  end

  // Watchdog
  initial begin
    #(period_log * 20000.0);
    $display("BENCH FAIL: watchdog expired at %0.1f ns in run %s", $realtime, test_name);
    $finish;
  end

  // Steps
  // Inputs change at the falling edge, because Verilator turns a
  // non-blocking assignment in an initial block into a blocking one.

  task automatic bring_up();
    repeat (4) @(negedge clk_log);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_log);
    replay_active = 1'b1;
    repeat (2) @(negedge clk_log);
    note("reset released, replay active");
  endtask

  // Fill every queue with no link asking
  task automatic fill_queues();
    int cycles;
    bit full;
    beat_limit = FILL_BEATS;
    cycles = 0;
    do begin
      @(negedge clk_log);
      cycles++;
      full = 1;
      for (int p = 0; p < PORTS; p++)
        if (queue_level(p) != QUEUE_WORDS)
          full = 0;
    end while (!full && cycles < FILL_CYCLES);
    if (!full) begin
      error($sformatf("queues not full after %0d cycles", cycles));
      return;
    end
    note($sformatf("every queue holds %0d words after %0d cycles", QUEUE_WORDS, cycles));
  endtask

  // Read one word on one link
  task automatic read_one(int port);
    int cycles;
    bit acked;
    @(negedge clk_log);
    queue_read[port] = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_log);
      acked = queue_ack[port];
      cycles++;
    end while (!acked && cycles < READ_CYCLES);
    @(negedge clk_log);
    queue_read[port] = 1'b0;
    if (!acked)
      error($sformatf("port %0d link not acked in %0d cycles", port, READ_CYCLES));
  endtask

  // Write one word back into a queue that a link has just read
  task automatic refill_one(int port);
    int cycles;
    int target;
    target = taken[port] + 1;
    @(negedge clk_log);
    refill_port = port;
    refills_asked++;
    cycles = 0;
    do begin
      @(negedge clk_log);
      cycles++;
    end while (taken[port] != target && cycles < READ_CYCLES);
    if (taken[port] != target)
      error($sformatf("port %0d refill not taken in %0d cycles", port, READ_CYCLES));
  endtask

  // Put the heads in step with every queue full: head of port p at slot 9 - p
  // Every word read is written back before the next read, so each tail
  // stays on its head's slot.
  task automatic stagger_heads();
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 9 - p; n++) begin
        read_one(p);
        refill_one(p);
      end
    end
    repeat (SETTLE_CYCLES) @(negedge clk_log);
    for (int p = 0; p < PORTS; p++) begin
      if (read[p] != 9 - p || queue_level(p) != QUEUE_WORDS)
        error($sformatf("port %0d head at slot %0d with %0d words, expected slot %0d with %0d",
                        p, read[p], queue_level(p), 9 - p, QUEUE_WORDS));
      note($sformatf("port %0d head at slot %0d, tail at slot %0d, %0d words queued",
                     p, read[p] % QUEUE_WORDS, taken[p] % QUEUE_WORDS, queue_level(p)));
    end
  endtask

  // Let every link ask in every cycle and measure
  task automatic stream(int cycles);
    note($sformatf("every link asks in every cycle for %0d cycles", cycles));
    @(negedge clk_log);
    beat_limit = 64'h7FFF_FFFF_FFFF_FFFF;
    @(negedge clk_log);
    queue_read = '1;
    measuring = 1'b1;
    repeat (cycles) @(posedge clk_log);
    @(negedge clk_log);
    queue_read = '0;
    measuring = 1'b0;
    beat_limit = 0;
    repeat (RETURN_EDGES + 4) @(negedge clk_log);
  endtask

  // Check the window against the rate rule and print the figures
  task automatic report(string name);
    int total;
    int least;
    int checked;
    int read_rate;
    int dist_rate;
    total = 0;
    least = STREAM_CYCLES;
    checked = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += window_reads[p];
      checked += arrived[p];
      if (window_reads[p] < least)
        least = window_reads[p];
      if (arrived[p] != read[p])
        error($sformatf("port %0d: %0d words acked, %0d arrived", p, read[p], arrived[p]));
      note($sformatf("port %0d link read %0d words in the window", p, window_reads[p]));
    end
    if (window_cycles == 0 || checked == 0) begin
      error("no window measured or no word checked");
      read_rate = 0;
      dist_rate = 0;
    end else begin
      read_rate = total * 1000 / window_cycles;
      dist_rate = window_dist * 1000 / window_cycles;
    end
    if (read_rate < rate_floor)
      error($sformatf("links read %0d words per 1,000 cycles, at least %0d needed",
                      read_rate, rate_floor));
    if (dist_rate < rate_floor)
      error($sformatf("distributor delivered %0d words per 1,000 cycles, at least %0d needed",
                      dist_rate, rate_floor));
    $display("FIGURE %s_read_words_per_kcycle %0d", name, read_rate);
    $display("FIGURE %s_dist_words_per_kcycle %0d", name, dist_rate);
    $display("FIGURE %s_dist_waits %0d", name, window_waits);
    $display("FIGURE %s_least_link_words %0d", name, least);
    $display("FIGURE %s_words_checked %0d", name, checked);
  endtask

  // Queue one beat and return its index among the scripted beats
  function automatic int script_beat(int first, int second);
    script_first.push_back(first);
    script_second.push_back(second);
    return scripted_loaded + script_first.size() - 1;
  endfunction

  // Wait until every scripted word is taken and the log is quiet
  task automatic run_script();
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk_log);
      cycles++;
    end while ((script_first.size() > 0 || dist_valid0 || dist_valid1) && cycles < SCRIPT_CYCLES);
    if (cycles >= SCRIPT_CYCLES)
      error($sformatf("scripted beats not taken in %0d cycles", SCRIPT_CYCLES));
    repeat (4) @(negedge clk_log);
  endtask

  // Make a deferred write, a first word and a second word of another port meet in one bank
  // Beat one puts two ports on the bank, so its second word is written a
  // cycle late from the deferred slot. Beat two follows in the next cycle
  // with two more ports on the bank: its first word is deferred behind that
  // write and its second word must wait a cycle, because the deferred slot
  // holds one word.
  task automatic hold_second_word(int bank, ref int held);
    int ports [4];
    int beat_one;
    int beat_two;
    for (int n = 0; n < 4; n++)
      ports[n] = (bank + 3 - n) % 8;

    // Walk each tail to a slot in the bank
    for (int n = 0; n < 4; n++) begin
      int unsigned slot;
      slot = sent[ports[n]];
      while (slot_bank(slot, ports[n]) != bank) begin
        void'(script_beat(ports[n], -1));
        slot++;
      end
    end
    run_script();
    for (int n = 0; n < 4; n++)
      if (slot_bank(taken[ports[n]], ports[n]) != bank)
        error($sformatf("bank %0d: port %0d tail at slot %0d is in bank %0d",
                        bank, ports[n], taken[ports[n]], slot_bank(taken[ports[n]], ports[n])));

    // Offer the two beats back to back
    beat_one = script_beat(ports[0], ports[1]);
    beat_two = script_beat(ports[2], ports[3]);
    run_script();

    // Check the acks of both beats
    if (ack1_cycle[beat_one] != ack0_cycle[beat_one])
      error($sformatf("bank %0d: beat one words taken in cycles %0d and %0d, not together",
                      bank, ack0_cycle[beat_one], ack1_cycle[beat_one]));
    if (ack0_cycle[beat_two] != ack0_cycle[beat_one] + 1)
      error($sformatf("bank %0d: beat two first word taken in cycle %0d, beat one in %0d, so no deferred write was met",
                      bank, ack0_cycle[beat_two], ack0_cycle[beat_one]));
    if (ack1_cycle[beat_two] != ack0_cycle[beat_two] + 1)
      error($sformatf("bank %0d: port %0d word taken in cycle %0d, the first word of its beat in %0d, expected one cycle later",
                      bank, ports[3], ack1_cycle[beat_two], ack0_cycle[beat_two]));
    else
      held++;
    note($sformatf("bank %0d: ports %0d and %0d, then %0d and %0d, second word of port %0d waited %0d cycle",
                   bank, ports[0], ports[1], ports[2], ports[3], ports[3],
                   ack1_cycle[beat_two] - ack0_cycle[beat_two]));
  endtask

  // Read every queue empty and check that each word arrived
  task automatic drain_queues(string name, int held);
    int cycles;
    int checked;
    bit empty;
    @(negedge clk_log);
    queue_read = '1;
    cycles = 0;
    do begin
      @(negedge clk_log);
      cycles++;
      empty = 1;
      for (int p = 0; p < PORTS; p++)
        if (queue_level(p) != 0)
          empty = 0;
    end while (!empty && cycles < DRAIN_CYCLES);
    queue_read = '0;
    repeat (RETURN_EDGES + 4) @(negedge clk_log);
    if (!empty)
      error($sformatf("queues not empty after %0d cycles of reads", cycles));
    checked = 0;
    for (int p = 0; p < PORTS; p++) begin
      checked += arrived[p];
      if (arrived[p] != sent[p] || taken[p] != sent[p])
        error($sformatf("port %0d: %0d words sent, %0d taken, %0d arrived",
                        p, sent[p], taken[p], arrived[p]));
    end
    if (checked == 0)
      error("no word checked");
    note($sformatf("%0d words read back in %0d cycles", checked, cycles));
    $display("FIGURE %s_held_words %0d", name, held);
    $display("FIGURE %s_words_checked %0d", name, checked);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish;
  endtask

  // Runs
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("rate_floor=%d", rate_floor));
    void'($value$plusargs("corrupt_word=%d", corrupt_word));
    bring_up();

    case (test_name)
      "log_heads_in_step": begin
        fill_queues();
        stagger_heads();
        stream(STREAM_CYCLES);
        report(test_name);
      end
      "log_heads_together": begin
        fill_queues();
        stream(STREAM_CYCLES);
        report(test_name);
      end
      "log_held_second_word": begin
        int held;
        held = 0;
        for (int bank = 0; bank < 8; bank++)
          hold_second_word(bank, held);
        drain_queues(test_name, held);
        if (held != 8)
          error($sformatf("second word held in %0d of 8 banks", held));
      end
      default:
        error($sformatf("unknown run '%s'", test_name));
    endcase

    finish_run();
  end

endmodule
