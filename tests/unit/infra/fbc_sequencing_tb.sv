`timescale 1ns/1ps

module fbc_sequencing_tb;

  localparam int ENGINES = 3;
  localparam int LINES = 4;
  localparam int PIXELS = 360;
  localparam int WRITE_DELAY = 60;    // cycles from a line's last pixel to its line-done pulse
  localparam int FAST_LINE_CYCLES = 300;   // first decoder frame, faster than the renderer
  localparam int SLOW_LINE_CYCLES = 800;   // later decoder frames, slower, so writes wait

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.72 clk = !clk;

  // CONFIGURATION
  logic        cfg_enable = 1'b0;
  logic [11:0] cfg_line_count = 12'(LINES);
  logic [17:0] cfg_fm_base = 18'h100;

  // RENDERER
  logic [59:0] rnd_data = '0;
  logic        rnd_valid = 1'b0;
  logic        rnd_sof = 1'b0;
  logic        rnd_ready;

  // INTERCONNECT
  logic                     frame_request;
  logic                     frame_grant;
  logic [11:0]              enc_frame_lines;
  logic [11:0]              enc_line_limit;
  logic                     enc_frame_end;
  logic                     beat_dropped;
  logic                     sof_ignored;
  logic                     line_held;
  logic                     lane_load;
  logic [17:0]              enc_frame_base;
  logic                     wr_line_done = 1'b0;
  logic                     rd_frame_start;
  logic [17:0]              rd_frame_base;
  logic [11:0]              rd_frame_lines;
  logic [11:0]              rd_line_limit;
  logic                     rd_line_done = 1'b0;
  logic                     rd_frame_requested = 1'b0;
  logic [ENGINES-1:0]       pix_valid;
  logic [ENGINES-1:0][19:0] pix_data;
  logic [ENGINES-1:0]       pix_sol;
  logic [ENGINES-1:0]       pix_sof;
  logic [ENGINES-1:0]       enc_room;
  logic [ENGINES-1:0]       enc_gate_enable;
  logic [ENGINES-1:0]       dec_gate_enable;
  logic                     enc_active;
  logic                     dec_active;
  logic                     region_valid;
  logic [15:0]              enc_frames;
  logic [15:0]              dec_frames;
  logic [15:0]              wait_count;
  logic [15:0]              drop_count;
  logic [3:0]               sof_errors;

  fbc_distributor #(.ENGINES(ENGINES)) u_distributor (
    .clk(clk), .rst_n(rst_n),
    .rnd_data(rnd_data), .rnd_valid(rnd_valid), .rnd_sof(rnd_sof), .rnd_ready(rnd_ready),
    .pix_valid(pix_valid), .pix_data(pix_data), .pix_sol(pix_sol), .pix_sof(pix_sof),
    .lane_load(lane_load), .enc_room(enc_room),
    .input_open(1'b1), .frame_enable(cfg_enable), .frame_request(frame_request), .frame_grant(frame_grant),
    .frame_lines(enc_frame_lines), .line_limit(enc_line_limit),
    .frame_end(enc_frame_end), .beat_dropped(beat_dropped), .sof_ignored(sof_ignored), .line_held(line_held)
  );

  fbc_ctrl #(.ENGINES(ENGINES)) u_ctrl (
    .clk(clk), .rst_n(rst_n),
    .cfg_enable(cfg_enable), .cfg_line_count(cfg_line_count), .cfg_fm_base(cfg_fm_base),
    .frame_request(frame_request), .frame_grant(frame_grant),
    .enc_frame_lines(enc_frame_lines), .enc_line_limit(enc_line_limit),
    .enc_frame_end(enc_frame_end), .beat_dropped(beat_dropped), .sof_ignored(sof_ignored), .line_held(line_held),
    .enc_frame_base(enc_frame_base), .wr_line_done(wr_line_done), .wr_line_done_first(1'b0),
    .rd_frame_start(rd_frame_start), .rd_frame_base(rd_frame_base), .rd_frame_lines(rd_frame_lines),
    .rd_line_limit(rd_line_limit), .rd_line_done(rd_line_done), .rd_frame_requested(rd_frame_requested),
    .lane_load(lane_load), .enc_pix_valid(pix_valid), .enc_busy('0),
    .dec_word_valid('0), .dec_busy('0),
    .enc_gate_enable(enc_gate_enable), .dec_gate_enable(dec_gate_enable),
    .enc_active(enc_active), .dec_active(dec_active), .region_valid(region_valid),
    .enc_frames(enc_frames), .dec_frames(dec_frames), .wait_count(wait_count),
    .drop_count(drop_count), .sof_errors(sof_errors)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // WRITE MODEL
  // A line counts as written a fixed time after segment 2 has its last pixel.
  int lane_count [ENGINES];
  int written_lines = 0;
  int write_due [$];

  always @(posedge clk) begin
    wr_line_done <= 1'b0;
    if (write_due.size() > 0 && write_due[0] <= cycle) begin
      void'(write_due.pop_front());
      wr_line_done <= 1'b1;
      written_lines <= written_lines + 1;
    end
    if (pix_valid[ENGINES-1]) begin
      if (lane_count[ENGINES-1] % PIXELS == PIXELS - 1) begin
        write_due.push_back(cycle + WRITE_DELAY);
      end
    end
  end

  // READ MODEL
  // The split is modelled as one line every read_line_cycles, each line
  // requested only under rd_line_limit, returned some cycles later.
  int read_line = 0;
  int read_lines = 0;
  int read_timer = 0;
  int read_line_cycles = FAST_LINE_CYCLES;
  bit reading = 0;
  int return_due [$];
  int read_holds = 0;
  int read_before_write = 0;

  always @(posedge clk) begin
    rd_line_done <= 1'b0;
    rd_frame_requested <= 1'b0;
    if (return_due.size() > 0 && return_due[0] <= cycle) begin
      void'(return_due.pop_front());
      rd_line_done <= 1'b1;
    end
    if (rd_frame_start) begin
      reading <= 1;
      read_line <= 0;
      read_lines <= int'(rd_frame_lines);
      read_timer <= 0;
      read_line_cycles <= (dec_index == 0) ? FAST_LINE_CYCLES : SLOW_LINE_CYCLES;
      if (rd_frame_base != 18'h100 && rd_frame_base != 18'h200) begin
        $error("decoder frame base %h", rd_frame_base);
        errors++;
      end
    end else if (reading) begin
      if (read_line < int'(rd_line_limit)) begin
        if (read_timer == read_line_cycles - 1) begin
          read_timer <= 0;
          return_due.push_back(cycle + 20);
          read_line <= read_line + 1;
          if (read_line == read_lines - 1) begin
            reading <= 0;
            rd_frame_requested <= 1'b1;
          end
        end else begin
          read_timer <= read_timer + 1;
        end
      end
    end
  end

  // LANE CHECKS
  // Each lane must carry its own segment of the beats in order, one stage
  // later than the lane before it.
  logic [59:0] kept_beats [$];
  int line_start_cycle = 0;
  int longest_line = 0;

  for (genvar lane = 0; lane < ENGINES; lane++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && pix_valid[lane]) begin
        logic [19:0] expected;
        if (kept_beats.size() <= lane_count[lane]) begin
          $error("lane %0d pixel with nothing sent", lane);
          errors++;
        end else begin
          expected = kept_beats[lane_count[lane]][20*lane +: 20];
          if (pix_data[lane] !== expected) begin
            $error("lane %0d pixel %h, expected %h", lane, pix_data[lane], expected);
            errors++;
          end
        end
        if (pix_sol[lane] !== (lane_count[lane] % PIXELS == 0)) begin
          $error("lane %0d sol wrong at pixel %0d", lane, lane_count[lane]);
          errors++;
        end
        if (pix_sof[lane] !== (lane_count[lane] % (PIXELS * LINES) == 0)) begin
          $error("lane %0d sof wrong at pixel %0d", lane, lane_count[lane]);
          errors++;
        end
        if (lane > 0 && !$past(pix_valid[lane-1])) begin
          $error("lane %0d not one stage behind lane %0d", lane, lane - 1);
          errors++;
        end
        if (!$past(enc_gate_enable[lane]) || !enc_gate_enable[lane]) begin
          $error("encoder %0d gate closed around a pixel", lane);
          errors++;
        end
        lane_count[lane] <= lane_count[lane] + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (pix_valid[0] && pix_sol[0]) begin
      line_start_cycle <= cycle;
    end
    if (pix_valid[0] && lane_count[0] % PIXELS == PIXELS - 1) begin
      if (cycle - line_start_cycle + 1 > longest_line) begin
        longest_line <= cycle - line_start_cycle + 1;
      end
    end
  end

  // RENDERER MODEL
  int sent_beats = 0;
  int write_holds = 0;
  int room_rate = 100;   // percent of cycles in which the merge reports room

  always @(posedge clk) begin
    enc_room <= ($urandom_range(99) < room_rate) ? '1 : 3'($urandom_range(6));
  end

  always @(posedge clk) begin
    if (line_held) begin
      write_holds <= write_holds + 1;
    end
  end

  bit renderer_sof = 0;
  int gaps = 0;

  task automatic send_beat(input bit sof, input bit keep);
    logic [59:0] beat;
    beat = {20'(3 * sent_beats + 2), 20'(3 * sent_beats + 1), 20'(3 * sent_beats)};
    rnd_data <= beat;
    rnd_sof <= sof;
    rnd_valid <= 1'b1;
    @(posedge clk);
    while (!rnd_ready) begin
      @(posedge clk);
    end
    rnd_valid <= 1'b0;
    rnd_sof <= 1'b0;
    if (keep) begin
      kept_beats.push_back(beat);
    end
    sent_beats++;
  endtask

  task automatic send_frame(input int gap_every);
    for (int beat = 0; beat < LINES * PIXELS; beat++) begin
      send_beat(beat == 0 || beat == 700, 1);
      if (gap_every != 0 && beat % gap_every == gap_every - 1) begin
        @(posedge clk);
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Beats outside a frame, and a sof while ENABLE is 0, are dropped.
    send_beat(0, 0);
    send_beat(0, 0);
    send_beat(1, 0);
    repeat (10) @(posedge clk);
    if (drop_count != 16'd3 || region_valid || dec_active) begin
      $error("drops %0d region %b decoder %b after disabled beats", drop_count, region_valid, dec_active);
      errors++;
    end

    // First frame: the decoder frame starts with it and follows it.
    cfg_enable = 1'b1;
    send_frame(0);
    repeat (10) @(posedge clk);
    if (enc_frames != 16'd1 || !region_valid || sof_errors != 4'd1) begin
      $error("after frame 1: frames %0d region %b sof errors %0d", enc_frames, region_valid, sof_errors);
      errors++;
    end
    if (longest_line > PIXELS + 4) begin
      $error("line took %0d cycles at full rate", longest_line);
      errors++;
    end
    $display("FIGURE distributor_line_cycles %0d", longest_line);

    // Second frame at a new base while the second decoder frame, which shows
    // the first frame again, still reads: its lines must wait for it.
    while (dec_index < 2) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    cfg_fm_base = 18'h200;
    room_rate = 70;
    send_beat(0, 0);
    send_frame(0);
    room_rate = 100;
    repeat (10) @(posedge clk);
    if (enc_frames != 16'd2) begin
      $error("frame 2 did not end");
      errors++;
    end
    if (write_holds == 0 || int'(wait_count) <= write_holds) begin
      $error("waits: %0d in all, %0d on the write side", wait_count, write_holds);
      errors++;
    end
    while (dec_frames < 16'd4) begin
      @(posedge clk);
    end
    for (int lane = 0; lane < ENGINES; lane++) begin
      if (lane_count[lane] != kept_beats.size()) begin
        $error("lane %0d carried %0d of %0d pixels", lane, lane_count[lane], kept_beats.size());
        errors++;
      end
    end
    cfg_enable = 1'b0;
    repeat (3000) @(posedge clk);
    if (dec_active || |dec_gate_enable || |enc_gate_enable) begin
      $error("decoder frames or gates still running with ENABLE 0");
      errors++;
    end
    $display("waits %0d (write side %0d) drops %0d decoder frames %0d", wait_count, write_holds, drop_count, dec_frames);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // INTERLOCK CHECKS
  // Lines are tagged with their frame. A decoder frame follows the latest
  // encoder frame granted up to its start, and an encoder frame waits on the
  // decoder frame that was already running at its grant.
  int enc_index = 0;
  int dec_index = 0;
  int follows [16];
  int waits_on [16];
  int written [16];
  int returned [16];
  int dec_lines [16];
  int return_frame [$];

  always @(posedge clk) begin
    if (frame_grant) begin
      enc_index <= enc_index + 1;
      waits_on[enc_index + 1] <= (dec_index > 0 && returned[dec_index] < dec_lines[dec_index] && !rd_frame_start) ? dec_index : 0;
    end
    if (rd_frame_start) begin
      dec_index <= dec_index + 1;
      follows[dec_index + 1] <= frame_grant ? enc_index + 1 : enc_index;
      dec_lines[dec_index + 1] <= int'(rd_frame_lines);
    end
    if (wr_line_done) begin
      written[((written_lines - 1) / LINES) + 1] <= written[((written_lines - 1) / LINES) + 1] + 1;
    end
    if (rd_line_done) begin
      returned[return_frame[0]] <= returned[return_frame[0]] + 1;
      void'(return_frame.pop_front());
    end
  end

  // Request of a line in the read model
  always @(posedge clk) begin
    if (reading && !rd_frame_start && read_line < int'(rd_line_limit) && read_timer == read_line_cycles - 1) begin
      return_frame.push_back(dec_index);
      if (written[follows[dec_index]] <= read_line) begin
        $error("decoder frame %0d requested line %0d with %0d lines of encoder frame %0d written", dec_index, read_line, written[follows[dec_index]], follows[dec_index]);
        errors++;
      end
    end
  end

  // First pixel of a line in lane 0
  always @(posedge clk) begin
    if (pix_valid[0] && pix_sol[0]) begin
      int line;
      int target;
      line = (lane_count[0] / PIXELS) % LINES;
      target = waits_on[lane_count[0] / (PIXELS * LINES) + 1];
      if (target != 0 && returned[target] <= line && returned[target] < dec_lines[target]) begin
        $error("encoder line %0d sent with %0d lines of decoder frame %0d returned", line, returned[target], target);
        errors++;
      end
    end
  end

endmodule
