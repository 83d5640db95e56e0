`timescale 1ns/1ps

module fbc_ahb_regs_tb;

  // CLOCKS
  logic hclk = 1'b0;
  logic codec_clk = 1'b0;

  always #10 hclk = !hclk;
  always #3.72 codec_clk = !codec_clk;

  // RESETS
  logic hresetn = 1'b0;
  logic codec_rst_n = 1'b0;
  logic host_link_reset_n;
  logic codec_link_reset_n;
  logic codec_link_clear_n;

  fbc_reset_sync u_host_link_reset_sync (
    .clk           (hclk),
    .rst_n_in      (hresetn),
    .sync_rst_n_in (codec_rst_n),
    .test_mode     (1'b0),
    .rst_n_out     (host_link_reset_n)
  );

  fbc_reset_sync u_codec_reset_sync (
    .clk           (codec_clk),
    .rst_n_in      (codec_rst_n),
    .sync_rst_n_in (1'b1),
    .test_mode     (1'b0),
    .rst_n_out     (codec_link_reset_n)
  );

  fbc_sync u_bus_reset_sync (
    .clk   (codec_clk),
    .rst_n (codec_link_reset_n),
    .d     (hresetn),
    .q     (codec_link_clear_n)
  );

  // BUS AND STATUS
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        cfg_enable;
  logic        cfg_valid;
  logic [11:0] cfg_line_count;
  logic [17:0] cfg_fm_base;
  logic        enc_active = 1'b0;
  logic        dec_active = 1'b0;
  logic        region_valid = 1'b0;
  logic [15:0] enc_frames = '0;
  logic [15:0] dec_frames = '0;
  logic [15:0] wait_count = '0;
  logic [15:0] drop_count = '0;
  logic [3:0]  sof_errors = '0;

  fbc_ahb_regs dut (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .host_link_rst_n  (host_link_reset_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hwdata           (hwdata),
    .hready           (1'b1),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .irq              (irq),
    .codec_clk        (codec_clk),
    .codec_link_rst_n (codec_link_reset_n),
    .codec_link_clear_n (codec_link_clear_n),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_line_count   (cfg_line_count),
    .cfg_fm_base      (cfg_fm_base),
    .enc_active       (enc_active),
    .dec_active       (dec_active),
    .region_valid     (region_valid),
    .enc_frames       (enc_frames),
    .dec_frames       (dec_frames),
    .wait_count       (wait_count),
    .drop_count       (drop_count),
    .sof_errors       (sof_errors)
  );

  int errors = 0;

  // BUS TASKS
  // Each transfer is an address phase and a data phase with no wait state.
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    #17;
    data = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $error("access to %h did not complete with OKAY", address);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bus_read(address, data);
    if (data !== expected) begin
      $error("%s read %h, expected %h", name, data, expected);
      errors++;
    end
  endtask

  task automatic wait_config;
    logic [31:0] data;
    for (int attempt = 0; attempt < 50; attempt++) begin
      bus_read(12'h014, data);
      if (data[3] == 1'b0) begin
        return;
      end
    end
    $error("CONFIG_PENDING never fell");
    errors++;
  endtask

  task automatic settle_status;
    repeat (12) @(posedge hclk);
  endtask

  task automatic expect_config(input logic enable, input logic [11:0] lines, input logic [17:0] base, input string name);
    @(posedge codec_clk);
    if (cfg_enable !== enable || cfg_line_count !== lines || cfg_fm_base !== base) begin
      $error("%s: codec configuration %b %0d %h, expected %b %0d %h", name, cfg_enable, cfg_line_count, cfg_fm_base, enable, lines, base);
      errors++;
    end
  endtask

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;

    repeat (3) @(posedge hclk);
    #2;
    codec_rst_n = 1'b1;

    // A write in the first cycle after hresetn rises must land.
    @(posedge hclk);
    hresetn = 1'b1;
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 12'h010;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h0000_0005;
    expect_read(12'h010, 32'h5, "IRQ_ENABLE after first-cycle write");

    // RESET VALUES
    expect_read(12'h000, 32'h0, "CTRL reset");
    expect_read(12'h004, 32'h9C4, "LINE_COUNT reset");
    expect_read(12'h008, 32'h0, "FM_BASE reset");
    expect_read(12'h00C, 32'h0, "IRQ_STATUS reset");
    expect_read(12'h018, 32'h0, "ENC_FRAMES reset");
    expect_read(12'h01C, 32'h0, "DEC_FRAMES reset");
    expect_read(12'h020, 32'h0, "WAIT_COUNT reset");
    expect_read(12'h024, 32'h0, "DROP_COUNT reset");
    expect_read(12'h028, 32'h46424331, "ID");
    expect_read(12'h02C, 32'h0, "unmapped");
    expect_read(12'hFFC, 32'h0, "unmapped top");
    wait_config();
    expect_config(1'b0, 12'd2500, 18'h0, "defaults");

    // CONFIGURATION TRANSFER
    bus_write(12'h000, 32'hFFFF_FFFF);
    bus_write(12'h004, 32'd100);
    bus_write(12'h008, 32'hFFFF_2345);
    bus_read(12'h014, data);
    if (data[3] !== 1'b1) begin
      $error("CONFIG_PENDING low right after a write");
      errors++;
    end
    expect_read(12'h000, 32'h1, "CTRL");
    expect_read(12'h004, 32'd100, "LINE_COUNT");
    expect_read(12'h008, 32'h3_2345, "FM_BASE");
    wait_config();
    expect_config(1'b1, 12'd100, 18'h3_2345, "after writes");

    // LINE_COUNT RANGE
    bus_write(12'h004, 32'd0);
    bus_write(12'h004, 32'd2501);
    bus_write(12'h004, 32'hFFF);
    expect_read(12'h004, 32'd100, "LINE_COUNT out of range");
    bus_write(12'h004, 32'd2500);
    expect_read(12'h004, 32'd2500, "LINE_COUNT at the top");
    bus_write(12'h004, 32'd1);
    expect_read(12'h004, 32'd1, "LINE_COUNT at the bottom");
    bus_write(12'h02C, 32'hFFFF_FFFF);
    expect_read(12'h02C, 32'h0, "unmapped after write");
    bus_write(12'h028, 32'h0);
    expect_read(12'h028, 32'h46424331, "ID after write");
    wait_config();
    expect_config(1'b1, 12'd1, 18'h3_2345, "line count 1");

    // STATUS SNAPSHOT
    enc_active = 1'b1;
    region_valid = 1'b1;
    wait_count = 16'd7;
    drop_count = 16'd9;
    settle_status();
    wait_config();
    expect_read(12'h014, 32'h5, "STATUS");
    expect_read(12'h020, 32'd7, "WAIT_COUNT");
    expect_read(12'h024, 32'd9, "DROP_COUNT");
    expect_read(12'h00C, 32'h0, "IRQ_STATUS with no frame done");

    // INTERRUPTS
    bus_write(12'h010, 32'h7);
    @(posedge codec_clk);
    enc_frames = 16'd1;
    settle_status();
    expect_read(12'h018, 32'd1, "ENC_FRAMES");
    expect_read(12'h00C, 32'h1, "ENC_FRAME_DONE");
    if (irq !== 1'b1) begin
      $error("irq low with ENC_FRAME_DONE enabled");
      errors++;
    end
    bus_write(12'h010, 32'h6);
    settle_status();
    if (irq !== 1'b0) begin
      $error("irq high with ENC_FRAME_DONE disabled");
      errors++;
    end
    bus_write(12'h00C, 32'h1);
    expect_read(12'h00C, 32'h0, "ENC_FRAME_DONE cleared");
    @(posedge codec_clk);
    dec_frames = 16'd1;
    sof_errors = 4'd1;
    settle_status();
    expect_read(12'h00C, 32'h6, "DEC_FRAME_DONE and SOF_ERROR");
    if (irq !== 1'b1) begin
      $error("irq low with DEC_FRAME_DONE enabled");
      errors++;
    end
    bus_write(12'h00C, 32'h2);
    expect_read(12'h00C, 32'h4, "DEC_FRAME_DONE cleared alone");
    bus_write(12'h00C, 32'h4);
    expect_read(12'h00C, 32'h0, "SOF_ERROR cleared");
    if (irq !== 1'b0) begin
      $error("irq high with IRQ_STATUS clear");
      errors++;
    end

    // A clear and an event in the same cycle leave the bit set.
    @(posedge codec_clk);
    enc_frames = 16'd2;
    for (int attempt = 0; attempt < 40; attempt++) begin
      @(negedge hclk);
      if (dut.irq_event[0]) begin
        break;
      end
    end
    if (!dut.irq_event[0]) begin
      $error("no ENC_FRAME_DONE event seen");
      errors++;
    end
    @(posedge hclk);
    expect_read(12'h00C, 32'h1, "event before the clear");
    hsel = 1'b0;
    @(posedge codec_clk);
    enc_frames = 16'd3;
    for (int attempt = 0; attempt < 40; attempt++) begin
      @(negedge hclk);
      if (dut.irq_event[0]) begin
        break;
      end
    end
    force dut.phase_write = 1'b1;
    force dut.phase_address = 10'h003;
    hwdata = 32'h1;
    @(posedge hclk);
    #1;
    hwdata = 32'h0;
    release dut.phase_write;
    release dut.phase_address;
    expect_read(12'h00C, 32'h1, "event meeting a clear");
    bus_write(12'h00C, 32'h7);

    // CODEC RESET ALONE
    // The codec takes its defaults, the registers survive, and the whole
    // configuration comes back once both domains run.
    codec_rst_n = 1'b0;
    enc_frames = '0;
    dec_frames = '0;
    wait_count = '0;
    drop_count = '0;
    sof_errors = '0;
    enc_active = 1'b0;
    region_valid = 1'b0;
    #30;
    expect_config(1'b0, 12'd2500, 18'h0, "during codec reset");
    #40;
    codec_rst_n = 1'b1;
    expect_read(12'h000, 32'h1, "CTRL after codec reset");
    expect_read(12'h004, 32'd1, "LINE_COUNT after codec reset");
    wait_config();
    expect_config(1'b1, 12'd1, 18'h3_2345, "after codec reset");
    settle_status();
    expect_read(12'h014, 32'h0, "STATUS after codec reset");
    expect_read(12'h00C, 32'h0, "IRQ_STATUS after codec reset");

    // REGISTER BANK RESET ALONE
    // The codec counters keep their values, which must not look like events.
    enc_frames = 16'd5;
    dec_frames = 16'd4;
    sof_errors = 4'd3;
    settle_status();
    expect_read(12'h00C, 32'h7, "events before the bank reset");
    @(posedge hclk);
    #2;
    hresetn = 1'b0;
    #60;
    expect_config(1'b0, 12'd2500, 18'h0, "during bank reset");
    @(posedge hclk);
    hresetn = 1'b1;
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = 12'h004;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    #17;
    if (hrdata !== 32'h9C4) begin
      $error("first-cycle read after hresetn gave %h", hrdata);
      errors++;
    end
    expect_read(12'h000, 32'h0, "CTRL after bank reset");
    wait_config();
    expect_config(1'b0, 12'd2500, 18'h0, "after bank reset");
    settle_status();
    settle_status();
    expect_read(12'h018, 32'd5, "ENC_FRAMES after bank reset");
    expect_read(12'h00C, 32'h0, "IRQ_STATUS after bank reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
