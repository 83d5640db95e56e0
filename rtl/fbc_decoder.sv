// Decoder engine: expands one segment's records into its G and R/B pixels.
module fbc_decoder (
  input  logic        clk,              // engine clock, gated
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_sol,
  input  logic        word_sof,
  output logic        word_ready,

  output logic        pix_valid,
  output logic [19:0] pix_data,         // [9:0] G, [19:10] R/B
  output logic        pix_sof,
  input  logic        pix_ready,

  output logic        busy
);

  import fbc_pkg::*;

  localparam int OUTPUT_DEPTH = 10;     // covers the 10 cycles from a pixel's start to its credit
  localparam int WINDOW_DELAY = 5;      // cycles from a window advance to its neighbours

  // UNPACKER
  logic        residual_valid;
  logic [10:0] residual_g;
  logic [10:0] residual_rb;
  logic [3:0]  residual_step;
  logic        residual_sol;
  logic        residual_sof;
  logic        start;
  logic        unpacker_busy;

  fbc_unpacker u_unpacker (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_sol       (word_sol),
    .word_sof       (word_sof),
    .word_ready     (word_ready),
    .residual_valid (residual_valid),
    .residual_g     (residual_g),
    .residual_rb    (residual_rb),
    .residual_step  (residual_step),
    .residual_sol   (residual_sol),
    .residual_sof   (residual_sof),
    .residual_take  (start),
    .busy           (unpacker_busy)
  );

  // CREDITS
  // A pixel starts only when the output FIFO will have room for it, so nothing after the start
  // ever stalls.
  logic [3:0] credits;
  logic       output_pop;

  assign start = residual_valid && credits != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(OUTPUT_DEPTH);
    end else begin
      credits <= credits - 4'(start) + 4'(output_pop);
    end
  end

  // RESIDUAL DELAY
  // The residuals wait in step with the line-buffer windows.
  logic        delay_valid [WINDOW_DELAY];
  logic        delay_sol [WINDOW_DELAY];
  logic        delay_sof [WINDOW_DELAY];
  logic [10:0] delay_g [WINDOW_DELAY];
  logic [10:0] delay_rb [WINDOW_DELAY];
  logic [3:0]  delay_step [WINDOW_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WINDOW_DELAY; i++) begin
        delay_valid[i] <= 1'b0;
        delay_sol[i] <= 1'b0;
        delay_sof[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= start;
      delay_sol[0] <= start && residual_sol;
      delay_sof[0] <= start && residual_sof;
      for (int i = 1; i < WINDOW_DELAY; i++) begin
        delay_valid[i] <= delay_valid[i-1];
        delay_sol[i] <= delay_sol[i-1];
        delay_sof[i] <= delay_sof[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_g[0] <= residual_g;
    delay_rb[0] <= residual_rb;
    delay_step[0] <= residual_step;
    for (int i = 1; i < WINDOW_DELAY; i++) begin
      delay_g[i] <= delay_g[i-1];
      delay_rb[i] <= delay_rb[i-1];
      delay_step[i] <= delay_step[i-1];
    end
  end

  // LINE BUFFERS
  logic        g_wr_en;
  logic [7:0]  g_wr_addr;
  logic [31:0] g_wr_data;
  logic        g_rd_en;
  logic [7:0]  g_rd_addr;
  logic [31:0] g_rd_data;
  logic        rb_wr_en;
  logic [7:0]  rb_wr_addr;
  logic [31:0] rb_wr_data;
  logic        rb_rd_en;
  logic [7:0]  rb_rd_addr;
  logic [31:0] rb_rd_data;

  fbc_linebuf_ram u_ram_g (
    .clk     (clk),
    .wr_en   (g_wr_en),
    .wr_addr (g_wr_addr),
    .wr_data (g_wr_data),
    .rd_en   (g_rd_en),
    .rd_addr (g_rd_addr),
    .rd_data (g_rd_data)
  );

  fbc_linebuf_ram u_ram_rb (
    .clk     (clk),
    .wr_en   (rb_wr_en),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data)
  );

  // WINDOWS
  logic       up_valid_g;
  logic       up_valid_rb;
  logic [9:0] g_up_left_left;
  logic [9:0] g_up_left;
  logic [9:0] g_up_right;
  logic [9:0] g_up_right_right;
  logic [9:0] rb_up_left_left;
  logic [9:0] rb_up_left;
  logic [9:0] rb_up_right;
  logic [9:0] rb_up_right_right;
  logic       g_out_valid;
  logic [9:0] g_out_sample;
  logic       rb_out_valid;
  logic [9:0] rb_out_sample;
  logic       g_store_sol;
  logic       g_store_sof;
  logic       rb_store_sol;
  logic       rb_store_sof;
  logic       window_g_busy;
  logic       window_rb_busy;

  fbc_linebuf_window #(.SPACING(1)) u_window_g (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (start),
    .line_start        (residual_sol),
    .frame_start       (residual_sof),
    .up_valid          (up_valid_g),
    .up_left_left      (g_up_left_left),
    .up_left           (g_up_left),
    .up_right          (g_up_right),
    .up_right_right    (g_up_right_right),
    .store_valid       (g_out_valid),
    .store_sample      (g_out_sample),
    .store_line_start  (g_store_sol),
    .store_frame_start (g_store_sof),
    .ram_wr_en         (g_wr_en),
    .ram_wr_addr       (g_wr_addr),
    .ram_wr_data       (g_wr_data),
    .ram_rd_en         (g_rd_en),
    .ram_rd_addr       (g_rd_addr),
    .ram_rd_data       (g_rd_data),
    .busy              (window_g_busy)
  );

  fbc_linebuf_window #(.SPACING(2)) u_window_rb (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (start),
    .line_start        (residual_sol),
    .frame_start       (residual_sof),
    .up_valid          (up_valid_rb),
    .up_left_left      (rb_up_left_left),
    .up_left           (rb_up_left),
    .up_right          (rb_up_right),
    .up_right_right    (rb_up_right_right),
    .store_valid       (rb_out_valid),
    .store_sample      (rb_out_sample),
    .store_line_start  (rb_store_sol),
    .store_frame_start (rb_store_sof),
    .ram_wr_en         (rb_wr_en),
    .ram_wr_addr       (rb_wr_addr),
    .ram_wr_data       (rb_wr_data),
    .ram_rd_en         (rb_rd_en),
    .ram_rd_addr       (rb_rd_addr),
    .ram_rd_data       (rb_rd_data),
    .busy              (window_rb_busy)
  );

  // POSITION
  logic pixel_valid;
  logic pixel_sol;
  logic pixel_sof;
  logic pixel_odd;
  logic last_odd;
  logic last_sol;

  assign pixel_valid = delay_valid[WINDOW_DELAY-1];
  assign pixel_sol = delay_sol[WINDOW_DELAY-1];
  assign pixel_sof = delay_sof[WINDOW_DELAY-1];
  assign pixel_odd = !pixel_sol && !last_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_odd <= 1'b1;
      last_sol <= 1'b0;
    end else if (pixel_valid) begin
      last_odd <= pixel_odd;
      last_sol <= pixel_sol;
    end
  end

  // CORRECTIONS
  // q << k, saturated to 12 bits. The clamp that follows then gives the same sample as the
  // unbounded sum, so even a record the encoder did not write decodes as the reference does.
  function automatic logic [11:0] scale(input logic [10:0] value, input logic [3:0] step);
    logic [19:0] wide;
    wide = {{9{value[10]}}, value} << step;
    if (wide[19:11] == {9{wide[19]}}) begin
      scale = wide[11:0];
    end else begin
      scale = wide[19] ? 12'h800 : 12'h7ff;
    end
  endfunction

  logic [11:0] delta_g;
  logic [11:0] delta_rb;

  assign delta_g = scale(delay_g[WINDOW_DELAY-1], delay_step[WINDOW_DELAY-1]);
  assign delta_rb = scale(delay_rb[WINDOW_DELAY-1], delay_step[WINDOW_DELAY-1]);

  // PREDICTION
  logic       use_left_g;
  logic [9:0] diagonal_g;
  logic       use_left_rb;
  logic [9:0] diagonal_rb;

  fbc_predictor u_predictor_g (
    .up_left_left   (g_up_left_left),
    .up_left        (g_up_left),
    .up_right       (g_up_right),
    .up_right_right (g_up_right_right),
    .use_left       (use_left_g),
    .diagonal       (diagonal_g)
  );

  fbc_predictor u_predictor_rb (
    .up_left_left   (rb_up_left_left),
    .up_left        (rb_up_left),
    .up_right       (rb_up_right),
    .up_right_right (rb_up_right_right),
    .use_left       (use_left_rb),
    .diagonal       (diagonal_rb)
  );

  // LOOPS
  fbc_decoder_loop #(.SPACING(1)) u_loop_g (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (pixel_valid),
    .in_left_outside (pixel_sol),
    .in_odd          (pixel_odd),
    .in_use_left     (use_left_g),
    .in_diagonal     (diagonal_g),
    .in_delta        (delta_g),
    .out_valid       (g_out_valid),
    .out_sample      (g_out_sample)
  );

  fbc_decoder_loop #(.SPACING(2)) u_loop_rb (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (pixel_valid),
    .in_left_outside (pixel_sol || last_sol),
    .in_odd          (pixel_odd),
    .in_use_left     (use_left_rb),
    .in_diagonal     (diagonal_rb),
    .in_delta        (delta_rb),
    .out_valid       (rb_out_valid),
    .out_sample      (rb_out_sample)
  );

  // LINE AND FRAME MARKS
  // G leaves its loop a cycle before R/B and is held for it.
  logic       mark_sol [3];
  logic       mark_sof [3];
  logic [9:0] g_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        mark_sol[i] <= 1'b0;
        mark_sof[i] <= 1'b0;
      end
    end else begin
      mark_sol[0] <= pixel_valid && pixel_sol;
      mark_sof[0] <= pixel_valid && pixel_sof;
      for (int i = 1; i < 3; i++) begin
        mark_sol[i] <= mark_sol[i-1];
        mark_sof[i] <= mark_sof[i-1];
      end
    end
  end

  assign g_store_sol = mark_sol[1];
  assign g_store_sof = mark_sof[1];
  assign rb_store_sol = mark_sol[2];
  assign rb_store_sof = mark_sof[2];

  always_ff @(posedge clk) begin
    if (g_out_valid) begin
      g_held <= g_out_sample;
    end
  end

  // OUTPUT FIFO
  logic        output_empty;
  logic [20:0] output_head;

  fbc_fifo #(.WIDTH(21), .DEPTH(OUTPUT_DEPTH)) u_output_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rb_out_valid),
    .push_data ({mark_sof[2], rb_out_sample, g_held}),
    .pop       (output_pop),
    .head_data (output_head),
    .empty     (output_empty),
    .full      ()
  );

  assign pix_valid = !output_empty;
  assign pix_data = output_head[19:0];
  assign pix_sof = pix_valid && output_head[20];
  assign output_pop = pix_valid && pix_ready;

  // ACTIVITY
  assign busy = unpacker_busy || credits != 4'(OUTPUT_DEPTH) || window_g_busy || window_rb_busy;

  // ASSERTIONS
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= 4'(OUTPUT_DEPTH));
  windows_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    up_valid_g == pixel_valid && up_valid_rb == pixel_valid);

endmodule
