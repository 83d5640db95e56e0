// Encoder of one segment, from pixels to the 32-bit words of its records.
module fbc_encoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic [19:0] pix_data,
  input  logic        pix_sol,
  input  logic        pix_sof,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_sof,

  output logic        busy
);

  import fbc_pkg::*;

  localparam int WINDOW_DELAY = 5;      // cycles from a pixel at the input to its window of the line above
  localparam int LOOP_ENTRY = WINDOW_DELAY + 1;  // the choice of candidate takes a cycle of its own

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

  // WINDOWS OF THE LINE ABOVE
  logic       g_up_valid;
  logic [9:0] g_up_left_left;
  logic [9:0] g_up_left;
  logic [9:0] g_up_right;
  logic [9:0] g_up_right_right;
  logic       g_window_busy;
  logic       rb_up_valid;
  logic [9:0] rb_up_left_left;
  logic [9:0] rb_up_left;
  logic [9:0] rb_up_right;
  logic [9:0] rb_up_right_right;
  logic       rb_window_busy;

  logic       g_out_valid;
  logic       g_out_line_start;
  logic       g_out_frame_start;
  logic [9:0] g_out_sample;
  logic       rb_out_valid;
  logic       rb_out_line_start;
  logic       rb_out_frame_start;
  logic [9:0] rb_out_sample;

  fbc_linebuf_window #(.SPACING(1)) u_window_g (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (pix_valid),
    .line_start        (pix_sol),
    .frame_start       (pix_sof),
    .up_valid          (g_up_valid),
    .up_left_left      (g_up_left_left),
    .up_left           (g_up_left),
    .up_right          (g_up_right),
    .up_right_right    (g_up_right_right),
    .store_valid       (g_out_valid),
    .store_sample      (g_out_sample),
    .store_line_start  (g_out_line_start),
    .store_frame_start (g_out_frame_start),
    .ram_wr_en         (g_wr_en),
    .ram_wr_addr       (g_wr_addr),
    .ram_wr_data       (g_wr_data),
    .ram_rd_en         (g_rd_en),
    .ram_rd_addr       (g_rd_addr),
    .ram_rd_data       (g_rd_data),
    .busy              (g_window_busy)
  );

  fbc_linebuf_window #(.SPACING(2)) u_window_rb (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (pix_valid),
    .line_start        (pix_sol),
    .frame_start       (pix_sof),
    .up_valid          (rb_up_valid),
    .up_left_left      (rb_up_left_left),
    .up_left           (rb_up_left),
    .up_right          (rb_up_right),
    .up_right_right    (rb_up_right_right),
    .store_valid       (rb_out_valid),
    .store_sample      (rb_out_sample),
    .store_line_start  (rb_out_line_start),
    .store_frame_start (rb_out_frame_start),
    .ram_wr_en         (rb_wr_en),
    .ram_wr_addr       (rb_wr_addr),
    .ram_wr_data       (rb_wr_data),
    .ram_rd_en         (rb_rd_en),
    .ram_rd_addr       (rb_rd_addr),
    .ram_rd_data       (rb_rd_data),
    .busy              (rb_window_busy)
  );

  // PIXEL DELAY
  logic [LOOP_ENTRY:1] delay_valid;
  logic [LOOP_ENTRY:1] delay_line_start;
  logic [LOOP_ENTRY:1] delay_frame_start;
  logic [19:0]         delay_pixel [LOOP_ENTRY:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_line_start <= '0;
      delay_frame_start <= '0;
    end else begin
      delay_valid <= {delay_valid[LOOP_ENTRY-1:1], pix_valid};
      delay_line_start <= {delay_line_start[LOOP_ENTRY-1:1], pix_valid && pix_sol};
      delay_frame_start <= {delay_frame_start[LOOP_ENTRY-1:1], pix_valid && pix_sol && pix_sof};
    end
  end

  always_ff @(posedge clk) begin
    delay_pixel[1] <= pix_data;
    for (int i = 2; i <= LOOP_ENTRY; i++) begin
      delay_pixel[i] <= delay_pixel[i-1];
    end
  end

  logic       current_valid;
  logic       current_line_start;
  logic       current_frame_start;
  logic [9:0] current_g;
  logic [9:0] current_rb;

  assign current_valid = delay_valid[LOOP_ENTRY];
  assign current_line_start = delay_line_start[LOOP_ENTRY];
  assign current_frame_start = delay_frame_start[LOOP_ENTRY];
  assign current_g = delay_pixel[LOOP_ENTRY][9:0];
  assign current_rb = delay_pixel[LOOP_ENTRY][19:10];

  // POSITION IN THE SEGMENT
  // Counted one stage early, so that the step selection starts from registers.
  logic [8:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 9'(SEGMENT_PIXELS - 1);
    end else if (delay_valid[LOOP_ENTRY-1]) begin
      position <= delay_line_start[LOOP_ENTRY-1] ? 9'd0 : position + 9'd1;
    end
  end

  // GROUP STEP
  logic       group_start;
  logic       early_group;
  logic       step_take;
  logic       step_ready;
  logic [3:0] step_next;
  logic [3:0] group_step;
  logic [3:0] step;

  assign group_start = position[1:0] == 2'd0;
  assign early_group = position[8:2] < 7'd3;
  assign step_take = current_valid && group_start && !early_group;
  assign step = !group_start ? group_step : early_group ? 4'd0 : step_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_step <= 4'd0;
    end else if (current_valid) begin
      group_step <= step;
    end
  end

  // PREDICTION
  logic       g_use_left;
  logic [9:0] g_diagonal;
  logic       rb_use_left;
  logic [9:0] rb_diagonal;
  logic       g_choice_left;
  logic [9:0] g_choice_diagonal;
  logic       rb_choice_left;
  logic [9:0] rb_choice_diagonal;

  fbc_predictor u_predictor_g (
    .up_left_left   (g_up_left_left),
    .up_left        (g_up_left),
    .up_right       (g_up_right),
    .up_right_right (g_up_right_right),
    .use_left       (g_choice_left),
    .diagonal       (g_choice_diagonal)
  );

  fbc_predictor u_predictor_rb (
    .up_left_left   (rb_up_left_left),
    .up_left        (rb_up_left),
    .up_right       (rb_up_right),
    .up_right_right (rb_up_right_right),
    .use_left       (rb_choice_left),
    .diagonal       (rb_choice_diagonal)
  );

  always_ff @(posedge clk) begin
    g_use_left <= g_choice_left;
    g_diagonal <= g_choice_diagonal;
    rb_use_left <= rb_choice_left;
    rb_diagonal <= rb_choice_diagonal;
  end

  // QUANTIZE-RECONSTRUCT LOOPS
  logic        g_coded_valid;
  logic        g_coded_line_start;
  logic        g_coded_frame_start;
  logic [3:0]  g_coded_step;
  logic [11:0] g_coded_offset;
  logic        rb_coded_valid;
  logic        rb_coded_line_start;
  logic        rb_coded_frame_start;
  logic [3:0]  rb_coded_step;
  logic [11:0] rb_coded_offset;

  fbc_loop #(.SPACING(1)) u_loop_g (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (current_valid),
    .in_line_start     (current_line_start),
    .in_frame_start    (current_frame_start),
    .in_left_outside   (position == 9'd0),
    .in_odd            (position[0]),
    .in_sample         (current_g),
    .in_step           (step),
    .in_use_left       (g_use_left),
    .in_diagonal       (g_diagonal),
    .coded_valid       (g_coded_valid),
    .coded_line_start  (g_coded_line_start),
    .coded_frame_start (g_coded_frame_start),
    .coded_step        (g_coded_step),
    .coded_offset      (g_coded_offset),
    .out_valid         (g_out_valid),
    .out_line_start    (g_out_line_start),
    .out_frame_start   (g_out_frame_start),
    .out_sample        (g_out_sample)
  );

  fbc_loop #(.SPACING(2)) u_loop_rb (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (current_valid),
    .in_line_start     (current_line_start),
    .in_frame_start    (current_frame_start),
    .in_left_outside   (position < 9'd2),
    .in_odd            (position[0]),
    .in_sample         (current_rb),
    .in_step           (step),
    .in_use_left       (rb_use_left),
    .in_diagonal       (rb_diagonal),
    .coded_valid       (rb_coded_valid),
    .coded_line_start  (rb_coded_line_start),
    .coded_frame_start (rb_coded_frame_start),
    .coded_step        (rb_coded_step),
    .coded_offset      (rb_coded_offset),
    .out_valid         (rb_out_valid),
    .out_line_start    (rb_out_line_start),
    .out_frame_start   (rb_out_frame_start),
    .out_sample        (rb_out_sample)
  );

  // GROUPS
  logic        group_valid;
  logic [6:0]  group_index;
  logic        group_frame_start;
  logic [3:0]  group_code_step;
  logic [3:0]  group_width_g;
  logic [3:0]  group_width_rb;
  logic [43:0] group_values_g;
  logic [43:0] group_values_rb;
  logic [6:0]  group_size;

  fbc_group_builder u_group_builder (
    .clk               (clk),
    .rst_n             (rst_n),
    .coded_valid       (g_coded_valid),
    .coded_line_start  (g_coded_line_start),
    .coded_frame_start (g_coded_frame_start),
    .coded_step        (g_coded_step),
    .coded_offset_g    (g_coded_offset),
    .coded_offset_rb   (rb_coded_offset),
    .group_valid       (group_valid),
    .group_index       (group_index),
    .group_frame_start (group_frame_start),
    .group_step        (group_code_step),
    .group_width_g     (group_width_g),
    .group_width_rb    (group_width_rb),
    .group_values_g    (group_values_g),
    .group_values_rb   (group_values_rb),
    .group_size        (group_size)
  );

  // RATE CONTROL
  fbc_rate_control u_rate_control (
    .clk        (clk),
    .rst_n      (rst_n),
    .size_valid (group_valid),
    .size_group (group_index),
    .size       (group_size),
    .step_take  (step_take),
    .step_ready (step_ready),
    .step_next  (step_next)
  );

  // PACKING
  fbc_packer u_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .group_valid       (group_valid),
    .group_index       (group_index),
    .group_frame_start (group_frame_start),
    .group_step        (group_code_step),
    .group_width_g     (group_width_g),
    .group_width_rb    (group_width_rb),
    .group_values_g    (group_values_g),
    .group_values_rb   (group_values_rb),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_last         (word_last),
    .word_sof          (word_sof)
  );

  // ACTIVITY
  // A line counts from its first pixel until its last word has left, which covers the loops, the
  // group and packing stages and the line-buffer writes.
  logic [1:0] open_lines;
  logic       line_opens;
  logic       line_closes;

  assign line_opens = pix_valid && pix_sol;
  assign line_closes = word_valid && word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_lines <= 2'd0;
    end else begin
      open_lines <= open_lines + 2'(line_opens) - 2'(line_closes);
    end
  end

  assign busy = open_lines != 2'd0 || (|delay_valid) || g_window_busy || rb_window_busy || word_valid;

  // INVARIANTS
  open_lines_bounded: assert property (@(posedge clk) disable iff (!rst_n) line_opens && !line_closes |-> open_lines != 2'd3);
  loops_aligned: assert property (@(posedge clk) disable iff (!rst_n) g_coded_valid == rb_coded_valid);

endmodule
