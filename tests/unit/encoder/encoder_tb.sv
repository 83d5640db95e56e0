// Three encoders fed from case frames, with records compared against the reference model's.
module encoder_tb;

  import fbc_pkg::*;

  localparam int LINES = 16;            // lines of every case frame
  localparam int SEGMENTS = 3;
  localparam int BEATS = LINES * SEGMENT_PIXELS;
  localparam int RECORD_LIMIT_WORDS = (RECORD_BITS + 31) / 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // OPTIONS
  string cases;                         // comma-separated case names, encoded one frame after another
  int    gaps;                          // 0 full rate, 1 random gaps, 2 long stalls
  int    gate;                          // clock each encoder through a modelled clock gate
  int    reset_line;                    // line of the first frame at which a codec reset cuts it, or -1
  int    seed;

  // STIMULUS
  logic [59:0]  beat [BEATS];
  logic [127:0] expected [LINES * LINE_BEATS];
  logic         pix_valid;
  logic [59:0]  pix_beat;
  logic         pix_sol;
  logic         pix_sof;

  // ENCODERS
  logic [SEGMENTS-1:0] word_valid;
  logic [31:0]         word_data [SEGMENTS];
  logic [SEGMENTS-1:0] word_last;
  logic [SEGMENTS-1:0] word_sof;
  logic [SEGMENTS-1:0] busy;
  logic [SEGMENTS-1:0] gate_open;
  logic [SEGMENTS-1:0] engine_clk;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_engine
    // Latch-style gate: the enable is taken while the clock is low.
    always @(negedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_open[s] <= 1'b1;
      end else begin
        gate_open[s] <= (gate == 0) || pix_valid || busy[s];
      end
    end

    assign engine_clk[s] = clk && gate_open[s];

    fbc_encoder u_encoder (
      .clk        (engine_clk[s]),
      .rst_n      (rst_n),
      .pix_valid  (pix_valid),
      .pix_data   (pix_beat[20*s +: 20]),
      .pix_sol    (pix_sol),
      .pix_sof    (pix_sof),
      .word_valid (word_valid[s]),
      .word_data  (word_data[s]),
      .word_last  (word_last[s]),
      .word_sof   (word_sof[s]),
      .busy       (busy[s])
    );
  end

  // GATE ACTIVITY
  // A gated run must close the gates for some cycles, or it tests nothing about busy.
  int gated_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && gate_open != '1) begin
      gated_cycles++;
    end
  end

  // RECORD CHECK
  int          errors = 0;
  int          records_checked = 0;
  int          record_line [SEGMENTS];
  int          record_words [SEGMENTS];
  logic [31:0] record [SEGMENTS][RECORD_WORDS];
  int          frame_index = 0;
  bit          checking = 1'b0;
  int          drain_words [SEGMENTS];
  int          drain_most = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ENCODER FAIL %s", text);
    end
  endtask

  task automatic close_record(int s);
    int line;
    logic [127:0] got;
    line = record_line[s];
    for (int n = 0; n < RECORD_BEATS; n++) begin
      got = {record[s][4*n+3], record[s][4*n+2], record[s][4*n+1], record[s][4*n]};
      if (got !== expected[LINE_BEATS * line + RECORD_BEATS * s + n]) begin
        fail($sformatf("frame %0d line %0d segment %0d word %0d: %h, expected %h", frame_index, line, s, n,
                       got, expected[LINE_BEATS * line + RECORD_BEATS * s + n]));
      end
    end
    records_checked++;
  endtask

  // Outputs are sampled at the falling edge, away from the gated clocks' rising edges.
  always @(negedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      if (pix_valid) begin
        drain_words[s] = 0;
      end
      if (rst_n && word_valid[s]) begin
        drain_words[s]++;
        if (drain_words[s] > drain_most) begin
          drain_most = drain_words[s];
        end
        if (checking) begin
          if (word_sof[s] != (record_words[s] == 0 && record_line[s] == 0)) begin
            fail($sformatf("segment %0d line %0d word %0d: word_sof %b", s, record_line[s], record_words[s], word_sof[s]));
          end
          if (record_words[s] >= RECORD_LIMIT_WORDS) begin
            fail($sformatf("segment %0d line %0d: more than %0d words", s, record_line[s], RECORD_LIMIT_WORDS));
          end else begin
            record[s][record_words[s]] = word_data[s];
            record_words[s]++;
          end
          if (word_last[s]) begin
            close_record(s);
            record_line[s]++;
            record_words[s] = 0;
            for (int n = 0; n < RECORD_WORDS; n++) begin
              record[s][n] = '0;
            end
          end
        end
      end
    end
  end

  // PIXEL FEED
  function automatic bit offer();
    case (gaps)
      0: return 1'b1;
      1: return $urandom_range(9) < 6;
      default: return $urandom_range(99) < 93;
    endcase
  endfunction

  // Inputs change one time unit after the clock edge, clear of the gated engine clocks.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_cycle();
      pix_valid = 1'b0;
    end
  endtask

  task automatic send_frame(int cut_line);
    for (int i = 0; i < BEATS; i++) begin
      if (i / SEGMENT_PIXELS == cut_line && i % SEGMENT_PIXELS == 150) begin
        return;
      end
      if (gaps == 2 && $urandom_range(59) == 0) begin
        idle($urandom_range(40, 8));
      end
      while (!offer()) begin
        idle(1);
      end
      next_cycle();
      pix_valid = 1'b1;
      pix_beat = beat[i];
      pix_sol = i % SEGMENT_PIXELS == 0;
      pix_sof = i == 0;
      if (gaps != 0 && i % SEGMENT_PIXELS == SEGMENT_PIXELS - 1) begin
        idle($urandom_range(30, 1));
      end
    end
    idle(1);
  endtask

  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".pix.hex"};
    $readmemh(path, beat);
    path = {"tests/cases/", name, ".rec.hex"};
    $readmemh(path, expected);
    if (beat[BEATS-1] === 'x || expected[LINES * LINE_BEATS - 1] === 'x) begin
      $fatal(1, "ENCODER FAIL case %s did not load", name);
    end
  endtask

  task automatic wait_records();
    int waited = 0;
    while ((record_line[0] < LINES || record_line[1] < LINES || record_line[2] < LINES) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("frame %0d: records missing, lines %0d %0d %0d", frame_index, record_line[0], record_line[1], record_line[2]));
    end
  endtask

  // SEQUENCE
  string names [$];

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "workload";
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    if (!$value$plusargs("gate=%d", gate)) gate = 0;
    if (!$value$plusargs("reset_line=%d", reset_line)) reset_line = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    begin
      int start = 0;
      for (int i = 0; i <= cases.len(); i++) begin
        if (i == cases.len() || cases[i] == ",") begin
          names.push_back(cases.substr(start, i - 1));
          start = i + 1;
        end
      end
    end

    pix_valid = 1'b0;
    pix_beat = '0;
    pix_sol = 1'b0;
    pix_sof = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // A frame cut by a reset mid-line, with the outputs ignored until the reset.
    if (reset_line >= 0) begin
      load_case(names[0]);
      send_frame(reset_line);
      repeat ($urandom_range(3)) next_cycle();
      // The distributor's lane is cleared by the same reset.
      rst_n = 1'b0;
      pix_valid = 1'b0;
      repeat (2) next_cycle();
      rst_n = 1'b1;
    end

    foreach (names[f]) begin
      load_case(names[f]);
      frame_index = f;
      for (int s = 0; s < SEGMENTS; s++) begin
        record_line[s] = 0;
        record_words[s] = 0;
        for (int n = 0; n < RECORD_WORDS; n++) begin
          record[s][n] = '0;
        end
      end
      checking = 1'b1;
      send_frame(-1);
      wait_records();
    end

    repeat (20) @(posedge clk);
    if (busy != '0) begin
      fail($sformatf("busy %b after the last record", busy));
    end
    if (drain_most > ENC_DRAIN_WORDS) begin
      fail($sformatf("%0d words after the last pixel, limit %0d per encoder", drain_most, ENC_DRAIN_WORDS));
    end
    if (gate != 0 && gated_cycles == 0) begin
      fail("no engine clock was ever gated");
    end
    $display("FIGURE drain_words %0d", drain_most);
    $display("FIGURE gated_cycles %0d", gated_cycles);
    $display("ENCODER %0d records checked, %0d errors", records_checked, errors);
    if (errors == 0) begin
      $display("ENCODER PASS");
    end else begin
      $error("ENCODER FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "ENCODER FAIL watchdog");
  end

  always #5 clk = !clk;

endmodule
