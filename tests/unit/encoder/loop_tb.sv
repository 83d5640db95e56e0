// Exhaustive check of the quantize-reconstruct step of both loops against the shift form.
module loop_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic       in_valid;
  logic       in_left_outside;
  logic       in_odd;
  logic [9:0] in_sample;
  logic [3:0] in_step;
  logic       in_use_left;
  logic [9:0] in_diagonal;

  logic        g_coded_valid;
  logic [3:0]  g_coded_step;
  logic [11:0] g_coded_offset;
  logic        g_out_valid;
  logic [9:0]  g_out_sample;
  logic        rb_coded_valid;
  logic [3:0]  rb_coded_step;
  logic [11:0] rb_coded_offset;
  logic        rb_out_valid;
  logic [9:0]  rb_out_sample;

  fbc_loop #(.SPACING(1)) u_loop_g (
    .clk (clk), .rst_n (rst_n),
    .in_valid (in_valid), .in_line_start (1'b0), .in_frame_start (1'b0),
    .in_left_outside (in_left_outside), .in_odd (in_odd), .in_sample (in_sample), .in_step (in_step),
    .in_use_left (in_use_left), .in_diagonal (in_diagonal),
    .coded_valid (g_coded_valid), .coded_line_start (), .coded_frame_start (),
    .coded_step (g_coded_step), .coded_offset (g_coded_offset),
    .out_valid (g_out_valid), .out_line_start (), .out_frame_start (), .out_sample (g_out_sample)
  );

  fbc_loop #(.SPACING(2)) u_loop_rb (
    .clk (clk), .rst_n (rst_n),
    .in_valid (in_valid), .in_line_start (1'b0), .in_frame_start (1'b0),
    .in_left_outside (in_left_outside), .in_odd (in_odd), .in_sample (in_sample), .in_step (in_step),
    .in_use_left (in_use_left), .in_diagonal (in_diagonal),
    .coded_valid (rb_coded_valid), .coded_line_start (), .coded_frame_start (),
    .coded_step (rb_coded_step), .coded_offset (rb_coded_offset),
    .out_valid (rb_out_valid), .out_line_start (), .out_frame_start (), .out_sample (rb_out_sample)
  );

  // SHIFT FORM
  function automatic int coded_value(int v, int p, int k);
    int h;
    h = (k == 0) ? 0 : (1 << (k - 1));
    return (v - p + h) >>> k;
  endfunction

  function automatic int clamped(int value);
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  // EXPECTED RESULTS
  int coded_g [$];
  int recon_g [$];
  int coded_rb [$];
  int recon_rb [$];
  int last_g;
  int last_rb [2];
  int errors = 0;
  longint checked = 0;

  task automatic expect_vector();
    int p;
    int q;
    p = !in_use_left ? in_diagonal : in_left_outside ? 512 : last_g;
    q = coded_value(in_sample, p, in_step);
    coded_g.push_back(q);
    last_g = clamped(p + q * (1 << in_step));
    recon_g.push_back(last_g);
    p = !in_use_left ? in_diagonal : in_left_outside ? 512 : last_rb[in_odd];
    q = coded_value(in_sample, p, in_step);
    coded_rb.push_back(q);
    last_rb[in_odd] = clamped(p + q * (1 << in_step));
    recon_rb.push_back(last_rb[in_odd]);
  endtask

  function automatic int signed_offset(logic [11:0] offset, logic [3:0] step);
    logic signed [11:0] value;
    value = offset;
    return int'(value) >>> step;
  endfunction

  task automatic report(string what, int got, int wanted);
    errors++;
    if (errors <= 10) begin
      $display("LOOP FAIL %s got %0d expected %0d", what, got, wanted);
    end
  endtask

  always @(posedge clk) begin
    int wanted;
    if (g_coded_valid) begin
      wanted = coded_g.pop_front();
      if (signed_offset(g_coded_offset, g_coded_step) != wanted) report("G coded", signed_offset(g_coded_offset, g_coded_step), wanted);
    end
    if (g_out_valid) begin
      wanted = recon_g.pop_front();
      if (int'(g_out_sample) != wanted) report("G reconstruction", int'(g_out_sample), wanted);
      checked++;
    end
    if (rb_coded_valid) begin
      wanted = coded_rb.pop_front();
      if (signed_offset(rb_coded_offset, rb_coded_step) != wanted) report("R/B coded", signed_offset(rb_coded_offset, rb_coded_step), wanted);
    end
    if (rb_out_valid) begin
      wanted = recon_rb.pop_front();
      if (int'(rb_out_sample) != wanted) report("R/B reconstruction", int'(rb_out_sample), wanted);
    end
    if (in_valid) begin
      expect_vector();
    end
  end

  task automatic step_clock();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  initial begin
    in_valid = 1'b0;
    in_left_outside = 1'b0;
    in_odd = 1'b0;
    in_use_left = 1'b0;
    step_clock();
    rst_n = 1'b1;
    step_clock();

    // EVERY SAMPLE, PREDICTION AND STEP
    for (int k = 0; k < 10; k++) begin
      for (int v = 0; v < 1024; v++) begin
        for (int p = 0; p < 1024; p++) begin
          in_valid = 1'b1;
          in_step = 4'(k);
          in_sample = 10'(v);
          in_diagonal = 10'(p);
          in_odd = !in_odd;
          step_clock();
        end
      end
    end

    // LEFT CANDIDATE, GAPS AND SUBSTITUTES
    for (int n = 0; n < 200000; n++) begin
      in_valid = ($urandom_range(3) != 0);
      in_step = 4'($urandom_range(9));
      in_sample = 10'($urandom_range(1023));
      in_diagonal = 10'($urandom_range(1023));
      in_use_left = $urandom_range(1);
      in_left_outside = ($urandom_range(15) == 0);
      if (in_valid) begin
        in_odd = !in_odd;
      end
      step_clock();
    end

    in_valid = 1'b0;
    repeat (4) step_clock();
    if (coded_g.size() != 0 || recon_rb.size() != 0) begin
      report("results missing", coded_g.size() + recon_rb.size(), 0);
    end
    $display("LOOP checked %0d vectors, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("LOOP PASS");
    end else begin
      $error("LOOP FAIL");
    end
    $finish;
  end

endmodule
