// Shifts a random bit stream through every scan chain of the netlist and checks it comes out delayed by the chain length.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 200;   // compared bits after the flush
  localparam int MAX_LENGTH = 8000;

  // CLOCKS
  // The cells have no delay, so a chain that runs from one clock into the
  // other shifts correctly while the two edges coincide. With hclk moved by
  // +hclk_lag ns (0 to 39), a flop on the earlier clock feeds one on the
  // later clock within the same cycle, and the chain drops a bit.
  localparam int PERIOD = 40;
  int   hclk_lag = 0;
  logic codec_clk = 1'b1;
  logic hclk = 1'b1;
  always #(PERIOD / 2) codec_clk = ~codec_clk;

  initial begin
    if ($value$plusargs("hclk_lag=%d", hclk_lag) && (hclk_lag < 0 || hclk_lag >= PERIOD)) begin
      $display("hclk_lag %0d is outside 0 to %0d", hclk_lag, PERIOD - 1);
      $display("SCAN FAIL");
      $finish;
    end
    #(hclk_lag);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // DEVICE
  wire  [7:0] scan_in;
  wire  [7:0] scan_out;

  luquillo_fbc dut (
    .codec_clk(codec_clk),
    .hclk(hclk),
    .codec_rst_n(1'b1),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fm_rd_data_valid(1'b0),
    .fm_rd_ready(1'b0),
    .fm_wr_ready(1'b0),
    .hready(1'b1),
    .hsel(1'b0),
    .hwrite(1'b0),
    .pnl_ready(1'b0),
    .rnd_sof(1'b0),
    .rnd_valid(1'b0),
    .fm_rd_data('0),
    .haddr('0),
    .hsize('0),
    .htrans('0),
    .hwdata('0),
    .rnd_data('0),
    .fm_rd_valid(),
    .fm_wr_valid(),
    .hreadyout(),
    .hresp(),
    .irq(),
    .pnl_sof(),
    .pnl_valid(),
    .rnd_ready(),
    .fm_rd_addr(),
    .fm_wr_addr(),
    .fm_wr_data(),
    .hrdata(),
    .pnl_data()
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  bit lengths_ok = 1'b1;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])
          || length[i] < 1 || length[i] > MAX_LENGTH) begin
        $display("chain %0d: no valid +length%0d", i, i);
        lengths_ok = 1'b0;
      end
    end
    if (!lengths_ok) begin
      $display("SCAN FAIL");
      $finish;
    end
  end

  // SHIFT AND COMPARE
  // Each chain drives and samples on the falling edge of its own clock. The
  // bit driven at falling edge n is taken at the next rising edge and reaches
  // scan_out after rising edge n + length - 1, so it is seen at falling edge
  // n + length.
  int  mismatches [CHAINS];
  bit  done [CHAINS];
  int  finished = 0;

  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    wire clock = (i == 7) ? hclk : codec_clk;
    bit  sent [MAX_LENGTH + CHECKED];
    logic [31:0] lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));
    int  cycle = 0;
    logic bit_in = 1'b0;

    assign scan_in[i] = bit_in;

    always @(negedge clock) begin
      if (lengths_ok && !done[i]) begin
        if (cycle == length[i] + CHECKED) begin
          done[i] = 1'b1;
          finished++;
        end else begin
          if (cycle >= length[i] && scan_out[i] !== sent[cycle - length[i]]) begin
            if (mismatches[i] < 5)
              $display("chain %0d: cycle %0d expected %b, got %b",
                       i, cycle, sent[cycle - length[i]], scan_out[i]);
            mismatches[i]++;
          end

          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          sent[cycle] = lfsr[0];
          bit_in = lfsr[0];
          cycle++;
        end
      end
    end
  end

  // RESULT
  initial begin
    bit failed = 1'b0;
    wait (finished == CHAINS);
    $display("hclk %0d ns after codec_clk", hclk_lag);
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d %-9s length %0d: %s, %0d of %0d bits wrong",
               i, (i == 7) ? "hclk" : "codec_clk", length[i],
               (mismatches[i] == 0) ? "pass" : "FAIL", mismatches[i], CHECKED);
      if (mismatches[i] != 0) failed = 1'b1;
    end
    // A string in a conditional prints as a number in Verilator.
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
