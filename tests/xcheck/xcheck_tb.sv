`timescale 1ns/1ps

module xcheck_tb;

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
  logic rnd_ready;
  logic [59:0] pnl_data;
  logic pnl_valid;
  logic pnl_sof;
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
    .fm_rd_data       (128'h0),
    .fm_rd_data_valid (1'b0),
    .rnd_data         (60'h0),
    .rnd_valid        (1'b0),
    .rnd_sof          (1'b0),
    .rnd_ready        (rnd_ready),
    .pnl_data         (pnl_data),
    .pnl_valid        (pnl_valid),
    .pnl_sof          (pnl_sof),
    .pnl_ready        (1'b1),
    .hsel             (1'b0),
    .haddr            (12'h000),
    .htrans           (2'b00),
    .hwrite           (1'b0),
    .hsize            (3'd2),
    .hwdata           (32'h0),
    .hready           (1'b1),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .irq              (irq)
  );

  // CONTROL OUTPUTS
  wire [15:0] control = {rnd_ready, fm_wr_valid, fm_rd_valid, pnl_valid, pnl_sof, hreadyout, hresp, irq, scan_out};
  string names [16] = '{"rnd_ready", "fm_wr_valid", "fm_rd_valid", "pnl_valid", "pnl_sof", "hreadyout", "hresp", "irq",
                        "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
                        "scan_out[1]", "scan_out[0]"};
  bit checking = 0;
  int unknown = 0;

  always @(posedge codec_clk or posedge hclk) begin
    if (checking) begin
      for (int i = 0; i < 16; i++) begin
        if ($isunknown(control[15 - i])) begin
          if (unknown < 10) $display("%0.3f ns: %s is %b after both resets", $realtime, names[i], control[15 - i]);
          unknown++;
        end
      end
    end
  end

  // RESETS
  // Both resets for their minimum length of 60 ns, checked from the middle of the reset on.
  // A run with +skip_codec_reset or +skip_bus_reset leaves that reset out, which the check must notice.
  initial begin
    #1;
    if (!$test$plusargs("skip_codec_reset")) codec_rst_n = 0;
    if (!$test$plusargs("skip_bus_reset")) hresetn = 0;
    #39;
    checking = 1;
    #21;
    codec_rst_n = 1;
    @(posedge hclk);
    hresetn <= 1;
    #2000;
    checking = 0;
    if (unknown == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d unknown control outputs", unknown);
    $finish;
  end

endmodule
