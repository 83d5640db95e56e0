module decoder_tb;

  localparam int MAX_WORDS = 18 * 116;
  localparam int MAX_PIXELS = 18 * 360;
  localparam int LINE_PIXELS = 360;
  localparam int SLOTS = 5;             // 128-bit buffer words the split keeps for a decoder
  localparam int READ_LATENCY = 16;     // frame-memory cycles, worst case
  localparam int SPLIT_STAGES = 2;      // registers between the frame-memory port and the decoder

  // SETTINGS
  string stream;
  string test;
  string bad;
  int    seed;
  int    ready_percent;
  int    gap_percent;
  int    pause_percent;
  int    timeout;
  int    line_limit;

  initial begin
    if (!$value$plusargs("stream=%s", stream)) stream = "";
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 20;
    if (!$value$plusargs("pause=%d", pause_percent)) pause_percent = 1;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 200000;
    if (!$value$plusargs("line_limit=%d", line_limit)) line_limit = 448;
  end

  // CLOCK AND GATE
  // The engine clock is gated as control gates it: open while a word is offered or the decoder
  // is busy. +bad=busy leaves busy out.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic gate_enable;
  logic gate_open;
  logic gated_clk;

  always #5 clk = !clk;

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign gated_clk = clk && gate_open;

  // DEVICE
  logic        word_valid = 1'b0;
  logic [31:0] word_data = '0;
  logic        word_sol = 1'b0;
  logic        word_sof = 1'b0;
  logic        word_ready;
  logic        pix_valid;
  logic [19:0] pix_data;
  logic        pix_sof;
  logic        pix_ready = 1'b0;
  logic        busy;

  assign gate_enable = word_valid || (bad == "busy" ? 1'b0 : busy);

  fbc_decoder u_dut (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_sol   (word_sol),
    .word_sof   (word_sof),
    .word_ready (word_ready),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_ready  (pix_ready),
    .busy       (busy)
  );

  // STREAMS
  logic [35:0] words [MAX_WORDS];
  logic [23:0] pixels [MAX_PIXELS];
  int word_count;
  int pixel_count;

  initial begin
    for (int i = 0; i < MAX_WORDS; i++) words[i] = '1;
    for (int i = 0; i < MAX_PIXELS; i++) pixels[i] = '1;
    $readmemh({stream, ".words.hex"}, words);
    $readmemh({stream, ".pixels.hex"}, pixels);
    word_count = 0;
    while (word_count < MAX_WORDS && words[word_count][35:34] == 2'b00) word_count++;
    pixel_count = 0;
    while (pixel_count < MAX_PIXELS && pixels[pixel_count][23:21] == 3'b000) pixel_count++;
    if (word_count == 0 || pixel_count == 0 || word_count % 116 != 0 || pixel_count % LINE_PIXELS != 0) begin
      $display("FAIL stream %s: %0d words, %0d pixels", stream, word_count, pixel_count);
      $finish;
    end
    if (bad == "pixel") pixels[1234][3] = !pixels[1234][3];
    if (bad == "word") words[300][5] = !words[300][5];
    // One word fewer in the second record.
    if (bad == "short") begin
      for (int i = 116 + 60; i < word_count - 1; i++) words[i] = words[i+1];
      word_count--;
    end
  end

  // RESULTS
  int  errors = 0;
  int  words_sent = 0;
  int  pixels_seen = 0;
  longint cycle = 0;
  longint line_end [MAX_PIXELS / LINE_PIXELS];
  longint record_offered [MAX_WORDS / 116];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // WORD SOURCE AND PANEL
  // Everything is driven and checked at the falling edge, where the device's outputs are settled:
  // a transfer is counted when valid and ready will both be high at the next rising edge.
  int pause_left = 0;
  int slot_ready_at [SLOTS];
  int slot_words [SLOTS];
  int fetch_next = 0;
  int deliver_slot = 0;
  logic offering = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check_pixel();
    if (pixels_seen >= pixel_count) begin
      fail($sformatf("extra pixel %05x", pix_data));
    end else begin
      if (pix_data !== pixels[pixels_seen][19:0]) begin
        fail($sformatf("pixel mismatch at line %0d x %0d: got %05x, expected %05x", pixels_seen / LINE_PIXELS,
                       pixels_seen % LINE_PIXELS, pix_data, pixels[pixels_seen][19:0]));
      end
      if (pix_sof !== pixels[pixels_seen][20]) begin
        fail($sformatf("pix_sof %0d at pixel %0d", pix_sof, pixels_seen));
      end
      if (pixels_seen % LINE_PIXELS == LINE_PIXELS - 1) begin
        line_end[pixels_seen / LINE_PIXELS] = cycle;
      end
    end
    pixels_seen++;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      // Offer: a word not yet taken stays offered.
      if (test == "rate") begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_words[s] == 0 && slot_ready_at[s] < 0 && fetch_next < word_count / 4) begin
            slot_ready_at[s] = int'(cycle) + READ_LATENCY + SPLIT_STAGES;
            fetch_next++;
            break;
          end
        end
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_ready_at[s] >= 0 && cycle >= slot_ready_at[s]) begin
            slot_ready_at[s] = -1;
            slot_words[s] = 4;
          end
        end
        offering = words_sent < word_count && slot_words[deliver_slot] > 0;
        pix_ready = 1'b1;
      end else begin
        if (offering) begin
          offering = 1'b1;
        end else if (pause_left > 0) begin
          pause_left--;
        end else if (words_sent < word_count && $urandom_range(99) < pause_percent) begin
          pause_left = $urandom_range(60, 20);
        end else begin
          offering = words_sent < word_count && $urandom_range(99) >= gap_percent;
        end
        pix_ready = $urandom_range(99) < ready_percent;
      end

      word_valid = offering;
      word_data = offering ? words[words_sent][31:0] : 32'hdead_beef;
      word_sol = offering && words[words_sent][32];
      word_sof = offering && words[words_sent][33];
      if (offering && words_sent % 116 == 0 && record_offered[words_sent / 116] == 0) begin
        record_offered[words_sent / 116] = cycle;
      end

      // Transfers at the coming rising edge.
      if (pix_valid && !busy) fail("pix_valid while busy is low");
      if (pix_valid && pix_ready) check_pixel();
      if (word_valid && word_ready) begin
        words_sent++;
        offering = 1'b0;
        if (test == "rate") begin
          slot_words[deliver_slot]--;
          if (slot_words[deliver_slot] == 0) deliver_slot = (deliver_slot + 1) % SLOTS;
        end
      end
    end
  end

  // CONTROL
  initial begin
    int settle;
    longint longest;
    longint latency;
    void'($urandom(seed));
    foreach (record_offered[r]) record_offered[r] = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready_at[s] = -1;
      slot_words[s] = 0;
    end
    // The reset asserts with the engine clock closed, as it does when the gate is shut.
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (bad == "credit") begin
      // Credits held full while the panel stalls overrun the output FIFO.
      wait (pixels_seen > 100);
      force u_dut.credits = 4'(u_dut.OUTPUT_DEPTH);
      ready_percent = 0;
    end
    while (pixels_seen < pixel_count && cycle < timeout) @(posedge clk);
    if (pixels_seen < pixel_count) begin
      fail($sformatf("timeout: %0d of %0d pixels, %0d of %0d words", pixels_seen, pixel_count, words_sent, word_count));
    end
    settle = 0;
    while (settle < 200 && (busy || pix_valid)) begin
      @(posedge clk);
      settle++;
    end
    repeat (20) @(posedge clk);
    if (words_sent != word_count) fail($sformatf("%0d of %0d words taken", words_sent, word_count));
    if (busy) fail("busy still high after the stream");
    if (pixels_seen != pixel_count) fail($sformatf("%0d pixels out, expected %0d", pixels_seen, pixel_count));

    // Throughput: the longest time between line ends, and the time a line takes from its first word.
    longest = 0;
    latency = 0;
    for (int y = 1; y < pixel_count / LINE_PIXELS; y++) begin
      if (line_end[y] - line_end[y-1] > longest) longest = line_end[y] - line_end[y-1];
      if ($test$plusargs("lines")) $display("line %0d ends %0d cycles after line %0d", y, line_end[y] - line_end[y-1], y - 1);
    end
    for (int y = 0; y < pixel_count / LINE_PIXELS; y++) begin
      if (line_end[y] - record_offered[y] > latency) latency = line_end[y] - record_offered[y];
    end
    if (test == "rate") begin
      $display("FIGURE line_cycles %0d", longest);
      $display("FIGURE line_latency %0d", latency);
      if (longest >= line_limit) fail($sformatf("a line took %0d cycles", longest));
    end
    if (errors == 0) begin
      $display("PASS %s %s seed %0d: %0d words, %0d pixels", stream, test, seed, word_count, pixel_count);
    end else begin
      $display("FAIL %s: %0d errors", stream, errors);
      $fatal(1, "decoder test failed");
    end
    $finish;
  end

endmodule
