`timescale 1ns/1ps

// Four-state reset check of the routed netlist, one reset scenario a run.
module xcheck_net_tb;

  localparam int LINE_BEATS = 360;
  localparam int READ_LATENCY = 4;
  int lines = 1;                           // lines a frame, +lines=N

  // CLOCKS
  logic codec_clk = 0;
  logic hclk = 0;

  always #3.72 codec_clk = ~codec_clk;

  initial begin
    #2.9;
    forever #10 hclk = ~hclk;
  end

  // DEVICE
  logic codec_rst_n = 1;
  logic hresetn = 1;
  logic [7:0] scan_out;
  logic fm_wr_valid;
  logic [17:0] fm_wr_addr;
  logic [127:0] fm_wr_data;
  logic fm_rd_valid;
  logic [17:0] fm_rd_addr;
  logic [127:0] fm_rd_data = '0;
  logic fm_rd_data_valid = 0;
  logic [59:0] rnd_data = '0;
  logic rnd_valid = 0;
  logic rnd_sof = 0;
  logic rnd_ready;
  logic [59:0] pnl_data;
  logic pnl_valid;
  logic pnl_sof;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 0;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;

  luquillo_fbc dut (
    .codec_clk        (codec_clk),
    .codec_rst_n      (codec_rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .fm_wr_valid      (fm_wr_valid),
    .fm_wr_ready      (1'b1),
    .fm_wr_addr       (fm_wr_addr),
    .fm_wr_data       (fm_wr_data),
    .fm_rd_valid      (fm_rd_valid),
    .fm_rd_ready      (1'b1),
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
    .pnl_ready        (1'b1),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (3'd2),
    .hwdata           (hwdata),
    .hready           (1'b1),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .irq              (irq)
  );

  xcheck_net_gates gates ();

  // CHECKS
  // Control outputs as the RTL check requires them, at every edge of either
  // clock. Clock gates at every rising codec_clk edge: GATE as the latch takes
  // it at the edge, GCLK 1 ns later, while the clock is high.
  wire [15:0] control = {rnd_ready, fm_wr_valid, fm_rd_valid, pnl_valid, pnl_sof, hreadyout, hresp, irq, scan_out};
  string names [16] = '{"rnd_ready", "fm_wr_valid", "fm_rd_valid", "pnl_valid", "pnl_sof", "hreadyout", "hresp", "irq",
                        "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
                        "scan_out[1]", "scan_out[0]"};
  string phase = "";
  bit check_ports = 0;
  bit check_gates = 0;
  int unknown_ports = 0;
  int unknown_gates = 0;
  int shown_ports = 0;
  int shown_gates = 0;
  bit bad_gate [];
  int bad_gates = 0;
  bit opened [];                           // gates whose enable was 1 at some edge: what the line exercised

  initial begin
    bad_gate = new[gates.COUNT];
    opened = new[gates.COUNT];
  end

  // The first few of each kind are printed.
  function automatic void report(string text, bit gate);
    if (gate ? shown_gates < 10 : shown_ports < 6) $display("%0.3f ns: %s %s", $realtime, text, phase);
    if (gate) shown_gates++;
    else shown_ports++;
  endfunction

  always @(posedge codec_clk or posedge hclk) begin
    if (check_ports && $isunknown(control)) begin
      for (int i = 0; i < 16; i++) begin
        if ($isunknown(control[15 - i])) begin
          report($sformatf("%s is %b", names[i], control[15 - i]), 0);
          unknown_ports++;
        end
      end
    end
  end

  function automatic void check_gate_pins(bit clock_pin);
    logic value;
    for (int i = 0; i < gates.COUNT; i++) begin
      value = clock_pin ? gates.gclk[i] : gates.en[i];
      if ($isunknown(value)) begin
        if (!bad_gate[i]) begin
          bad_gate[i] = 1;
          bad_gates++;
          report($sformatf("clock gate %s %s is %b", gates.name(i), clock_pin ? "GCLK" : "GATE", value), 1);
        end
        unknown_gates++;
      end
    end
  endfunction

  always @(posedge codec_clk) begin
    if (check_gates) begin
      if ($isunknown(gates.en)) check_gate_pins(0);
      for (int i = 0; i < gates.COUNT; i++) if (gates.en[i] === 1'b1) opened[i] = 1;
      #1;
      if ($isunknown(gates.gclk)) check_gate_pins(1);
    end
  end

  // BUS
  // Writes take their address phase and data phase on consecutive hclk edges;
  // the bench drives 1 ns after an edge.
  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    @(posedge hclk);
    #1;
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 0;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    @(posedge hclk);
    data = hrdata;
    #1;
  endtask

  // Writes the configuration and waits until CONFIG_PENDING (STATUS[3]) is
  // 0, so that the sof beat finds ENABLE in the codec domain.
  task automatic configure(bit wait_for_codec);
    logic [31:0] status;
    bus_write(12'h004, 32'(lines));        // LINE_COUNT
    bus_write(12'h000, 32'd1);             // CTRL: ENABLE
    if (wait_for_codec) repeat (20) begin
      bus_read(12'h014, status);
      if (status[3] === 1'b0) break;
    end
    if (wait_for_codec) $display("%0.3f ns: configuration written, STATUS %h", $realtime, status);
  endtask

  // RENDERER
  // One frame of `lines` lines, every beat offered at once and held until
  // taken.
  int beats_sent = 0;

  function automatic logic [59:0] pixel(int beat);
    logic [9:0] g = 10'(beat * 2 + 16);
    logic [9:0] rb = 10'(1000 - beat);
    return {rb, g, rb ^ 10'h155, g + 10'd7, rb, g ^ 10'h0f0};
  endfunction

  task automatic send_line();
    bit taken;
    while (beats_sent < lines * LINE_BEATS) begin
      rnd_valid = 1;
      rnd_sof = beats_sent == 0;
      rnd_data = pixel(beats_sent);
      @(negedge codec_clk);
      taken = rnd_ready === 1'b1;
      @(posedge codec_clk);
      #1;
      if (taken) beats_sent++;
      if (taken) phase = "with the line";
    end
    rnd_valid = 0;
    rnd_sof = 0;
  endtask

  // FRAME MEMORY AND PANEL
  // Both request channels and the panel are always ready, so a valid seen
  // between edges is a transfer at the next rising edge. A read returns its
  // word READ_LATENCY edges after its transfer.
  logic [127:0] memory [int];
  int writes = 0;
  int reads = 0;
  int panel_beats = 0;
  int panel_sofs = 0;
  int read_due [$];
  logic [127:0] read_word [$];
  longint cycle = 0;

  always @(negedge codec_clk) begin
    if (fm_wr_valid === 1'b1) begin
      memory[int'(fm_wr_addr)] = fm_wr_data;
      writes++;
    end
    if (fm_rd_valid === 1'b1) begin
      read_due.push_back(int'(cycle) + READ_LATENCY);
      read_word.push_back(memory.exists(int'(fm_rd_addr)) ? memory[int'(fm_rd_addr)] : '0);
      reads++;
    end
    if (pnl_valid === 1'b1) begin
      panel_beats++;
      if (pnl_sof === 1'b1) panel_sofs++;
    end
  end

  always @(posedge codec_clk) begin
    cycle++;
    #1;
    if (read_due.size() > 0 && read_due[0] <= cycle) begin
      void'(read_due.pop_front());
      fm_rd_data = read_word.pop_front();
      fm_rd_data_valid = 1;
    end else begin
      fm_rd_data = '0;
      fm_rd_data_valid = 0;
    end
  end

  // RESETS
  // Each reset for its minimum length of 60 ns. hresetn is released at a
  // rising hclk edge, as the system does; codec_rst_n between edges. With
  // check set, the control outputs are checked from the middle of the reset
  // on, as in the RTL check, and the clock gates from its release on.
  bit skip_codec;
  bit skip_bus;

  function automatic void released();
    if (!check_gates)
      $display("%0.3f ns: released, checking the clock gates from here on", $realtime);
    check_gates = 1;
  endfunction

  // codec_rst_n reaches the register bank's end of the crossings through a
  // synchronizer, which clears it just after the second hclk edge that
  // follows the fall (interface, Resets). The outputs are checked from the
  // later of that edge and the middle of the reset.
  task automatic codec_reset(bit check);
    realtime fall;
    fall = $realtime;
    if (!skip_codec) codec_rst_n = 0;
    fork
      #30;
      begin
        repeat (2) @(posedge hclk);
        #1;
      end
    join
    check_ports = check;
    #(60.0 - ($realtime - fall));
    codec_rst_n = 1;
    if (check) released();
  endtask

  task automatic bus_reset(bit check);
    if (!skip_bus) hresetn = 0;
    #30;
    check_ports = check;
    #30;
    @(posedge hclk);
    hresetn <= 1;
    #0.1;
    if (check) released();
    @(posedge hclk);
  endtask

  // SCENARIOS
  // From power-up the register bank needs hresetn and the codec domain codec_rst_n, so "one reset alone" means
  // the other reset went first and was released, with no overlap; the check counts from the second reset.
  //   codec: hresetn, the configuration written, then codec_rst_n alone;
  //          the register bank then resends the configuration by itself.
  //   bus:   codec_rst_n, then hresetn alone, then the configuration.
  //   both:  both resets together, as the RTL check applies them, then the
  //          configuration.
  string scenario = "both";
  int frame_ns = 40000;

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("frame_ns=%d", frame_ns));
    void'($value$plusargs("lines=%d", lines));
    skip_codec = $test$plusargs("skip_codec_reset");
    skip_bus = $test$plusargs("skip_bus_reset");
    #1;
    case (scenario)
      "codec": begin
        bus_reset(0);
        configure(0);
        #100;
        phase = "after the codec reset";
        codec_reset(1);
      end
      "bus": begin
        codec_reset(0);
        #100;
        phase = "after the bus reset";
        bus_reset(1);
      end
      "both": begin
        phase = "after both resets";
        fork
          codec_reset(1);
          bus_reset(1);
        join
      end
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase
    if (scenario != "codec") configure(1);

    // The frame, as far as it comes through within frame_ns.
    fork
      send_line();
    join_none
    fork
      wait (panel_beats >= lines * LINE_BEATS);
      #(frame_ns * 1ns);
    join_any
    disable fork;
    repeat (40) @(posedge codec_clk);
    #2;
    $display("lines: %0d of %0d beats taken, %0d words written, %0d read, %0d panel beats with %0d sof by %0.0f ns",
             beats_sent, lines * LINE_BEATS, writes, reads, panel_beats, panel_sofs, $realtime);
    $display("clock gates opened: %0d of %0d", opened.sum() with (int'(item)), gates.COUNT);

    check_ports = 0;
    check_gates = 0;
    if (unknown_ports == 0 && unknown_gates == 0 && panel_beats >= lines * LINE_BEATS) begin
      $display("XCHECK NET PASS: %s, %0d clock gates known", scenario, gates.COUNT);
    end else begin
      if (panel_beats < lines * LINE_BEATS)
        $display("the frame did not reach the panel within %0d ns", frame_ns);
      $error("XCHECK NET FAIL: %s, %0d unknown control outputs, %0d unknown gate samples on %0d of %0d clock gates",
             scenario, unknown_ports, unknown_gates, bad_gates, gates.COUNT);
    end
    $finish;
  end

endmodule
