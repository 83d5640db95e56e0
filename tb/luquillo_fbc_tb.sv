module luquillo_fbc_tb;

  import fbc_tb_pkg::*;

  // CLOCKS
  real codec_period = 7.44;
  real bus_period = 20.0;
  logic codec_clk = 0;
  logic hclk = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", codec_period)) begin
      if (codec_period <= 0.0) codec_period = 7.44;
    end
    forever #(codec_period / 2.0) codec_clk = ~codec_clk;
  end

  // The bus clock starts out of phase so that its edges wander across the codec clock.
  initial begin
    #2.9;
    forever #(bus_period / 2.0) hclk = ~hclk;
  end

  // DEVICE
  logic codec_rst_n = 1;
  logic hresetn;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic fm_wr_valid;
  logic fm_wr_ready;
  logic [17:0] fm_wr_addr;
  logic [127:0] fm_wr_data;
  logic fm_rd_valid;
  logic fm_rd_ready;
  logic [17:0] fm_rd_addr;
  logic [127:0] fm_rd_data;
  logic fm_rd_data_valid;

  logic [59:0] rnd_data;
  logic rnd_valid;
  logic rnd_sof;
  logic rnd_ready;
  logic [59:0] pnl_data;
  logic pnl_valid;
  logic pnl_sof;
  logic pnl_ready;

  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;

  // One slave on the bus, so the bus is ready when it is.
  assign hready = hreadyout;

  luquillo_fbc dut (
    .codec_clk        (codec_clk),
    .codec_rst_n      (codec_rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fm_wr_valid      (fm_wr_valid),
    .fm_wr_ready      (fm_wr_ready),
    .fm_wr_addr       (fm_wr_addr),
    .fm_wr_data       (fm_wr_data),
    .fm_rd_valid      (fm_rd_valid),
    .fm_rd_ready      (fm_rd_ready),
    .fm_rd_addr       (fm_rd_addr),
    .fm_rd_data       (fm_rd_data),
    .fm_rd_data_valid (fm_rd_data_valid),
    .rnd_data         (rnd_data),
    .rnd_valid        (rnd_valid),
    .rnd_sof          (rnd_sof),
    .rnd_ready        (rnd_ready),
    .pnl_data         (pnl_data),
    .pnl_valid        (pnl_valid),
    .pnl_sof          (pnl_sof),
    .pnl_ready        (pnl_ready),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .irq              (irq)
  );

  // MODELS
  int frame_case;
  logic [4:0] progress;

  fbc_renderer_model u_renderer (
    .clk        (codec_clk),
    .rst_n      (codec_rst_n),
    .rnd_data   (rnd_data),
    .rnd_valid  (rnd_valid),
    .rnd_sof    (rnd_sof),
    .rnd_ready  (rnd_ready),
    .frame_case (frame_case),
    .progress   (progress[0])
  );

  fbc_panel_model u_panel (
    .clk       (codec_clk),
    .rst_n     (codec_rst_n),
    .pnl_data  (pnl_data),
    .pnl_valid (pnl_valid),
    .pnl_sof   (pnl_sof),
    .pnl_ready (pnl_ready),
    .progress  (progress[1])
  );

  fbc_fm_model u_fm (
    .clk              (codec_clk),
    .rst_n            (codec_rst_n),
    .fm_wr_valid      (fm_wr_valid),
    .fm_wr_ready      (fm_wr_ready),
    .fm_wr_addr       (fm_wr_addr),
    .fm_wr_data       (fm_wr_data),
    .fm_rd_valid      (fm_rd_valid),
    .fm_rd_ready      (fm_rd_ready),
    .fm_rd_addr       (fm_rd_addr),
    .fm_rd_data       (fm_rd_data),
    .fm_rd_data_valid (fm_rd_data_valid),
    .progress         (progress[2])
  );

  fbc_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .progress  (progress[3])
  );

  fbc_scoreboard u_scoreboard (
    .codec_clk   (codec_clk),
    .codec_rst_n (codec_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .rnd_valid   (rnd_valid),
    .rnd_sof     (rnd_sof),
    .rnd_ready   (rnd_ready),
    .frame_case  (frame_case),
    .fm_wr_valid (fm_wr_valid),
    .fm_rd_valid (fm_rd_valid),
    .pnl_valid   (pnl_valid),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_out    (scan_out)
  );

  assign progress[4] = fm_rd_data_valid;

  logic stalled;

  fbc_watchdog u_watchdog (
    .clk      (codec_clk),
    .progress (progress),
    .expired  (stalled)
  );

  always @(posedge stalled) begin
    $display("stalled in step: %s", test_step);
    $display("renderer: active %0d, beat %0d, %0d frames queued, rnd_valid %b rnd_ready %b", u_renderer.active,
             u_renderer.beat, u_renderer.requests.size(), rnd_valid, rnd_ready);
    $display("panel: in frame %0d, beat %0d, %0d frames shown, pnl_valid %b pnl_ready %b", u_panel.in_frame,
             u_panel.beat, u_panel.frames_done, pnl_valid, pnl_ready);
    $display("frame memory: %0d frames being written, reading %0d (%0d words), %0d reads outstanding", writing.size(),
             u_fm.reading, u_fm.read_count, u_fm.outstanding);
    $display("frame memory: %0d writes and %0d reads in all, fm_wr_valid %b fm_rd_valid %b", u_fm.writes_total,
             u_fm.reads_total, fm_wr_valid, fm_rd_valid);
    foreach (writing[f])
      $display("frame memory: %s has %0d words written", frame_name(writing[f]),
               u_fm.written_count.exists(writing[f].serial) ? u_fm.written_count[writing[f].serial] : 0);
    $display("configuration: enable %0d, %0d lines, base %0d, region valid %0d", cfg_enable, cfg_lines, cfg_base,
             region_valid);
    $display("BENCH FAIL");
    $finish;
  end

  // REGISTER ACCESS
  logic [2:0] irq_enable = '0;             // IRQ_ENABLE as last written

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    u_ahb.write(addr, data);
    if (addr == REG_IRQ_ENABLE) irq_enable = data[2:0];
    bank_written(addr, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what, logic [31:0] mask = '1);
    logic [31:0] data;
    u_ahb.read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail("registers", $sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data & mask, expected & mask));
  endtask

  // Waits until the codec has taken the bank's configuration.
  task automatic wait_config(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      u_ahb.read(REG_STATUS, status);
      if (!status[STATUS_CONFIG_PENDING]) begin
        config_taken();
        return;
      end
    end
    fail("registers", $sformatf("%s: CONFIG_PENDING still set after 100 reads", what));
  endtask

  task automatic configure(bit enable, int lines, int base, logic [2:0] enables = 3'b111);
    reg_write(REG_LINE_COUNT, lines);
    reg_write(REG_FM_BASE, base);
    reg_write(REG_IRQ_ENABLE, enables);
    reg_write(REG_CTRL, enable);
    wait_config("configuration");
  endtask

  task automatic expect_irq(logic [2:0] expected, string what);
    logic [31:0] status;
    u_ahb.read(REG_IRQ_STATUS, status);
    if (status[2:0] !== expected)
      fail("irq", $sformatf("%s: IRQ_STATUS %03b, expected %03b", what, status[2:0], expected));
    if (irq !== |(status[2:0] & irq_enable))
      fail("irq", $sformatf("%s: irq %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", what, irq, status[2:0], irq_enable));
  endtask

  // Frame counters and status, once the codec is quiet.
  task automatic expect_counters(string what, bit enc_active = 0, bit dec_active = 1);
    logic [31:0] data;
    u_ahb.idle_cycles(20);
    reg_expect(REG_ENC_FRAMES, u_scoreboard.frames_ended & 16'hFFFF, {what, ", encoder frames"}, 32'hFFFF);
    reg_expect(REG_DEC_FRAMES, u_panel.frames_since_reset & 16'hFFFF, {what, ", decoder frames"}, 32'hFFFF);
    u_ahb.read(REG_DROP_COUNT, data);
    if (data[15:0] < u_scoreboard.drops || data[15:0] > u_scoreboard.drops + u_scoreboard.sof_drops)
      fail("registers", $sformatf("%s: DROP_COUNT %0d, expected %0d to %0d", what, data[15:0], u_scoreboard.drops,
                                  u_scoreboard.drops + u_scoreboard.sof_drops));
    reg_expect(REG_STATUS, {28'd0, 1'b0, region_valid, dec_active, enc_active}, {what, ", status"}, 32'hF);
  endtask

  // WAITS
  task automatic wait_codec(int cycles);
    repeat (cycles) @(posedge codec_clk);
  endtask

  function automatic int times_shown(int serial);
    int count;
    count = 0;
    foreach (u_panel.shown[i]) if (u_panel.shown[i] == serial) count++;
    return count;
  endfunction

  task automatic wait_shown(int serial, int times, int limit = 60000);
    longint deadline;
    deadline = codec_cycle + limit;
    while (times_shown(serial) < times && codec_cycle < deadline) @(posedge codec_clk);
    if (times_shown(serial) < times)
      fail("panel", $sformatf("frame %0d shown %0d times in %0d cycles, expected %0d", serial, times_shown(serial),
                              limit, times));
  endtask

  task automatic wait_panel_beat(int at_beat, int limit = 60000);
    longint deadline;
    deadline = codec_cycle + limit;
    while (!(u_panel.in_frame && u_panel.beat >= at_beat) && codec_cycle < deadline) @(posedge codec_clk);
    if (!(u_panel.in_frame && u_panel.beat >= at_beat))
      fail("panel", $sformatf("no frame reached beat %0d in %0d cycles", at_beat, limit));
  endtask

  task automatic wait_renderer_beat(int at_beat, int limit = 60000);
    longint deadline;
    deadline = codec_cycle + limit;
    while (!(u_renderer.active && u_renderer.beat >= at_beat) && codec_cycle < deadline) @(posedge codec_clk);
    if (!(u_renderer.active && u_renderer.beat >= at_beat))
      fail("renderer", $sformatf("frame not at beat %0d in %0d cycles", at_beat, limit));
  endtask

  task automatic wait_renderer_idle(int limit = 60000);
    longint deadline;
    deadline = codec_cycle + limit;
    while (!u_renderer.idle() && codec_cycle < deadline) @(posedge codec_clk);
    if (!u_renderer.idle()) fail("renderer", $sformatf("frames not taken in %0d cycles", limit));
  endtask

  task automatic wait_written(int limit = 20000);
    longint deadline;
    deadline = codec_cycle + limit;
    while (writing.size() > 0 && codec_cycle < deadline) @(posedge codec_clk);
    if (writing.size() > 0) fail("fm", $sformatf("%s not written whole in %0d cycles", frame_name(writing[0]), limit));
  endtask

  // Sends one frame and waits until the panel has shown it whole.
  task automatic send_and_show(int case_id, int lines, int limit = 60000);
    int serial;
    serial = next_serial;
    u_renderer.send(case_id, lines);
    wait_shown(serial, 1, limit);
  endtask

  // Stops the panel inside a frame, so that no frame ends while registers are read.
  task automatic quiet_panel(int at_beat);
    u_panel.hold_at_beat = at_beat;
    wait_panel_beat(at_beat);
    wait_codec(400);
  endtask

  task automatic release_panel();
    u_panel.hold_at_beat = -1;
  endtask

  // RESETS
  localparam real RESET_NS = 60.0;

  // Steps off the clock edge first, so that the reset never meets an edge in the same instant.
  task automatic codec_reset(real length_ns = RESET_NS);
    #(codec_period * 0.3);
    codec_rst_n = 0;
    #(length_ns);
    codec_rst_n = 1;
  endtask

  // Low over exactly the given number of codec clock edges.
  task automatic codec_reset_cycles(int cycles);
    @(posedge codec_clk);
    #1;
    codec_rst_n = 0;
    repeat (cycles) @(posedge codec_clk);
    #1;
    codec_rst_n = 1;
  endtask

  task automatic bus_reset();
    u_ahb.reset(3);
    bank_reset();
    irq_enable = '0;
  endtask

  task automatic power_up();
    #1;
    fork
      codec_reset();
      bus_reset();
    join
    wait_codec(4);
  endtask

  // LINE TIMES
  int line_figure = -1;

  task automatic measure_from_second_line();
    while (u_panel.lines_done < 1 || u_renderer.lines_done < 1) @(posedge codec_clk);
    measure = 1;
  endtask

  // TESTS
  task automatic test_workload();
    load_case(CASE_WORKLOAD);
    power_up();
    configure(1, CASE_LINES, 'h01000);
    u_fm.latency_min = 1;
    u_fm.latency_max = 16;
    u_renderer.rate = RATE_PACED;
    u_panel.rate = RATE_PACED;
    repeat (3) u_renderer.send(CASE_WORKLOAD, CASE_LINES);
    measure_from_second_line();
    wait_shown(2, 1, 40000);
    measure = 0;
    line_figure = line_cycles_max;

    quiet_panel(8 * LINE_PIXELS);
    expect_counters("after three frames");
    expect_irq(3'b011, "after three frames");
    reg_write(REG_IRQ_STATUS, 32'h7);
    expect_irq(3'b000, "after clearing");
    release_panel();
  endtask

  task automatic test_stalls();
    int lines;
    int last;
    lines = 8;
    load_case(CASE_WORKLOAD);
    load_case(CASE_NOISE);
    load_case(CASE_STEPS);
    load_case(CASE_BURST);
    power_up();
    configure(1, lines, 'h2A000);
    u_fm.latency_min = 1;
    u_fm.latency_max = 16;
    u_fm.write_ready_percent = 70;
    u_fm.read_ready_percent = 60;
    u_renderer.rate = RATE_RANDOM;
    u_renderer.valid_percent = 70;
    u_panel.rate = RATE_RANDOM;
    u_panel.ready_percent = 60;
    last = next_serial + 3;
    u_renderer.send(CASE_WORKLOAD, lines);
    u_renderer.send(CASE_NOISE, lines);
    u_renderer.send(CASE_STEPS, lines);
    u_renderer.send(CASE_BURST, lines);
    wait_shown(last, 1, 60000);
    quiet_panel(3 * LINE_PIXELS);
    expect_counters("after four frames with stalls");
    release_panel();
  endtask

  task automatic test_burst();
    load_case(CASE_BURST);
    power_up();
    configure(1, CASE_LINES, 'h00000);
    u_fm.latency_min = 16;
    u_fm.latency_max = 16;
    u_renderer.rate = RATE_PACED;
    u_panel.rate = RATE_PACED;
    u_renderer.send(CASE_BURST, CASE_LINES);
    measure_from_second_line();
    wait_shown(0, 2, 40000);
    measure = 0;
    line_figure = line_cycles_max;
    if (line_figure > LINE_PERIOD)
      fail("throughput", $sformatf("a line took %0d cycles, over %0d", line_figure, LINE_PERIOD));
  endtask

  task automatic test_noise();
    load_case(CASE_NOISE);
    power_up();
    configure(1, CASE_LINES, 'h10000);
    u_fm.latency_min = 1;
    u_fm.latency_max = 16;
    send_and_show(CASE_NOISE, CASE_LINES);
  endtask

  task automatic test_steps();
    load_case(CASE_STEPS);
    power_up();
    configure(1, CASE_LINES, 'h00100);
    u_fm.latency_min = 1;
    u_fm.latency_max = 16;
    u_fm.read_ready_percent = 80;
    send_and_show(CASE_STEPS, CASE_LINES);
  endtask

  // Frame Z, then frame A shown twice, in a region that wraps at the top of the address space.
  // A frame of 513 lines follows, so that the line counts pass 512.
  task automatic test_frames();
    int first;
    int seen_a;
    int tall;
    load_case(CASE_FRAME_Z);
    load_case(CASE_FRAME_A);
    load_case(CASE_FLAT);
    power_up();
    configure(1, CASE_LINES, ADDRESS_SPACE - 600);
    first = next_serial;
    u_renderer.send(CASE_FRAME_Z, CASE_LINES);
    u_renderer.send(CASE_FRAME_A, CASE_LINES);
    wait_shown(first + 1, 2, 60000);
    if (u_panel.shown.size() == 0 || u_panel.shown[0] != first)
      fail("frames", "frame Z was not the first frame shown");
    seen_a = 0;
    foreach (u_panel.shown[i]) begin
      if (u_panel.shown[i] == first + 1) seen_a = 1;
      else if (seen_a) fail("frames", $sformatf("frame %0d shown after frame A", u_panel.shown[i]));
    end

    // Lines past the case's 16 have no reference values, so the tall frame is judged by its end.
    step("frame of 513 lines");
    configure(1, 513, ADDRESS_SPACE - 600);
    tall = next_serial;
    u_renderer.send(CASE_FLAT, 513);
    wait_shown(tall, 1, 220000);
    quiet_panel(100);
    expect_counters("after a frame of 513 lines");
    release_panel();
  endtask

  // A full-rate renderer starting inside a decoder frame, then a slow one.
  task automatic test_overtake();
    int lines;
    int serial;
    logic [31:0] waits_before;
    logic [31:0] waits_after;
    lines = 8;
    load_case(CASE_FRAME_Z);
    load_case(CASE_FRAME_A);
    power_up();
    configure(1, lines, 'h03000);
    send_and_show(CASE_FRAME_Z, lines);

    u_panel.rate = RATE_SLOW;
    u_panel.slow_divider = 3;
    wait_shown(0, 2);
    wait_panel_beat(2 * LINE_PIXELS);
    u_ahb.read(REG_WAIT_COUNT, waits_before);
    serial = next_serial;
    u_renderer.send(CASE_FRAME_A, lines);
    wait_shown(serial, 1, 60000);
    u_ahb.idle_cycles(20);
    u_ahb.read(REG_WAIT_COUNT, waits_after);
    if (waits_after[15:0] <= waits_before[15:0])
      fail("overtake", $sformatf("WAIT_COUNT %0d after a renderer that would pass the decoder, %0d before",
                                 waits_after[15:0], waits_before[15:0]));

    u_panel.rate = RATE_FULL;
    u_renderer.rate = RATE_SLOW;
    u_renderer.slow_divider = 3;
    waits_before = waits_after;
    serial = next_serial;
    u_renderer.send(CASE_FRAME_Z, lines);
    wait_shown(serial, 1, 60000);
    u_ahb.idle_cycles(20);
    u_ahb.read(REG_WAIT_COUNT, waits_after);
    if (waits_after[15:0] <= waits_before[15:0])
      fail("overtake", $sformatf("WAIT_COUNT %0d after a slow renderer, %0d before", waits_after[15:0],
                                 waits_before[15:0]));
  endtask

  // Each reset alone after odd and even numbers of events and configuration writes.
  function automatic string side_name(bit codec_side);
    string name;
    name = codec_side ? "codec" : "bus";
    return name;
  endfunction

  function automatic string reset_name(int kind);
    case (kind)
      0: return "codec reset";
      1: return "bus reset";
      default: return "both resets";
    endcase
  endfunction

  task automatic reset_after_events(bit codec_side, int count, ref int base);
    logic [31:0] enc_frames;
    string what;
    what = $sformatf("%s reset after %0d events and writes", side_name(codec_side), count);
    step(what);

    for (int i = 0; i < count; i++) begin
      base = base + 97;
      reg_write(REG_FM_BASE, base);
      wait_config(what);
    end
    for (int i = 0; i < count; i++) send_and_show(i % 2 ? CASE_NOISE : CASE_STEPS, 1);
    quiet_panel(100);
    reg_write(REG_IRQ_STATUS, 32'h7);
    u_ahb.idle_cycles(20);
    expect_irq(3'b000, {what, ", before"});

    if (codec_side) begin
      codec_reset();
      release_panel();
      u_ahb.idle_cycles(40);
      expect_irq(3'b000, what);
      wait_config(what);
      reg_expect(REG_CTRL, 32'h1, what);
      reg_expect(REG_LINE_COUNT, 32'd1, what);
      reg_expect(REG_FM_BASE, base, what);
      reg_expect(REG_IRQ_ENABLE, 32'h7, what);
      expect_counters(what, 0, 0);
      send_and_show(CASE_WORKLOAD, 1);
    end else begin
      bus_reset();
      u_ahb.idle_cycles(40);
      irq_enable = '0;
      reg_expect(REG_CTRL, 32'h0, what);
      reg_expect(REG_LINE_COUNT, 32'd2500, what);
      reg_expect(REG_FM_BASE, 32'h0, what);
      reg_expect(REG_IRQ_ENABLE, 32'h0, what);
      expect_irq(3'b000, what);
      u_ahb.read(REG_ENC_FRAMES, enc_frames);
      if (enc_frames[15:0] != u_scoreboard.frames_ended[15:0])
        fail("registers", $sformatf("%s: ENC_FRAMES %0d, expected %0d", what, enc_frames[15:0],
                                    u_scoreboard.frames_ended));
      wait_config(what);

      // The decoder frame in progress ends, and no other starts while ENABLE is 0.
      release_panel();
      while (u_panel.in_frame) @(posedge codec_clk);
      wait_codec(3000);
      if (u_panel.in_frame || pnl_valid) fail("panel", $sformatf("%s: a decoder frame started with ENABLE 0", what));
      base = base + 97;
      configure(1, 1, base);
      send_and_show(CASE_WORKLOAD, 1);
    end
  endtask

  task automatic reset_in_traffic(bit codec_side, ref int base);
    int serial;
    string what;
    what = {side_name(codec_side), " reset in traffic"};
    step(what);
    configure(1, 4, base);
    serial = next_serial;
    u_renderer.send(CASE_FRAME_A, 4);
    wait_renderer_beat(3 * LINE_PIXELS);
    wait_panel_beat(200);
    if (codec_side) begin
      #(codec_period * 0.37);
      codec_reset();
      wait_config(what);
      send_and_show(CASE_FRAME_Z, 4);
      expect_counters(what, 0, 1);
    end else begin
      bus_reset();
      wait_config(what);
      wait_renderer_idle();
      wait_written();
      while (u_panel.in_frame) @(posedge codec_clk);
      configure(1, 4, base);
      wait_shown(serial, 1);
    end
  endtask

  // A bus reset in the cycles after the first sof that follows a codec reset. The decoder frame starts
  // with that encoder frame, so both run to their end although the codec's ENABLE is then 0.
  task automatic bus_reset_after_sof(int delay, ref int base);
    int serial;
    int started;
    int id;
    logic [31:0] ignored;
    string what;
    what = $sformatf("bus reset %0d cycles after the first sof", delay);
    step(what);
    codec_reset();
    base = (base + 1231) % ADDRESS_SPACE;
    configure(1, 1, base);

    serial = next_serial;
    started = u_scoreboard.frames_started;
    u_renderer.send(CASE_STEPS, 1);
    while (u_scoreboard.frames_started == started) begin
      @(posedge codec_clk);
      #1;
    end
    repeat (delay) @(posedge codec_clk);
    #1;
    id = u_ahb.reset_at_once(4);
    bank_reset();
    irq_enable = '0;
    u_ahb.finish(id, ignored);
    wait_config(what);

    wait_shown(serial, 1, 8000);
    wait_renderer_idle(2000);
    wait_written(2000);
    wait_codec(3000);
    if (u_panel.in_frame || pnl_valid) fail("panel", $sformatf("%s: a decoder frame started with ENABLE 0", what));
    expect_counters(what, 0, 0);
  endtask

  // Resets of minimum length in each bus cycle of a configuration transfer.
  task automatic reset_in_transfer(int kind, int offset, ref int base);
    string what;
    what = $sformatf("%s %0d cycles into a configuration transfer", reset_name(kind), offset);
    step(what);
    base = (base + 1231) % ADDRESS_SPACE;
    reg_write(REG_FM_BASE, base);
    repeat (offset) @(posedge hclk);
    #1;
    case (kind)
      0: codec_reset();
      1: bus_reset();
      default: fork
        codec_reset();
        bus_reset();
      join
    endcase
    u_ahb.idle_cycles(4);
    if (kind == 0) begin
      wait_config(what);
      reg_expect(REG_FM_BASE, base, what);
    end else begin
      wait_config(what);
      reg_expect(REG_FM_BASE, 32'h0, what);
      configure(1, 1, base);
    end
    send_and_show(offset % 2 ? CASE_FLAT : CASE_NOISE, 1);
  endtask

  task automatic test_resets();
    int base;
    int serial;
    logic [31:0] data;
    load_case(CASE_WORKLOAD);
    load_case(CASE_NOISE);
    load_case(CASE_STEPS);
    load_case(CASE_FRAME_A);
    load_case(CASE_FRAME_Z);
    load_case(CASE_FLAT);

    // Both resets together at their minimum length, from whatever state the run started in,
    // and a write in the first bus cycle after hresetn.
    step("both resets together, then a write in the first bus cycle");
    #1;
    codec_rst_n = 0;
    void'(u_ahb.push_reset(3));
    void'(u_ahb.push(1, REG_IRQ_ENABLE, 32'h5));
    #(RESET_NS);
    codec_rst_n = 1;
    wait_codec(20);
    reg_expect(REG_IRQ_ENABLE, 32'h5, "write in the first cycle after hresetn");
    void'(u_ahb.push_reset(3));
    u_ahb.read(REG_ID, data);
    if (data !== BLOCK_ID) fail("registers", $sformatf("read in the first cycle after hresetn gave %08h", data));
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn");

    base = 'h00200;
    configure(1, 1, base);
    send_and_show(CASE_WORKLOAD, 1);

    for (int step = 0; step < 4; step++) reset_after_events(step % 2 == 0, 1 + step / 2, base);
    for (int side = 1; side >= 0; side--) reset_in_traffic(side, base);

    // Beats on offer through a codec reset are taken once the reset ends, outside any frame.
    step("renderer beats on offer through a codec reset");
    configure(1, 1, base);
    fork
      codec_reset();
      begin
        #5;
        u_renderer.send_loose(CASE_STEPS, 5);
      end
    join
    wait_config("after a codec reset with beats on offer");
    wait_renderer_idle(1000);
    u_ahb.idle_cycles(20);
    reg_expect(REG_DROP_COUNT, 32'd5, "beats taken after a codec reset", 32'hFFFF);
    send_and_show(CASE_STEPS, 1);

    // A configuration write in the first bus cycle after a codec reset ends.
    step("configuration write in the first bus cycle after a codec reset");
    @(posedge hclk);
    #1;
    codec_rst_n = 0;
    repeat (2) @(posedge hclk);
    #1;
    base = base + 4001;
    void'(u_ahb.push(1, REG_FM_BASE, base));
    @(posedge hclk);
    #1;
    codec_rst_n = 1;
    bank_written(REG_FM_BASE, base);
    wait_config("write in the first cycle after a codec reset");
    send_and_show(CASE_FRAME_Z, 1);

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 10; offset++)
        reset_in_transfer(kind, offset, base);

    for (int delay = 1; delay <= 3; delay++) bus_reset_after_sof(delay, base);
  endtask

  task automatic test_reads_in_flight();
    int lengths [3];
    int cases [3];
    int serial;
    lengths = '{1, 10, 0};
    cases = '{CASE_NOISE, CASE_STEPS, CASE_FRAME_A};
    load_case(CASE_WORKLOAD);
    foreach (cases[i]) load_case(cases[i]);
    power_up();
    u_fm.latency_min = 16;
    u_fm.latency_max = 16;
    configure(1, 4, 'h08000);
    send_and_show(CASE_WORKLOAD, 4);

    foreach (lengths[i]) begin
      longint deadline;
      deadline = codec_cycle + 5000;
      while (u_fm.outstanding < 8 && codec_cycle < deadline) @(posedge codec_clk);
      if (u_fm.outstanding < 8) fail("fm", "fewer than eight reads outstanding before the reset");
      step($sformatf("codec reset of %s with %0d reads outstanding", lengths[i] > 0 ? $sformatf("%0d cycles", lengths[i]) :
                     "60 ns", u_fm.outstanding));
      if (lengths[i] > 0) codec_reset_cycles(lengths[i]);
      else codec_reset();
      wait_config("after the codec reset");
      serial = next_serial;
      u_renderer.send(cases[i], 4);
      wait_shown(serial, 1);
    end
  endtask

  // PORTS AS SAMPLED AT EACH CODEC EDGE
  logic ready_at_edge = 0;
  logic sof_at_edge = 0;
  longint returned_words = 0;

  always @(posedge codec_clk) begin
    ready_at_edge <= rnd_ready;
    sof_at_edge <= rnd_valid && rnd_ready && rnd_sof;
    if (fm_rd_data_valid && codec_rst_n) returned_words++;
  end

  // FM_BASE MOVES
  task automatic wait_frames_idle(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      u_ahb.read(REG_STATUS, status);
      if (!status[STATUS_ENC_ACTIVE] && !status[STATUS_DEC_ACTIVE]) return;
    end
    fail("registers", $sformatf("%s: ENC_ACTIVE or DEC_ACTIVE still set after 2000 reads", what));
  endtask

  // Frame B lies 92 words (one line and five words) past frame A, and its sof comes as a decoder frame of A
  // starts. B may take at most two beats until that decoder frame has received every word of A. B is the
  // noise case because its records fill faster than A's are read, so an early write of B lands on a word of
  // A before the read.
  task automatic moved_base_at_start(ref int base);
    int frame_a;
    int frame_b;
    int shown_a;
    int taken;
    longint words_before;
    longint deadline;

    step("FM_BASE moved by 92 words while ENABLE is 0");
    u_fm.latency_min = 16;
    u_fm.latency_max = 16;
    configure(1, 4, base);
    frame_a = next_serial;
    send_and_show(CASE_FRAME_A, 4);

    reg_write(REG_CTRL, 0);
    wait_config("ENABLE cleared");
    wait_frames_idle("ENABLE cleared");
    shown_a = times_shown(frame_a);
    base = base + LINE_WORDS + 5;
    reg_write(REG_FM_BASE, base);
    wait_config("FM_BASE moved");

    u_renderer.hold = 1;
    frame_b = next_serial;
    u_renderer.send(CASE_NOISE, 4);
    words_before = returned_words;
    reg_write(REG_CTRL, 1);
    wait_config("ENABLE set");
    deadline = codec_cycle + 2000;
    while (!u_fm.reading && codec_cycle < deadline) @(posedge codec_clk);
    if (!u_fm.reading || u_fm.read_frame.serial != frame_a || u_fm.read_count >= LINE_WORDS)
      fail("bench", "no decoder frame of frame A at line 0 when frame B is offered");
    u_renderer.hold = 0;

    // B's beats up to the edge that returns the last word of A
    while (returned_words < words_before + 4 * LINE_WORDS && codec_cycle < deadline + 10000) begin
      @(posedge codec_clk);
      #1;
    end
    taken = (u_scoreboard.in_frame && u_scoreboard.frame.serial == frame_b) ? u_scoreboard.beat : 0;
    note($sformatf("frame B took %0d beats before the decoder frame of frame A had all its words", taken));
    if (returned_words < words_before + 4 * LINE_WORDS)
      fail("fm", "the decoder frame of frame A did not receive its words");
    else if (next_serial != frame_b + 1)
      fail("bench", "frame B did not start during the decoder frame of frame A");
    else if (taken > 2)
      fail("renderer", $sformatf("frame B at another base took %0d beats before the decoder frame of A had its words",
                                 taken));

    wait_shown(frame_a, shown_a + 1, 10000);
    wait_shown(frame_b, 1, 20000);
    if (u_panel.shown.size() < 2 || u_panel.shown[$] != frame_b || u_panel.shown[$ - 1] != frame_a)
      fail("panel", "frame A and then frame B not shown after the move");
  endtask

  // FM_BASE moves by 87k + j words between frames of 3 to 6 lines, while decoder frames run back to back.
  task automatic moved_base_in_traffic(ref int base);
    int lines;
    int previous_lines;
    int line_shift;
    int word_shift;
    int serials [$];
    string what;

    u_fm.latency_min = 1;
    u_fm.latency_max = 16;
    previous_lines = 4;
    lines = 4;
    configure(1, lines, base);
    serials.push_back(next_serial);
    u_renderer.send(CASE_WORKLOAD, lines);
    wait_written();

    for (int move = 0; move < 8; move++) begin
      lines = $urandom_range(6, 3);
      line_shift = move % (lines < previous_lines ? lines : previous_lines);
      word_shift = $urandom_range(8, 0);
      if (line_shift == 0 && word_shift == 0) word_shift = 1;
      base = (base + LINE_WORDS * line_shift + word_shift) % ADDRESS_SPACE;
      what = $sformatf("FM_BASE moved by %0d lines and %0d words to %05h, %0d-line frames", line_shift, word_shift,
                       base, lines);
      step(what);
      reg_write(REG_LINE_COUNT, lines);
      reg_write(REG_FM_BASE, base);
      wait_config(what);
      wait_codec($urandom_range(600, 200));
      serials.push_back(next_serial);
      u_renderer.send(move % CASE_COUNT, lines);
      wait_renderer_idle(20000);
      wait_written(20000);
      previous_lines = lines;
    end

    wait_shown(serials[$], 1, 20000);
    foreach (serials[i])
      if (times_shown(serials[i]) == 0) fail("panel", $sformatf("frame %0d never shown whole", serials[i]));
    quiet_panel(100);
    expect_counters("after the moves");
    release_panel();
  endtask

  task automatic test_moved_base();
    int base;
    for (int c = 0; c < CASE_COUNT; c++) load_case(c);
    power_up();
    base = 'h0A000;
    moved_base_at_start(base);
    moved_base_in_traffic(base);
  endtask

  // HRESETN AROUND A SOF
  localparam int SOF_EDGE = 4;             // trial edge of the sof in the timing trials
  localparam int TRIAL_EDGES = 40;

  typedef logic trial_ready_t [TRIAL_EDGES + 1];

  // CTRL WRITES AND BUS RESETS
  logic ctrl_data_phase = 0;
  realtime ctrl_written_at = 0;            // end of the data phase of the last CTRL write
  realtime bus_reset_fell_at = 0;

  always @(posedge hclk) begin
    if (ctrl_data_phase) ctrl_written_at = $realtime;
    ctrl_data_phase <= hresetn && hsel && htrans[1] && hwrite && haddr == REG_CTRL;
  end

  // One frame of one line from a quiet codec, its sof taken at trial edge sof_at. With a reset, hresetn falls
  // a fraction phase of a cycle after trial edge fall_edge, so that the sof comes at edge sof_at - fall_edge
  // of the reset, edge 1 being the first after the fall. With ctrl_writes above 0, that many writes of CTRL=1
  // over the same value come first, and trial edge 0 is the first codec edge after the data phase of the
  // last one, which is not waited for.
  task automatic sof_trial(bit with_reset, int ctrl_writes, int fall_edge, int sof_at, real phase, ref int base,
                           output trial_ready_t ready, output int sof_edge, output int serial);
    int id;
    realtime written_before;
    logic [31:0] ignored;

    codec_reset();
    base = (base + 1231) % ADDRESS_SPACE;
    configure(1, 1, base);
    u_ahb.idle_cycles(4);
    u_renderer.hold = 1;
    serial = next_serial;
    u_renderer.send(CASE_STEPS, 1);

    sof_edge = -1;
    id = 0;
    if (ctrl_writes > 0) begin
      for (int i = 1; i < ctrl_writes; i++) begin
        reg_write(REG_CTRL, 32'h1);
        wait_config("CTRL written again");
      end
      written_before = ctrl_written_at;
      void'(u_ahb.push(1, REG_CTRL, 32'h1));
      while (ctrl_written_at == written_before) @(posedge codec_clk);
    end else begin
      @(posedge codec_clk);
    end
    for (int n = 0; n <= TRIAL_EDGES; n++) begin
      #1;
      ready[n] = ready_at_edge;
      if (sof_at_edge) sof_edge = n;
      if (n == sof_at - 2) u_renderer.hold = 0;
      if (with_reset && n == fall_edge) begin
        #(codec_period * phase - 1.0);
        bus_reset_fell_at = $realtime;
        id = u_ahb.reset_at_once(4);
        bank_reset();
        irq_enable = '0;
      end
      @(posedge codec_clk);
    end

    if (with_reset) begin
      u_ahb.finish(id, ignored);
      wait_config("after hresetn");
    end
    wait_renderer_idle(5000);
  endtask

  // The same frame without a reset gives the course of rnd_ready around the sof.
  task automatic reference_trial(ref int base, output trial_ready_t reference);
    int sof_edge;
    int serial;
    string course;

    step("sof without a bus reset");
    sof_trial(0, 0, 0, SOF_EDGE, 0.0, base, reference, sof_edge, serial);
    course = "";
    for (int n = 0; n <= SOF_EDGE + 8; n++) course = {course, $sformatf("%b", reference[n])};
    note($sformatf("rnd_ready at trial edges 0 to %0d: %s", SOF_EDGE + 8, course));
    if (sof_edge != SOF_EDGE)
      fail("renderer", $sformatf("sof taken at trial edge %0d, expected %0d", sof_edge, SOF_EDGE));
    for (int n = SOF_EDGE - 2; n <= SOF_EDGE + 1; n++)
      if (reference[n] !== 1'b1)
        fail("renderer", $sformatf("rnd_ready %b at trial edge %0d before the frame starts", reference[n], n));
    wait_shown(serial, 1, 8000);
    reg_expect(REG_DROP_COUNT, 32'd0, "sof without a bus reset", 32'hFFFF);
  endtask

  // A sof at edge 2 of the reset or earlier starts its frame with the configuration that the codec held, and
  // one at edge 3 or later is discarded with the rest of its frame and counted. rnd_ready keeps its course
  // through edge 4 and is low at edges 5 and 6. The registers then hold their reset values.
  task automatic expect_sof_outcome(string what, int fall_edge, int sof_at, trial_ready_t ready,
                                    trial_ready_t reference, int sof_edge, int serial);
    int offset;
    int shift;
    bit starts;
    logic [31:0] data;

    offset = sof_at - fall_edge;
    shift = sof_at - SOF_EDGE;
    starts = offset <= 2;
    if (sof_edge < 0)
      fail("renderer", $sformatf("%s: sof not taken by edge %0d of the reset", what, TRIAL_EDGES - fall_edge));
    else if (sof_edge != sof_at)
      fail("renderer", $sformatf("%s: sof taken at edge %0d of the reset", what, sof_edge - fall_edge));
    for (int edge_index = 1; edge_index <= 4; edge_index++)
      if (ready[fall_edge + edge_index] !== reference[fall_edge + edge_index - shift])
        fail("renderer", $sformatf("%s: rnd_ready %b at edge %0d of the reset, %b without it", what,
                                   ready[fall_edge + edge_index], edge_index,
                                   reference[fall_edge + edge_index - shift]));
    for (int edge_index = 5; edge_index <= 6; edge_index++)
      if (ready[fall_edge + edge_index] !== 1'b0)
        fail("renderer", $sformatf("%s: rnd_ready %b at edge %0d of the reset", what, ready[fall_edge + edge_index],
                                   edge_index));

    if (starts) begin
      wait_shown(serial, 1, 8000);
      wait_written(2000);
    end
    wait_codec(2000);
    if (u_panel.in_frame || pnl_valid) fail("panel", $sformatf("%s: a decoder frame started with ENABLE 0", what));
    expect_counters(what, 0, 0);
    u_ahb.read(REG_DROP_COUNT, data);
    if (data[15:0] != (starts ? 0 : LINE_PIXELS))
      fail("registers", $sformatf("%s: DROP_COUNT %0d, expected %0d", what, data[15:0], starts ? 0 : LINE_PIXELS));
    reg_expect(REG_ENC_FRAMES, starts, {what, ", encoder frames"}, 32'hFFFF);
    if (times_shown(serial) != (starts ? 1 : 0))
      fail("panel", $sformatf("%s: frame shown %0d times, expected %0d", what, times_shown(serial), starts ? 1 : 0));
    reg_expect(REG_CTRL, 32'h0, {what, ", CTRL"});
    reg_expect(REG_LINE_COUNT, 32'd2500, {what, ", LINE_COUNT"});
    reg_expect(REG_FM_BASE, 32'h0, {what, ", FM_BASE"});
  endtask

  task automatic test_bus_reset_timing();
    int base;
    int sof_edge;
    int serial;
    real phases [2];
    trial_ready_t reference;
    trial_ready_t ready;
    string what;

    load_case(CASE_STEPS);
    power_up();
    base = 'h01800;
    phases = '{0.3, 0.8};
    reference_trial(base, reference);

    foreach (phases[p]) begin
      for (int offset = -1; offset <= 4; offset++) begin
        what = $sformatf("hresetn falling %0.1f cycles after a codec edge, sof at edge %0d", phases[p], offset);
        step(what);
        sof_trial(1, 0, SOF_EDGE - offset, SOF_EDGE, phases[p], base, ready, sof_edge, serial);
        expect_sof_outcome(what, SOF_EDGE - offset, SOF_EDGE, ready, reference, sof_edge, serial);
      end
    end
  endtask

  // A write of CTRL=1 over the same value, still on its way to the codec when hresetn falls, and a sof at
  // edge 2 or 3 of the reset. The old and the written configuration are the same, so the outcome rests on the
  // sof's edge alone, whether the write has arrived or not. A word taken half cleared would show as a
  // discarded sof or a frame at another base. The falls run in half cycles over the first 7 codec cycles
  // after the data phase, then more sparsely to past the 8 bus cycles in which the codec must have received
  // the write. Trials make one write or two, so that they catch the handshake toggling in either direction.
  task automatic test_config_in_flight();
    localparam int DENSE_LEADS = 7;
    int base;
    int sof_edge;
    int serial;
    int last_lead;
    int writes;
    int leads [$];
    real phases [$];
    real delay;
    real earliest;
    real latest;
    trial_ready_t reference;
    trial_ready_t ready;
    string what;

    load_case(CASE_STEPS);
    power_up();
    base = 'h02400;
    reference_trial(base, reference);

    last_lead = $rtoi($ceil(8.0 * bus_period / codec_period));
    for (int lead = 0; lead < last_lead; lead += (lead < DENSE_LEADS ? 1 : 5)) leads.push_back(lead);
    leads.push_back(last_lead);
    if (last_lead + 6 > TRIAL_EDGES) fail("bench", $sformatf("%0d trial edges, %0d needed", TRIAL_EDGES, last_lead + 6));

    earliest = 1.0e9;
    latest = 0.0;
    foreach (leads[i]) begin
      phases = leads[i] < DENSE_LEADS ? '{0.3, 0.8} : '{0.3};
      foreach (phases[p]) begin
        for (int offset = 2; offset <= 3; offset++) begin
          for (writes = 1; writes <= 2; writes++) begin
            if (leads[i] >= DENSE_LEADS && writes != offset - 1) continue;
            what = $sformatf("%0d CTRL writes, hresetn at trial cycle %0.1f, sof at edge %0d", writes,
                             leads[i] + phases[p], offset);
            step(what);
            sof_trial(1, writes, leads[i], leads[i] + offset, phases[p], base, ready, sof_edge, serial);
            delay = bus_reset_fell_at - ctrl_written_at;
            note($sformatf("hresetn fell %0.1f ns after the data phase of the write", delay));
            if (delay < earliest) earliest = delay;
            if (delay > latest) latest = delay;
            expect_sof_outcome(what, leads[i], leads[i] + offset, ready, reference, sof_edge, serial);
          end
        end
      end
    end
    if (earliest >= bus_period || latest <= 8.0 * bus_period)
      fail("bench", $sformatf("hresetn fell %0.1f to %0.1f ns after the write, not across the handshake", earliest,
                              latest));
  endtask

  // REGISTER SCRIPTS
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;                     // written, or expected on a read
    logic [31:0] mask;
    logic [2:0] size;
    string what;
  } step_t;

  function automatic step_t write_step(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    return '{write: 1, addr: addr, data: data, mask: '1, size: size, what: ""};
  endfunction

  function automatic step_t read_step(logic [11:0] addr, logic [31:0] expected, string what);
    return '{write: 0, addr: addr, data: expected, mask: '1, size: 3'd2, what: what};
  endfunction

  task automatic run_script(step_t steps [$]);
    foreach (steps[i]) begin
      if (steps[i].write) begin
        u_ahb.write(steps[i].addr, steps[i].data, steps[i].size);
        if (steps[i].addr == REG_IRQ_ENABLE) irq_enable = steps[i].data[2:0];
      end else begin
        reg_expect(steps[i].addr, steps[i].data, steps[i].what, steps[i].mask);
      end
    end
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    step_t steps [$];
    int first;
    int id;

    load_case(CASE_WORKLOAD);
    #1;
    codec_rst_n = 0;
    void'(u_ahb.push_reset(3));
    void'(u_ahb.push(1, REG_FM_BASE, 32'h1_2345));
    #(RESET_NS);
    codec_rst_n = 1;
    reg_expect(REG_FM_BASE, 32'h1_2345, "write in the first cycle after hresetn");

    void'(u_ahb.push_reset(3));
    u_ahb.read(REG_LINE_COUNT, data);
    if (data !== 32'd2500) fail("registers", $sformatf("read in the first cycle after hresetn gave %08h", data));
    u_ahb.idle_cycles(30);

    // RESET VALUES
    steps.push_back(read_step(REG_CTRL, 32'h0, "reset value"));
    steps.push_back(read_step(REG_LINE_COUNT, 32'h9C4, "reset value"));
    steps.push_back(read_step(REG_FM_BASE, 32'h0, "reset value"));
    steps.push_back(read_step(REG_IRQ_STATUS, 32'h0, "reset value"));
    steps.push_back(read_step(REG_IRQ_ENABLE, 32'h0, "reset value"));
    steps.push_back(read_step(REG_STATUS, 32'h0, "reset value"));
    steps.push_back(read_step(REG_ENC_FRAMES, 32'h0, "reset value"));
    steps.push_back(read_step(REG_DEC_FRAMES, 32'h0, "reset value"));
    steps.push_back(read_step(REG_WAIT_COUNT, 32'h0, "reset value"));
    steps.push_back(read_step(REG_DROP_COUNT, 32'h0, "reset value"));
    steps.push_back(read_step(REG_ID, BLOCK_ID, "reset value"));

    // FIELDS
    steps.push_back(write_step(REG_CTRL, 32'hFFFF_FFFF));
    steps.push_back(read_step(REG_CTRL, 32'h1, "CTRL of all ones"));
    steps.push_back(write_step(REG_CTRL, 32'h0));
    steps.push_back(read_step(REG_CTRL, 32'h0, "CTRL cleared"));
    steps.push_back(write_step(REG_FM_BASE, 32'hFFFF_FFFF));
    steps.push_back(read_step(REG_FM_BASE, 32'h3_FFFF, "FM_BASE of all ones"));
    steps.push_back(write_step(REG_IRQ_ENABLE, 32'hFFFF_FFFF));
    steps.push_back(read_step(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE of all ones"));
    steps.push_back(write_step(REG_IRQ_ENABLE, 32'h0));
    steps.push_back(write_step(REG_IRQ_STATUS, 32'hFFFF_FFFF));
    steps.push_back(read_step(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS written with ones"));

    steps.push_back(write_step(REG_LINE_COUNT, 32'd1));
    steps.push_back(read_step(REG_LINE_COUNT, 32'd1, "LINE_COUNT 1"));
    steps.push_back(write_step(REG_LINE_COUNT, 32'd2500));
    steps.push_back(read_step(REG_LINE_COUNT, 32'd2500, "LINE_COUNT 2500"));
    steps.push_back(write_step(REG_LINE_COUNT, 32'd0));
    steps.push_back(read_step(REG_LINE_COUNT, 32'd2500, "LINE_COUNT 0 ignored"));
    steps.push_back(write_step(REG_LINE_COUNT, 32'd2501));
    steps.push_back(read_step(REG_LINE_COUNT, 32'd2500, "LINE_COUNT 2501 ignored"));
    steps.push_back(write_step(REG_LINE_COUNT, 32'd4095));
    steps.push_back(read_step(REG_LINE_COUNT, 32'd2500, "LINE_COUNT 4095 ignored"));
    steps.push_back(write_step(REG_LINE_COUNT, 32'd16));
    steps.push_back(read_step(REG_LINE_COUNT, 32'd16, "LINE_COUNT 16"));

    // Writes to read-only and unmapped words change nothing.
    steps.push_back(write_step(REG_STATUS, 32'hFFFF_FFFF));
    steps.push_back(write_step(REG_ENC_FRAMES, 32'hFFFF_FFFF));
    steps.push_back(write_step(REG_DEC_FRAMES, 32'hFFFF_FFFF));
    steps.push_back(write_step(REG_WAIT_COUNT, 32'hFFFF_FFFF));
    steps.push_back(write_step(REG_DROP_COUNT, 32'hFFFF_FFFF));
    steps.push_back(write_step(REG_ID, 32'h0));
    steps.push_back(write_step(12'h02C, 32'hFFFF_FFFF));
    steps.push_back(write_step(12'h400, 32'hFFFF_FFFF));
    steps.push_back(write_step(12'hFFC, 32'hFFFF_FFFF));
    steps.push_back(read_step(REG_ENC_FRAMES, 32'h0, "ENC_FRAMES after a write"));
    steps.push_back(read_step(REG_DEC_FRAMES, 32'h0, "DEC_FRAMES after a write"));
    steps.push_back(read_step(REG_WAIT_COUNT, 32'h0, "WAIT_COUNT after a write"));
    steps.push_back(read_step(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write"));
    steps.push_back(read_step(REG_ID, BLOCK_ID, "ID after a write"));
    steps.push_back(read_step(12'h02C, 32'h0, "unmapped word"));
    steps.push_back(read_step(12'h400, 32'h0, "unmapped word"));
    steps.push_back(read_step(12'hFFC, 32'h0, "unmapped word"));
    steps.push_back(read_step(REG_CTRL, 32'h0, "CTRL after unmapped writes"));
    steps.push_back(read_step(REG_LINE_COUNT, 32'd16, "LINE_COUNT after unmapped writes"));
    steps.push_back(read_step(REG_FM_BASE, 32'h3_FFFF, "FM_BASE after unmapped writes"));
    steps.push_back(read_step(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes"));

    // Byte and halfword accesses act on the whole word.
    steps.push_back(write_step(REG_FM_BASE, 32'h0_1234, 3'd0));
    steps.push_back(read_step(REG_FM_BASE, 32'h0_1234, "byte write"));
    steps.push_back(write_step(REG_FM_BASE, 32'h2_5678, 3'd1));
    steps.push_back(read_step(REG_FM_BASE, 32'h2_5678, "halfword write"));
    run_script(steps);

    // Address phases that are not transfers.
    void'(u_ahb.push(1, REG_FM_BASE, 32'h0_0001, 3'd2, 0));
    void'(u_ahb.push(1, REG_FM_BASE, 32'h0_0002, 3'd2, 1, 2'b00));
    id = u_ahb.push(1, REG_FM_BASE, 32'h0_0003, 3'd2, 1, 2'b01);
    u_ahb.finish(id, data);
    reg_expect(REG_FM_BASE, 32'h2_5678, "idle, busy or unselected transfers");

    // A read right behind a write to the same register.
    void'(u_ahb.push(1, REG_FM_BASE, 32'h0_4321));
    id = u_ahb.push(0, REG_FM_BASE, '0);
    u_ahb.finish(id, data);
    if (data !== 32'h0_4321) fail("registers", $sformatf("read behind a write gave %08h", data));
    void'(u_ahb.push(1, REG_FM_BASE, 32'h0_1111));
    id = u_ahb.push(0, REG_STATUS, '0);
    u_ahb.finish(id, data);
    if (!data[STATUS_CONFIG_PENDING]) fail("registers", "CONFIG_PENDING not set right after a write");
    wait_config("single write");

    // INTERRUPTS
    configure(1, 2, 'h05000, 3'b000);
    first = next_serial;
    u_renderer.send(CASE_WORKLOAD, 2, 400);
    wait_shown(first, 1);
    quiet_panel(100);
    expect_counters("after a frame with a second sof");
    if (u_scoreboard.sof_errors != 1) fail("bench", "second sof not sent");
    expect_irq(3'b111, "after a frame with a second sof");

    steps.delete();
    steps.push_back(write_step(REG_IRQ_ENABLE, 32'h4));
    steps.push_back(read_step(REG_IRQ_STATUS, 32'h7, "SOF_ERROR enabled"));
    steps.push_back(write_step(REG_IRQ_STATUS, 32'h4));
    steps.push_back(read_step(REG_IRQ_STATUS, 32'h3, "SOF_ERROR cleared"));
    steps.push_back(write_step(REG_IRQ_ENABLE, 32'h3));
    steps.push_back(read_step(REG_IRQ_STATUS, 32'h3, "frame interrupts enabled"));
    steps.push_back(write_step(REG_IRQ_STATUS, 32'h1));
    steps.push_back(read_step(REG_IRQ_STATUS, 32'h2, "ENC_FRAME_DONE cleared"));
    steps.push_back(write_step(REG_IRQ_STATUS, 32'h2));
    steps.push_back(read_step(REG_IRQ_STATUS, 32'h0, "DEC_FRAME_DONE cleared"));
    foreach (steps[i]) begin
      run_script('{steps[i]});
      if (!steps[i].write) expect_irq(steps[i].data[2:0], steps[i].what);
    end

    release_panel();
    wait_shown(first, 2);
    quiet_panel(100);
    expect_irq(3'b010, "after the next decoder frame");
    release_panel();
  endtask

  // A renderer that runs on through a codec reset, over memory that was never written.
  task automatic test_recovery();
    int serial;
    logic [31:0] data;
    load_case(CASE_WORKLOAD);
    load_case(CASE_NOISE);
    load_case(CASE_STEPS);
    u_fm.fill_word = '1;
    u_fm.load_words({CASE_DIR, "ones.rec.hex"}, 'h04000);
    power_up();
    configure(1, 4, 'h04000);
    send_and_show(CASE_WORKLOAD, 4);

    u_renderer.stop_on_reset = 0;
    serial = next_serial;
    u_renderer.send(CASE_NOISE, 4);
    u_renderer.send(CASE_STEPS, 4);
    wait_renderer_beat(700);
    codec_reset();
    wait_config("after the codec reset");
    wait_shown(serial + 1, 1);
    if (u_scoreboard.drops == 0) fail("bench", "no beat was sent outside a frame");
    quiet_panel(100);
    expect_counters("after recovery");
    u_ahb.read(REG_ENC_FRAMES, data);
    if (data[15:0] != 1) fail("registers", $sformatf("ENC_FRAMES %0d after recovery, expected 1", data[15:0]));
    release_panel();
  endtask

  task automatic test_lines1();
    int last;
    for (int c = 0; c < CASE_COUNT; c++) load_case(c);
    power_up();
    configure(1, 1, 'h3FF00);
    u_panel.rate = RATE_RANDOM;
    u_panel.ready_percent = 90;
    last = next_serial + CASE_COUNT - 1;
    for (int c = 0; c < CASE_COUNT; c++) u_renderer.send(c, 1);
    wait_shown(last, 1);
    quiet_panel(200);
    expect_counters("after frames of one line");
    release_panel();
  endtask

  task automatic test_long_frame();
    int lines;
    lines = 2500;
    load_case(CASE_WORKLOAD);
    u_watchdog.cycle_limit = 1_400_000;
    power_up();
    configure(1, lines, 200000);
    u_renderer.rate = RATE_PACED;
    u_panel.rate = RATE_PACED;
    u_renderer.send(CASE_WORKLOAD, lines);
    measure_from_second_line();
    wait_shown(0, 1, 1_300_000);
    measure = 0;
    line_figure = line_cycles_max;
    wait_panel_beat(0, 5000);
    quiet_panel(100);
    expect_counters("after a frame of 2500 lines");
    if (line_figure > LINE_PERIOD)
      fail("throughput", $sformatf("a line took %0d cycles, over %0d", line_figure, LINE_PERIOD));
    release_panel();
  endtask

  // RUN
  bit run_started = 0;
  bit run_finished = 0;

  initial begin
    string name;
    int seed;
    string names [$];
    names = '{"workload", "stalls", "burst", "noise", "steps", "frames", "overtake", "resets", "reads_in_flight", "ahb",
              "recovery", "lines1", "long_frame", "moved_base", "bus_reset_timing", "config_in_flight"};
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    for (int c = 0; c < CASE_COUNT; c++) case_loaded[c] = 0;
    if (names.find_first_index(n) with (n == name).size() == 0) begin
      fail("bench", $sformatf("no test named %s", name));
      run_finished = 1;
    end
    run_started = 1;

    wait (run_finished);
    wait_codec(200);
    $display("test %s: %0d codec cycles, %0.1f us simulated, %0d frames written, %0d shown, %0d errors", name,
             codec_cycle, $realtime / 1000.0, next_serial, u_panel.frames_done, error_count);
    if (line_figure >= 0) $display("FIGURE line_cycles %0d", line_figure);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Each test runs in a process of its own. Verilator inlines every task into the process that calls it,
  // and one process holding all the tests took many minutes to compile. The sign-off takes at most 12 runs,
  // so moved_base runs after overtake, bus_reset_timing after resets and config_in_flight after ahb, and each
  // can also run alone.
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stalls") begin
      test_stalls();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "burst") begin
      test_burst();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "noise") begin
      test_noise();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "steps") begin
      test_steps();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "frames") begin
      test_frames();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "overtake") begin
      test_overtake();
      test_moved_base();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      test_bus_reset_timing();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reads_in_flight") begin
      test_reads_in_flight();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ahb") begin
      test_ahb();
      test_config_in_flight();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "recovery") begin
      test_recovery();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "lines1") begin
      test_lines1();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "long_frame") begin
      test_long_frame();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "moved_base") begin
      test_moved_base();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bus_reset_timing") begin
      test_bus_reset_timing();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "config_in_flight") begin
      test_config_in_flight();
      run_finished = 1;
    end
  end

endmodule
