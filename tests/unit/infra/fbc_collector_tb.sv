`timescale 1ns/1ps

module fbc_collector_tb;

  localparam int ENGINES = 3;
  localparam int FRAME_PIXELS = 720;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.72 clk = !clk;

  logic [ENGINES-1:0]       dec_pix_valid = '0;
  logic [ENGINES-1:0][19:0] dec_pix_data = '0;
  logic [ENGINES-1:0]       dec_pix_sof = '0;
  logic [ENGINES-1:0]       dec_pix_ready;
  logic [59:0]              pnl_data;
  logic                     pnl_valid;
  logic                     pnl_sof;
  logic                     pnl_ready = 1'b0;

  fbc_collector #(.ENGINES(ENGINES)) dut (
    .clk(clk), .rst_n(rst_n),
    .dec_pix_valid(dec_pix_valid), .dec_pix_data(dec_pix_data), .dec_pix_sof(dec_pix_sof), .dec_pix_ready(dec_pix_ready),
    .pnl_data(pnl_data), .pnl_valid(pnl_valid), .pnl_sof(pnl_sof), .pnl_ready(pnl_ready)
  );

  int errors = 0;
  int source_rate = 100;   // percent of cycles a decoder offers a pixel
  int sink_rate = 100;     // percent of cycles the panel is ready

  // DECODER MODELS
  // Outputs are registers that advance on a transfer, as the decoders' do.
  int source_index [ENGINES];

  for (genvar lane = 0; lane < ENGINES; lane++) begin : g_source
    always @(posedge clk) begin
      if (!rst_n) begin
        dec_pix_valid[lane] <= 1'b0;
        source_index[lane] <= 0;
      end else begin
        int index;
        index = source_index[lane];
        if (dec_pix_valid[lane] && dec_pix_ready[lane]) begin
          index++;
        end
        source_index[lane] <= index;
        if (!dec_pix_valid[lane] || dec_pix_ready[lane]) begin
          dec_pix_valid[lane] <= ($urandom_range(99) < source_rate);
          dec_pix_data[lane] <= 20'(index * 8 + lane);
          dec_pix_sof[lane] <= (index % FRAME_PIXELS == 0);
        end
      end
    end
  end

  // PANEL MODEL
  int beats = 0;

  always @(posedge clk) begin
    if (rst_n && pnl_valid && pnl_ready) begin
      logic [59:0] expected;
      for (int lane = 0; lane < ENGINES; lane++) begin
        expected[20*lane +: 20] = 20'(beats * 8 + lane);
      end
      if (pnl_data !== expected || pnl_sof !== (beats % FRAME_PIXELS == 0)) begin
        $error("beat %0d: %h sof %b, expected %h", beats, pnl_data, pnl_sof, expected);
        errors++;
      end
      beats <= beats + 1;
    end
    pnl_ready <= ($urandom_range(99) < sink_rate);
  end

  always @(posedge clk) begin
    if (!rst_n && pnl_valid) begin
      $error("pnl_valid during reset");
      errors++;
    end
  end

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int start_beats;

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Full rate: one panel beat a cycle once the lanes are full.
    repeat (50) @(posedge clk);
    start_beats = beats;
    repeat (1000) @(posedge clk);
    $display("FIGURE collector_beats_per_1000_cycles %0d", beats - start_beats);
    if (beats - start_beats < 1000) begin
      $error("only %0d beats in 1000 cycles", beats - start_beats);
      errors++;
    end

    // Random stalls on both sides.
    source_rate = 70;
    sink_rate = 60;
    repeat (5000) @(posedge clk);
    source_rate = 100;
    sink_rate = 20;
    repeat (3000) @(posedge clk);
    source_rate = 30;
    sink_rate = 100;
    repeat (3000) @(posedge clk);

    // A reset in mid-traffic leaves nothing on the panel port.
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    beats = 0;
    #1;
    rst_n = 1'b1;
    source_rate = 90;
    sink_rate = 90;
    repeat (3000) @(posedge clk);

    $display("beats after reset %0d", beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
