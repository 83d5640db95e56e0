// Unit testbench of the frame-memory merge: random encoders, stalls and frame bases.
module fm_merge_tb;
  import fbc_pkg::*;

  localparam int ENGINES = 3;
  localparam int ADDRESS_SPACE = 1 << 18;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [ENGINES-1:0]        enc_word_valid = '0;
  logic [ENGINES-1:0][31:0]  enc_word_data = '0;
  logic [ENGINES-1:0]        enc_word_last = '0;
  logic [ENGINES-1:0]        enc_word_sof = '0;
  logic [ENGINES-1:0]        enc_room;
  logic [17:0]               frame_base = '0;
  logic                      wr_line_done;
  logic                      wr_line_done_first;
  logic                      fm_wr_valid;
  logic                      fm_wr_ready = 1'b0;
  logic [17:0]               fm_wr_addr;
  logic [127:0]              fm_wr_data;

  always #3.72 clk = !clk;

  fbc_fm_merge #(
    .ENGINES(ENGINES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .enc_word_valid(enc_word_valid),
    .enc_word_data(enc_word_data),
    .enc_word_last(enc_word_last),
    .enc_word_sof(enc_word_sof),
    .enc_room(enc_room),
    .frame_base(frame_base),
    .wr_line_done(wr_line_done),
    .wr_line_done_first(wr_line_done_first),
    .fm_wr_valid(fm_wr_valid),
    .fm_wr_ready(fm_wr_ready),
    .fm_wr_addr(fm_wr_addr),
    .fm_wr_data(fm_wr_data)
  );

  // SETTINGS
  int    seed = 1;
  string test = "random";
  string bad = "none";
  int    frame_count = 4;
  int    drain_words = ENC_DRAIN_WORDS;
  int    longest_record = 113;
  int    peak_rate = 78;  // percent of cycles with a word in the rate test (25 bits a cycle)

  // EXPECTED WORDS
  typedef struct {
    logic [17:0]  address;
    logic [127:0] data;
    int           line;
  } beat_t;

  // Per-segment queues are kept in associative arrays, because the
  // simulator mishandles unpacked arrays of queues.
  beat_t       expected [int];
  int          expected_head [ENGINES];
  int          expected_tail [ENGINES];
  int          accepted_words [int];
  int          finished_lines [$];
  int          finished_cycle [$];
  logic        line_is_first [int];

  // ENCODER MODEL
  logic [31:0] record_words [int];
  int          record_length [ENGINES];
  int          emitted [ENGINES];
  int          word_rate [ENGINES];
  int          drain_left [ENGINES];
  int          frame = 0;
  int          line_in_frame = 0;
  int          lines_in_frame = 1;
  int          global_line = 0;
  int          gap = 0;
  bit          encoding_done = 0;
  bit          first_record [ENGINES];
  logic [17:0] base_in_use = '0;

  int          cycle = 0;
  int          last_transfer = 0;
  int          stall_left = 0;
  int          room_low_cycles = 0;
  int          busy_cycles = 0;
  int          errors = 0;

  // Failures are counted and the run goes on a little, so that an assertion
  // behind the first symptom can still fire.
  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // One record of each segment for the next line, with the words the
  // write channel must carry for it.
  function automatic int key(input int segment, input int index);
    return (segment << 24) + index;
  endfunction

  function automatic int expected_count(input int segment);
    return expected_tail[segment] - expected_head[segment];
  endfunction

  task automatic start_line(input logic [17:0] base);
    logic [31:0] words [$];
    int          length;
    int          address;
    logic [127:0] beat;
    beat_t        entry;
    for (int segment = 0; segment < ENGINES; segment++) begin
      // The rate tests use full records, as coded lines nearly always are.
      length = (test == "rate") ? 110 + $urandom % 4 : 34 + ($urandom % (longest_record - 33));
      words = {};
      for (int index = 0; index < length; index++) begin
        words.push_back($urandom);
      end
      for (int index = 0; index < length; index++) begin
        record_words[key(segment, index)] = words[index];
      end
      record_length[segment] = length;
      emitted[segment] = 0;
      first_record[segment] = (line_in_frame == 0);
      for (int beat_index = 0; beat_index < RECORD_BEATS; beat_index++) begin
        beat = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (4 * beat_index + lane < length) begin
            beat[lane*32 +: 32] = words[4 * beat_index + lane];
          end
        end
        if (bad == "padding" && 4 * beat_index >= length) begin
          beat[0] = 1'b1;
        end
        address = (int'(base) + LINE_BEATS * line_in_frame + RECORD_BEATS * segment + beat_index) % ADDRESS_SPACE;
        if (bad == "address" && segment == 1 && beat_index == 5) begin
          address = (address + 1) % ADDRESS_SPACE;
        end
        entry.address = 18'(address);
        entry.data = beat;
        entry.line = global_line;
        expected[key(segment, expected_tail[segment])] = entry;
        expected_tail[segment]++;
      end
    end
    line_is_first[global_line] = (line_in_frame == 0) ^ (bad == "first");
    accepted_words[global_line] = 0;
  endtask

  function automatic bit all_emitted();
    for (int segment = 0; segment < ENGINES; segment++) begin
      if (emitted[segment] != record_length[segment]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // STIMULUS
  always @(posedge clk) begin
    bit          pixel_sent;
    logic [31:0] word;
    cycle <= cycle + 1;
    if (rst_n) begin
      pixel_sent = (&enc_room) && ($urandom % 100 < 90);
      if (&enc_room) begin
        busy_cycles <= busy_cycles + 1;
      end else begin
        room_low_cycles <= room_low_cycles + 1;
      end

      // Lines start together, as the encoders get their pixels in step.
      if (!encoding_done && all_emitted()) begin
        if (gap > 0) begin
          gap <= gap - 1;
        end else if (frame == frame_count) begin
          encoding_done <= 1;
        end else begin
          if (line_in_frame == 0) begin
            base_in_use = (frame == 1) ? 18'(ADDRESS_SPACE - 40) : 18'($urandom);
            frame_base <= base_in_use;
          end
          gap <= $urandom % 6;
          start_line(base_in_use);
          global_line++;
          line_in_frame++;
          if (line_in_frame == lines_in_frame) begin
            line_in_frame = 0;
            frame++;
            lines_in_frame = 1 + $urandom % 4;
          end
        end
      end

      for (int segment = 0; segment < ENGINES; segment++) begin
        if (pixel_sent) begin
          drain_left[segment] = drain_words + 1;
        end
        enc_word_valid[segment] <= 1'b0;
        enc_word_last[segment] <= 1'b0;
        enc_word_sof[segment] <= 1'b0;
        if (emitted[segment] != record_length[segment] && drain_left[segment] > 0 && ($urandom % 100 < word_rate[segment])) begin
          word = record_words[key(segment, emitted[segment])];
          emitted[segment]++;
          enc_word_valid[segment] <= 1'b1;
          enc_word_data[segment] <= word;
          enc_word_last[segment] <= (emitted[segment] == record_length[segment]);
          enc_word_sof[segment] <= first_record[segment] || (bad == "sof" && global_line == 2 && emitted[segment] == 5);
          first_record[segment] = 0;
          drain_left[segment]--;
        end
      end

      // FRAME-MEMORY READY
      if (test == "rate") begin
        fm_wr_ready <= 1'b1;
      end else if (test == "full" && stall_left == 0 && $urandom % 50 == 0) begin
        stall_left <= 300;
        fm_wr_ready <= 1'b0;
      end else if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        fm_wr_ready <= 1'b0;
      end else if ($urandom % 300 == 0) begin
        stall_left <= (bad == "drain") ? 400 : 20 + $urandom % 80;
        fm_wr_ready <= 1'b0;
      end else begin
        fm_wr_ready <= ($urandom % 100 < 80);
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    int    segment_found;
    beat_t head;
    if (!rst_n && fm_wr_valid) begin
      fail("fm_wr_valid during reset");
    end
    if (rst_n && fm_wr_valid && fm_wr_ready) begin
      last_transfer = cycle;
      segment_found = -1;
      for (int segment = 0; segment < ENGINES; segment++) begin
        if (expected_count(segment) != 0 && expected[key(segment, expected_head[segment])].address == fm_wr_addr) begin
          segment_found = segment;
        end
      end
      if (segment_found < 0) begin
        fail($sformatf("write to unexpected address %0d", fm_wr_addr));
      end else begin
        head = expected[key(segment_found, expected_head[segment_found])];
        if (fm_wr_data != head.data) begin
          fail($sformatf("segment %0d address %0d data %h, expected %h", segment_found, fm_wr_addr, fm_wr_data, head.data));
        end
        accepted_words[head.line]++;
        if (accepted_words[head.line] == LINE_BEATS) begin
          finished_lines.push_back(head.line);
          finished_cycle.push_back(cycle);
        end
        expected.delete(key(segment_found, expected_head[segment_found]));
        expected_head[segment_found]++;
      end
    end
    if (rst_n && wr_line_done) begin
      if (finished_lines.size() == 0) begin
        fail("wr_line_done before all words of the line were accepted");
      end else begin
        if (wr_line_done_first != line_is_first[finished_lines[0]]) begin
          fail($sformatf("line %0d wr_line_done_first %0d", finished_lines[0], wr_line_done_first));
        end
        void'(finished_lines.pop_front());
        void'(finished_cycle.pop_front());
      end
    end
    if (finished_cycle.size() != 0 && cycle - finished_cycle[0] > 4) begin
      fail($sformatf("no wr_line_done for line %0d", finished_lines[0]));
      void'(finished_lines.pop_front());
      void'(finished_cycle.pop_front());
    end
    if (errors > 20) begin
      $fatal(1, "FAIL too many errors");
    end
  end

  // RUN
  initial begin
    bit waiting;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("bad=%s", bad));
    void'($value$plusargs("peak_rate=%d", peak_rate));
    void'($urandom(seed));
    if (bad == "space") begin
      force dut.u_arbiter.enable = 1'b1;
    end
    if (bad == "grant") begin
      force dut.queue_grant = 3'b001;
    end
    if (bad == "two_grants") begin
      force dut.queue_grant = 3'b011;
    end
    if (bad == "pending") begin
      force dut.u_lines.finish = 1'b0;
    end
    if (bad == "drain") begin
      drain_words = 40;
    end
    if (bad == "long") begin
      longest_record = 120;
    end
    for (int segment = 0; segment < ENGINES; segment++) begin
      word_rate[segment] = (test == "full") ? 100 : (test == "rate") ? peak_rate : 30 + $urandom % 71;
      drain_left[segment] = 0;
    end
    if (test == "rate") begin
      frame_count = 8;
    end
    lines_in_frame = 1 + $urandom % 4;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    waiting = 1;
    while (waiting) begin
      @(posedge clk);
      if (cycle - last_transfer > 3000) begin
        $fatal(1, "FAIL no write for 3000 cycles");
      end
      waiting = !encoding_done || finished_lines.size() != 0;
      for (int segment = 0; segment < ENGINES; segment++) begin
        if (expected_count(segment) != 0) begin
          waiting = 1;
        end
      end
    end
    repeat (10) @(posedge clk);
    if (finished_lines.size() != 0) begin
      fail("lines left without wr_line_done");
    end
    $display("FIGURE lines %0d", global_line);
    $display("FIGURE room_low_percent %0d", (100 * room_low_cycles) / (room_low_cycles + busy_cycles));
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
