// Unit testbench of the frame-memory split against a frame-memory model.
module fm_split_tb;
  import fbc_pkg::*;

  localparam int ENGINES = 3;
  localparam int ADDRESS_SPACE = 1 << 18;
  localparam int SETTLE_CYCLES = 18;
  localparam int MAX_OUTSTANDING = 12;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      rd_frame_start = 1'b0;
  logic [17:0]               rd_frame_base = '0;
  logic [11:0]               rd_frame_lines = '0;
  logic [11:0]               rd_line_limit = '0;
  logic                      rd_line_done;
  logic                      rd_frame_requested;
  logic                      fm_rd_valid;
  logic                      fm_rd_ready = 1'b0;
  logic [17:0]               fm_rd_addr;
  logic [127:0]              fm_rd_data = '0;
  logic                      fm_rd_data_valid = 1'b0;
  logic [ENGINES-1:0]        dec_word_valid;
  logic [ENGINES-1:0][31:0]  dec_word_data;
  logic [ENGINES-1:0]        dec_word_sol;
  logic [ENGINES-1:0]        dec_word_sof;
  logic [ENGINES-1:0]        dec_word_ready = '0;

  always #3.72 clk = !clk;

  fbc_fm_split #(
    .ENGINES(ENGINES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .rd_frame_start(rd_frame_start),
    .rd_frame_base(rd_frame_base),
    .rd_frame_lines(rd_frame_lines),
    .rd_line_limit(rd_line_limit),
    .rd_line_done(rd_line_done),
    .rd_frame_requested(rd_frame_requested),
    .fm_rd_valid(fm_rd_valid),
    .fm_rd_ready(fm_rd_ready),
    .fm_rd_addr(fm_rd_addr),
    .fm_rd_data(fm_rd_data),
    .fm_rd_data_valid(fm_rd_data_valid),
    .dec_word_valid(dec_word_valid),
    .dec_word_data(dec_word_data),
    .dec_word_sol(dec_word_sol),
    .dec_word_sof(dec_word_sof),
    .dec_word_ready(dec_word_ready)
  );

  // SETTINGS
  int    seed = 1;
  string test = "random";
  string bad = "none";
  int    frame_count = 4;

  // FRAME-MEMORY MODEL
  // Word contents follow from the address and a per-frame key, so every
  // frame reads different data from the same region.
  logic [31:0] memory_key = 32'h1234_5678;

  function automatic logic [127:0] memory_word(input logic [17:0] address, input logic [31:0] key);
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[lane*32 +: 32] = {address[13:0], 2'(lane), 16'(key)} ^ (key * (32'(address) + 32'd7) * 32'(lane + 3));
    end
    return word;
  endfunction

  typedef struct {
    logic [17:0] address;
    int          due;
    logic [31:0] key;
    int          line;
  } read_t;

  read_t      in_flight [$];
  int         last_due = 0;
  int         latency_fixed = 0;
  bit         swapped = 0;
  bit         inject = 0;
  bit         injected = 0;

  // DECODER EXPECTATIONS
  typedef struct {
    logic [31:0] data;
    logic        sol;
    logic        sof;
  } word_t;

  // Per-decoder queues are kept in associative arrays, because the
  // simulator mishandles unpacked arrays of queues.
  word_t      expected [int];
  int         expected_head [ENGINES];
  int         expected_tail [ENGINES];
  int         delivered [ENGINES];
  int         ready_rate [ENGINES];

  // CONTROL MODEL
  typedef struct {
    logic [17:0] base;
    int          reads_left;
    int          line_base;
  } frame_t;

  frame_t      frames_reading [$];
  int          frame = 0;
  int          frame_lines = 1;
  bit          ready_always = 0;
  int          returned_words [int];
  int          finished_lines [$];
  int          finished_cycle [$];
  int          line_base = 0;
  int          frames_requested = 0;

  int          cycle = 0;
  int          reset_cycle = 0;
  int          release_cycle = -1000;
  int          last_delivery = 0;
  int          errors = 0;
  int          reset_done = 0;
  int          rate_start = 0;
  int          rate_words [ENGINES];
  bit          burst = 0;
  int          bursting = ENGINES;  // decoders that take the burst
  int          starved [ENGINES];
  int          burst_latency = 16;
  int          reservoir [ENGINES];
  int          consumed [ENGINES];

  // Failures are counted and the run goes on a little, so that an assertion
  // behind the first symptom can still fire.
  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic int key(input int decoder, input int index);
    return (decoder << 24) + index;
  endfunction

  function automatic int expected_count(input int decoder);
    return expected_tail[decoder] - expected_head[decoder];
  endfunction

  task automatic begin_frame();
    logic [127:0] word;
    int           address;
    word_t        entry;
    rd_frame_base = (frame == 1) ? 18'(ADDRESS_SPACE - 50) : 18'($urandom);
    frame_lines = (test == "rate") ? 40 : 1 + $urandom % 5;
    rd_frame_lines = 12'(frame_lines);
    memory_key = $urandom;
    for (int decoder = 0; decoder < ENGINES; decoder++) begin
      for (int line = 0; line < frame_lines; line++) begin
        for (int beat = 0; beat < RECORD_BEATS; beat++) begin
          address = (int'(rd_frame_base) + LINE_BEATS * line + RECORD_BEATS * decoder + beat) % ADDRESS_SPACE;
          word = memory_word(18'(address), memory_key);
          for (int lane = 0; lane < 4; lane++) begin
            entry.data = word[lane*32 +: 32];
            entry.sol = (beat == 0 && lane == 0);
            entry.sof = (beat == 0 && lane == 0 && line == 0);
            expected[key(decoder, expected_tail[decoder])] = entry;
            expected_tail[decoder]++;
          end
        end
      end
    end
    line_base = line_base + 1000;
    frames_reading.push_back('{base: rd_frame_base, reads_left: ENGINES * RECORD_BEATS * frame_lines, line_base: line_base});
    frame++;
  endtask

  function automatic int line_of(input logic [17:0] address, input logic [17:0] base);
    int offset;
    offset = (int'(address) - int'(base) + ADDRESS_SPACE) % ADDRESS_SPACE;
    return offset / LINE_BEATS;
  endfunction

  // MEMORY AND CONTROL
  always @(posedge clk) begin
    int latency;
    int due;
    int line;
    cycle <= cycle + 1;

    // Requests taken at this edge.
    if (fm_rd_valid && fm_rd_ready) begin
      if (!rst_n) begin
        fail("read request during reset");
      end
      if (cycle - release_cycle < ((bad == "window") ? SETTLE_CYCLES + 8 : SETTLE_CYCLES)) begin
        fail("read request inside the drop window");
      end
      line = 0;
      if (frames_reading.size() == 0) begin
        fail("read request outside a frame");
      end else begin
        line = line_of(fm_rd_addr, frames_reading[0].base);
        if (frames_reading.size() == 1 && line >= int'(rd_line_limit) + ((bad == "limit") ? -1 : 0)) begin
          fail($sformatf("read of line %0d beyond the limit %0d", line, rd_line_limit));
        end
        line = line + frames_reading[0].line_base;
        frames_reading[0].reads_left--;
        if (frames_reading[0].reads_left == 0) begin
          void'(frames_reading.pop_front());
        end
      end
      latency = (latency_fixed != 0) ? latency_fixed : 1 + $urandom % 16;
      due = cycle + latency;
      if (due <= last_due) begin
        due = last_due + 1;
      end
      last_due = due;
      in_flight.push_back('{address: fm_rd_addr, due: due, key: memory_key, line: line});
      if (in_flight.size() > MAX_OUTSTANDING) begin
        fail($sformatf("%0d reads outstanding", in_flight.size()));
      end
    end

    // Returns seen at the next edge; the model keeps returning through a reset.
    fm_rd_data_valid <= 1'b0;
    if (in_flight.size() != 0 && in_flight[0].due == cycle + 1) begin
      read_t read;
      if (bad == "order" && !swapped && in_flight.size() > 1 && cycle > 200) begin
        read = in_flight[1];
        in_flight[1] = in_flight[0];
        in_flight[1].due = read.due;
        read.due = in_flight[0].due;
        swapped = 1;
        void'(in_flight.pop_front());
        in_flight.push_front(read);
      end
      read = in_flight.pop_front();
      fm_rd_data_valid <= 1'b1;
      fm_rd_data <= memory_word(read.address, read.key);
      if (rst_n && cycle + 2 - release_cycle > SETTLE_CYCLES) begin
        returned_words[read.line]++;
        if (returned_words[read.line] == LINE_BEATS + ((bad == "line") ? 1 : 0)) begin
          finished_lines.push_back(read.line);
          finished_cycle.push_back(cycle + 1);
        end
      end
    end else if (bad == "extra" && inject && !injected) begin
      fm_rd_data_valid <= 1'b1;
      injected = 1;
    end else if (reset_done != 0 && cycle + 2 - release_cycle == SETTLE_CYCLES + ((bad == "early") ? 1 : 0)) begin
      // A stale return at the last edge of the window must be dropped.
      fm_rd_data_valid <= 1'b1;
      fm_rd_data <= '1;
    end

    // Request channel ready, with stalls.
    if (test == "rate" || ready_always) begin
      fm_rd_ready <= 1'b1;
    end else begin
      fm_rd_ready <= ($urandom % 100 < 75);
    end
  end

  // Read-after-write limit: the written lines grow while the frame is read.
  always @(posedge clk) begin
    if (test == "rate" || test == "reset") begin
      rd_line_limit <= 12'd4095;
    end else if (rd_frame_start) begin
      rd_line_limit <= 12'd1;
    end else if ($urandom % 150 == 0 && rd_line_limit < 12'd4095) begin
      rd_line_limit <= rd_line_limit + 12'd1;
    end
  end

  // DECODERS
  always @(posedge clk) begin
    word_t head;
    for (int decoder = 0; decoder < ENGINES; decoder++) begin
      if (rst_n && dec_word_valid[decoder] && dec_word_ready[decoder]) begin
        last_delivery = cycle;
        delivered[decoder]++;
        if (expected_count(decoder) == 0) begin
          fail($sformatf("decoder %0d got an unexpected word %h", decoder, dec_word_data[decoder]));
        end else begin
          head = expected[key(decoder, expected_head[decoder])];
          if (dec_word_data[decoder] != head.data || dec_word_sol[decoder] != head.sol || dec_word_sof[decoder] != head.sof) begin
            fail($sformatf("decoder %0d word %0d: %h sol %0d sof %0d, expected %h sol %0d sof %0d", decoder, delivered[decoder], dec_word_data[decoder], dec_word_sol[decoder], dec_word_sof[decoder], head.data, head.sol, head.sof));
          end
          expected.delete(key(decoder, expected_head[decoder]));
          expected_head[decoder]++;
        end
        if (cycle >= rate_start) begin
          rate_words[decoder]++;
        end
      end
      if (burst && decoder < bursting && consumed[decoder] < 112 * 25) begin
        // The decoder model holds up to two words and codes 25 bits a
        // cycle; a cycle with fewer bits in hand is a stall.
        if (dec_word_valid[decoder] && dec_word_ready[decoder]) begin
          reservoir[decoder] += 32;
        end
        if (reservoir[decoder] >= 25) begin
          reservoir[decoder] -= 25;
          consumed[decoder] += 25;
        end else begin
          starved[decoder]++;
        end
        dec_word_ready[decoder] <= (reservoir[decoder] <= 32);
      end else begin
        dec_word_ready[decoder] <= ($urandom % 100 < ready_rate[decoder]);
      end
    end
  end

  // LINE AND FRAME PULSES
  always @(posedge clk) begin
    if (rst_n && rd_line_done) begin
      if (finished_lines.size() == 0) begin
        fail("rd_line_done before all words of the line were returned");
      end else begin
        void'(finished_lines.pop_front());
        void'(finished_cycle.pop_front());
      end
    end
    if (finished_cycle.size() != 0 && cycle - finished_cycle[0] > 5) begin
      fail($sformatf("no rd_line_done for line %0d", finished_lines[0]));
      void'(finished_lines.pop_front());
      void'(finished_cycle.pop_front());
    end
    if (rst_n && rd_frame_requested) begin
      frames_requested++;
      if (frames_reading.size() > 1 || (frames_reading.size() == 1 && frames_reading[0].reads_left > 2)) begin
        fail("rd_frame_requested before the frame's last read was queued");
      end
    end
    if (errors > 20) begin
      $fatal(1, "FAIL too many errors");
    end
  end

  // RUN
  task automatic run_frames(input int count);
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      #1;
      begin_frame();
      rd_frame_start = 1'b1;
      @(posedge clk);
      #1;
      rd_frame_start = 1'b0;
      while (frames_requested < frame) begin
        @(posedge clk);
        if (cycle - last_delivery > 2000) begin
          $fatal(1, "FAIL no delivery for 2000 cycles");
        end
      end
      repeat ($urandom % 4) @(posedge clk);
    end
  endtask

  task automatic wait_drained();
    bit waiting;
    waiting = 1;
    while (waiting) begin
      @(posedge clk);
      if (cycle - last_delivery > 2000) begin
        $fatal(1, "FAIL no delivery for 2000 cycles");
      end
      waiting = 0;
      for (int decoder = 0; decoder < ENGINES; decoder++) begin
        if (expected_count(decoder) != 0) begin
          waiting = 1;
        end
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // A reset with reads in flight: the model returns them during and after
  // the reset, and the split must drop every one.
  task automatic reset_in_flight(input int length);
    latency_fixed = 16;
    ready_always = 1;
    while (in_flight.size() < 12) begin
      @(posedge clk);
      if (cycle - last_delivery > 2000) begin
        $fatal(1, "FAIL fewer than 12 reads in flight");
      end
    end
    $display("reset of %0d cycles with %0d reads in flight", length, in_flight.size());
    #2;
    rst_n = 1'b0;
    reset_cycle = cycle;
    repeat (length) @(posedge clk);
    #2;
    rst_n = 1'b1;
    release_cycle = cycle;
    reset_done++;
    expected.delete();
    for (int decoder = 0; decoder < ENGINES; decoder++) begin
      expected_head[decoder] = 0;
      expected_tail[decoder] = 0;
    end
    finished_lines = {};
    finished_cycle = {};
    frames_reading = {};
    latency_fixed = 0;
    ready_always = 0;
    frames_requested = 0;
    frame = 0;
    line_base = line_base + 1000;
    last_delivery = cycle;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("bad=%s", bad));
    void'($value$plusargs("bursting=%d", bursting));
    void'($value$plusargs("latency=%d", burst_latency));
    void'($urandom(seed));
    for (int decoder = 0; decoder < ENGINES; decoder++) begin
      ready_rate[decoder] = (test == "rate") ? 100 : 40 + $urandom % 61;
    end
    if (bad == "credit") begin
      force dut.credit = '1;
    end
    if (bad == "tags") begin
      // Reads beyond the slots with the tag queue's hold removed, which
      // overrun the queue before the first of them returns.
      force dut.tag_space = 1'b1;
      force dut.g_buffer[0].u_buffer.reserved = '0;
      force dut.g_buffer[1].u_buffer.reserved = '0;
      force dut.g_buffer[2].u_buffer.reserved = '0;
      latency_fixed = 16;
      ready_always = 1;
    end
    if (bad == "reserved") begin
      force dut.g_buffer[0].u_buffer.reserved = '0;
    end
    if (bad == "underflow") begin
      force dut.u_tags.pop = 1'b1;
    end
    if (bad == "quiet") begin
      force dut.u_arbiter.enable = 1'b1;
    end
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    release_cycle = cycle;

    if (test == "rate") begin
      // Every decoder always ready, 16 cycles of latency, no request stalls.
      latency_fixed = 16;
      @(posedge clk);
      #1;
      begin_frame();
      rate_start = cycle + 300;
      rd_frame_start = 1'b1;
      @(posedge clk);
      #1;
      rd_frame_start = 1'b0;
      repeat (2300) @(posedge clk);
      for (int decoder = 0; decoder < ENGINES; decoder++) begin
        $display("FIGURE feed_bits_per_cycle decoder %0d %0.2f", decoder, 32.0 * rate_words[decoder] / (cycle - rate_start));
      end
      wait_drained();
    end else if (test == "burst") begin
      // Slow decoders fill their slots, then take 25 bits a cycle for 112
      // cycles and must never wait for a word.
      latency_fixed = burst_latency;
      ready_always = 1;
      for (int decoder = 0; decoder < ENGINES; decoder++) begin
        ready_rate[decoder] = 10;
      end
      @(posedge clk);
      #1;
      begin_frame();
      rd_frame_start = 1'b1;
      @(posedge clk);
      #1;
      rd_frame_start = 1'b0;
      repeat (400) @(posedge clk);
      for (int decoder = 0; decoder < ENGINES; decoder++) begin
        reservoir[decoder] = 64;
      end
      @(posedge clk);
      burst = 1;
      repeat (300) @(posedge clk);
      burst = 0;
      for (int decoder = 0; decoder < ENGINES; decoder++) begin
        $display("FIGURE burst_stall_cycles decoder %0d %0d", decoder, starved[decoder]);
        if (decoder < bursting && starved[decoder] != 0) begin
          fail($sformatf("decoder %0d stalled %0d cycles in the burst", decoder, starved[decoder]));
        end
        ready_rate[decoder] = 100;
      end
      wait_drained();
    end else if (test == "reset") begin
      int lengths [3] = '{1, 10, 9};
      for (int index = 0; index < 3; index++) begin
        @(posedge clk);
        #1;
        begin_frame();
        rd_frame_start = 1'b1;
        @(posedge clk);
        #1;
        rd_frame_start = 1'b0;
        reset_in_flight(lengths[index]);
        // A frame starts in the first cycle after the reset.
        run_frames(2);
        wait_drained();
      end
    end else if (bad == "restart") begin
      // A second frame start while the first is still being requested.
      @(posedge clk);
      #1;
      begin_frame();
      rd_frame_start = 1'b1;
      repeat (40) @(posedge clk);
      #1;
      rd_frame_start = 1'b0;
    end else begin
      run_frames(frame_count);
      wait_drained();
    end

    // A return with no read outstanding.
    if (bad == "extra") begin
      inject = 1;
      repeat (5) @(posedge clk);
    end

    if (finished_lines.size() != 0) begin
      fail("lines left without rd_line_done");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
