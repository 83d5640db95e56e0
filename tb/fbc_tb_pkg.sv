package fbc_tb_pkg;

  // FORMAT
  localparam int LINE_PIXELS = 360;         // beats a line
  localparam int LINE_WORDS = 87;           // 128-bit words a line
  localparam int SEGMENT_WORDS = 29;        // 128-bit words a segment record
  localparam int RECORD_BITS = 3600;
  localparam int CASE_LINES = 16;
  localparam int CASE_BEATS = CASE_LINES * LINE_PIXELS;
  localparam int CASE_WORDS = CASE_LINES * LINE_WORDS;
  localparam int ADDRESS_SPACE = 1 << 18;
  localparam int LINE_PERIOD = 448;         // codec cycles a line at the display rate
  localparam int DROP_WINDOW = 18;          // codec cycles without reads after a codec reset

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_LINE_COUNT = 12'h004;
  localparam logic [11:0] REG_FM_BASE = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ENC_FRAMES = 12'h018;
  localparam logic [11:0] REG_DEC_FRAMES = 12'h01C;
  localparam logic [11:0] REG_WAIT_COUNT = 12'h020;
  localparam logic [11:0] REG_DROP_COUNT = 12'h024;
  localparam logic [11:0] REG_ID = 12'h028;
  localparam logic [31:0] BLOCK_ID = 32'h4642_4331;

  localparam int STATUS_ENC_ACTIVE = 0;
  localparam int STATUS_DEC_ACTIVE = 1;
  localparam int STATUS_REGION_VALID = 2;
  localparam int STATUS_CONFIG_PENDING = 3;

  // CASES
  typedef enum int {
    CASE_WORKLOAD,
    CASE_NOISE,
    CASE_BURST,
    CASE_STEPS,
    CASE_FRAME_A,
    CASE_FRAME_Z,
    CASE_FLAT,
    CASE_COUNT
  } case_t;

  localparam string CASE_DIR = "tests/cases/";

  string case_names [CASE_COUNT] = '{"workload", "noise", "burst", "steps", "frame_a", "frame_z", "flat"};
  bit case_loaded [CASE_COUNT];
  logic [59:0] case_pix [CASE_COUNT][CASE_BEATS];
  logic [59:0] case_out [CASE_COUNT][CASE_BEATS];
  logic [127:0] case_rec [CASE_COUNT][CASE_WORDS];
  logic [11:0] case_bits [CASE_COUNT][CASE_LINES * 3];

  logic [59:0] beat_file [CASE_BEATS];
  logic [127:0] word_file [CASE_WORDS];
  logic [11:0] bits_file [CASE_LINES * 3];

  // PACE OF THE RENDERER AND THE PANEL
  typedef enum int {
    RATE_FULL,      // every cycle
    RATE_RANDOM,    // a given percentage of cycles
    RATE_PACED,     // one line every LINE_PERIOD cycles
    RATE_SLOW       // one cycle in a given number
  } rate_t;

  // RUN STATE
  string test_name = "";
  string test_step = "start";
  bit verbose = 0;                           // log every frame event
  int error_count = 0;
  int max_errors = 20;
  longint codec_cycle = 0;

  // Configuration in the register bank, and the copy that the codec holds.
  bit bank_enable = 0;
  int bank_lines = 2500;
  int bank_base = 0;
  bit cfg_enable = 0;
  int cfg_lines = 2500;
  int cfg_base = 0;

  typedef struct {
    int serial;
    int case_id;
    int lines;
    int base;
  } frame_t;

  // Encoder frames started since the last codec reset, oldest first, until written whole.
  frame_t writing [$];
  // Decoder frames in read order, waiting for the panel.
  frame_t showing [$];
  frame_t frames_by_serial [int];
  int next_serial = 0;
  bit region_valid = 0;

  // LINE TIMES
  bit measure = 0;
  int line_cycles_max = 0;

  // ERRORS
  function automatic void fail(string unit, string message);
    error_count++;
    $display("%0.3f ns ERROR %s: %s", $realtime, unit, message);
    if (error_count >= max_errors) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void step(string name);
    test_step = name;
    $display("%0.3f ns %s", $realtime, name);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  function automatic void trace(string message);
    if (verbose) $display("%0.3f ns   %s", $realtime, message);
  endfunction

  // CASE FILES
  function automatic int data_lines(string name);
    int fd;
    int count;
    string line;
    fd = $fopen(name, "r");
    if (fd == 0) return -1;
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) > 0) begin
        if (line.len() >= 2 && line.substr(0, 1) != "//" && line.substr(0, 0) != " " && line.substr(0, 0) != "\n")
          count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit check_file(string name, int expected);
    int count;
    count = data_lines(name);
    if (count < 0) begin
      fail("cases", $sformatf("cannot open %s", name));
      return 0;
    end
    if (count != expected) begin
      fail("cases", $sformatf("%s has %0d lines, expected %0d", name, count, expected));
      return 0;
    end
    return 1;
  endfunction

  function automatic void load_case(int id);
    string stem;
    if (case_loaded[id]) return;
    stem = {CASE_DIR, case_names[id]};
    if (check_file({stem, ".pix.hex"}, CASE_BEATS)) begin
      $readmemh({stem, ".pix.hex"}, beat_file);
      foreach (beat_file[i]) case_pix[id][i] = beat_file[i];
    end
    if (check_file({stem, ".out.hex"}, CASE_BEATS)) begin
      $readmemh({stem, ".out.hex"}, beat_file);
      foreach (beat_file[i]) case_out[id][i] = beat_file[i];
    end
    if (check_file({stem, ".rec.hex"}, CASE_WORDS)) begin
      $readmemh({stem, ".rec.hex"}, word_file);
      foreach (word_file[i]) case_rec[id][i] = word_file[i];
    end
    if (check_file({stem, ".bits.hex"}, CASE_LINES * 3)) begin
      $readmemh({stem, ".bits.hex"}, bits_file);
      foreach (bits_file[i]) begin
        case_bits[id][i] = bits_file[i];
        if (bits_file[i] > RECORD_BITS)
          fail("cases", $sformatf("%s record %0d holds %0d bits", case_names[id], i, bits_file[i]));
      end
    end
    case_loaded[id] = 1;
  endfunction

  // Renderer beat of a frame. Lines past the case repeat its lines, so a long frame is checked on its first lines only.
  function automatic logic [59:0] frame_beat(int id, int line, int pixel);
    return case_pix[id][(line % CASE_LINES) * LINE_PIXELS + pixel];
  endfunction

  function automatic string frame_name(frame_t frame);
    return $sformatf("frame %0d (%s, %0d lines, base %0d)", frame.serial, case_names[frame.case_id],
                     frame.lines, frame.base);
  endfunction

  // LINE TIMES
  // A line is timed from the start of its slot to its last beat. When paced, a slot starts one line period
  // after the previous one, or when the previous line ends if that is later; otherwise when it ends.
  function automatic void line_time(string side, int line, int cycles);
    if (!measure) return;
    if (cycles > line_cycles_max) begin
      line_cycles_max = cycles;
      note($sformatf("%s line %0d took %0d cycles", side, line, cycles));
    end
  endfunction

  // CONFIGURATION
  function automatic void bank_written(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_CTRL: bank_enable = data[0];
      REG_LINE_COUNT: if (data >= 1 && data <= 2500) bank_lines = data;
      REG_FM_BASE: bank_base = data[17:0];
      default: ;
    endcase
  endfunction

  function automatic void bank_reset();
    bank_enable = 0;
    bank_lines = 2500;
    bank_base = 0;
  endfunction

  function automatic void config_taken();
    cfg_enable = bank_enable;
    cfg_lines = bank_lines;
    cfg_base = bank_base;
  endfunction

  function automatic void codec_config_reset();
    cfg_enable = 0;
    cfg_lines = 2500;
    cfg_base = 0;
  endfunction

  // The codec runs on reset values until the bank has sent its configuration again.
  function automatic void codec_reset_seen();
    writing.delete();
    showing.delete();
    region_valid = 0;
    codec_config_reset();
  endfunction

endpackage
