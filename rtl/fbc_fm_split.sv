// Frame-memory read channel that feeds the decoders their records.
module fbc_fm_split
  import fbc_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // CONTROL
  input  logic                       rd_frame_start,
  input  logic [17:0]                rd_frame_base,
  input  logic [11:0]                rd_frame_lines,
  input  logic [11:0]                rd_line_limit,
  output logic                       rd_line_done,
  output logic                       rd_frame_requested,

  // FRAME-MEMORY READ CHANNEL
  output logic                       fm_rd_valid,
  input  logic                       fm_rd_ready,
  output logic [17:0]                fm_rd_addr,
  input  logic [127:0]               fm_rd_data,
  input  logic                       fm_rd_data_valid,

  // DECODERS
  output logic [ENGINES-1:0]         dec_word_valid,
  output logic [ENGINES-1:0][31:0]   dec_word_data,
  output logic [ENGINES-1:0]         dec_word_sol,
  output logic [ENGINES-1:0]         dec_word_sof,
  input  logic [ENGINES-1:0]         dec_word_ready
);

  localparam int SETTLE_CYCLES = 18;
  localparam int TAG_DEPTH = 4 * ENGINES;  // reads in flight at most
  localparam logic [17:0] NEXT_LINE_STEP = 18'(LINE_BEATS - RECORD_BEATS + 1);
  localparam logic [4:0]  LAST_INDEX = 5'(RECORD_BEATS - 1);

  // RETURN REGISTER
  logic         return_valid;
  logic [127:0] return_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= fm_rd_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= fm_rd_data;
  end

  // The fifteen slots see the returned word only while it is valid, so that
  // their data inputs stay still while the bus carries no read data.
  logic [127:0] return_word;

  assign return_word = return_valid ? return_data : '0;

  // DROP WINDOW
  // Reads issued before a reset may still return up to 18 cycles after it,
  // so returns are dropped and no read is issued until the window closes.
  logic [4:0] settle_count;
  logic       settled;

  assign settled = (settle_count == 5'(SETTLE_CYCLES + 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // FRAME
  logic [11:0] last_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line <= '0;
    end else if (rd_frame_start) begin
      last_line <= rd_frame_lines - 12'd1;
    end
  end

  // REQUEST POSITIONS
  typedef struct packed {
    logic       record_end;
    logic       sof;
    logic       sol;
    logic [1:0] decoder;
  } tag_t;

  logic [ENGINES-1:0]        active;
  logic [ENGINES-1:0]        active_next;
  logic [ENGINES-1:0]        eligible;
  logic [ENGINES-1:0]        grant;
  logic [ENGINES-1:0]        credit;
  logic [ENGINES-1:0][11:0]  line;
  logic [ENGINES-1:0][4:0]   word_index;
  logic [ENGINES-1:0][17:0]  address;
  logic [ENGINES-1:0]        record_end;
  tag_t [ENGINES-1:0]        tag;

  // LINE LIMIT
  // The limit compare is registered because the limit comes from the south
  // strip. Both the current and the next line are compared, so a line that
  // steps at an edge is judged at once, and nothing is requested in the
  // cycle after a frame start, while the compares still hold the old frame.
  // A late limit is only smaller, so the rule is never broken.
  logic [ENGINES-1:0] line_open;
  logic [ENGINES-1:0] this_line_open;
  logic [ENGINES-1:0] next_line_open;
  logic [ENGINES-1:0] line_stepped;
  logic               frame_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_fresh <= 1'b0;
    end else begin
      frame_fresh <= rd_frame_start;
    end
  end

  for (genvar decoder = 0; decoder < ENGINES; decoder++) begin : g_position
    localparam logic [17:0] SEGMENT_OFFSET = 18'(decoder * RECORD_BEATS);

    assign record_end[decoder] = (word_index[decoder] == LAST_INDEX);
    assign eligible[decoder] = active[decoder] && credit[decoder] && line_open[decoder];
    assign active_next[decoder] = rd_frame_start || (active[decoder] && !(grant[decoder] && record_end[decoder] && line[decoder] == last_line));

    assign line_open[decoder] = !frame_fresh && (line_stepped[decoder] ? next_line_open[decoder] : this_line_open[decoder]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        this_line_open[decoder] <= 1'b0;
        next_line_open[decoder] <= 1'b0;
        line_stepped[decoder] <= 1'b0;
      end else begin
        this_line_open[decoder] <= line[decoder] < rd_line_limit;
        next_line_open[decoder] <= (line[decoder] + 12'd1) < rd_line_limit;
        line_stepped[decoder] <= grant[decoder] && record_end[decoder] && !rd_frame_start;
      end
    end

    assign tag[decoder].record_end = record_end[decoder];
    assign tag[decoder].sol = (word_index[decoder] == 5'd0);
    assign tag[decoder].sof = (word_index[decoder] == 5'd0) && line[decoder] == 12'd0;
    assign tag[decoder].decoder = 2'(decoder);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[decoder] <= 1'b0;
      end else begin
        active[decoder] <= active_next[decoder];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line[decoder] <= '0;
        word_index[decoder] <= '0;
        address[decoder] <= '0;
      end else if (rd_frame_start) begin
        line[decoder] <= '0;
        word_index[decoder] <= '0;
        address[decoder] <= rd_frame_base + SEGMENT_OFFSET;
      end else if (grant[decoder]) begin
        line[decoder] <= line[decoder] + 12'(record_end[decoder]);
        word_index[decoder] <= record_end[decoder] ? 5'd0 : word_index[decoder] + 5'd1;
        address[decoder] <= address[decoder] + (record_end[decoder] ? NEXT_LINE_STEP : 18'd1);
      end
    end
  end

  // ARBITRATION
  // The slots of all decoders can take more reads than the twelve that may
  // be in flight, so a full tag queue also holds the grants back.
  logic stage_space;
  logic tag_space;

  fbc_round_robin #(
    .REQUESTERS(ENGINES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(eligible),
    .enable(stage_space && tag_space && settled),
    .grant(grant)
  );

  logic [17:0] granted_address;
  tag_t        granted_tag;

  always_comb begin
    granted_address = '0;
    granted_tag = '0;
    for (int decoder = 0; decoder < ENGINES; decoder++) begin
      if (grant[decoder]) begin
        granted_address = address[decoder];
        granted_tag = tag[decoder];
      end
    end
  end

  // REQUEST STAGE
  fbc_skid_buffer #(
    .WIDTH(18)
  ) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .push(|grant),
    .push_data(granted_address),
    .space(stage_space),
    .out_valid(fm_rd_valid),
    .out_data(fm_rd_addr),
    .out_ready(fm_rd_ready)
  );

  // RETURN ORDER
  // A tag is queued when its read enters the request stage, which keeps the
  // return order without a path from fm_rd_ready.
  tag_t return_tag;
  logic tags_empty;
  logic tags_full;
  logic return_accept;

  assign return_accept = return_valid && settled && !tags_empty;
  assign tag_space = !tags_full;

  fbc_fifo #(
    .WIDTH(5),
    .DEPTH(TAG_DEPTH)
  ) u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .push(|grant),
    .push_data(granted_tag),
    .pop(return_accept),
    .head_data(return_tag),
    .empty(tags_empty),
    .full(tags_full)
  );

  // DECODER BUFFERS
  for (genvar decoder = 0; decoder < ENGINES; decoder++) begin : g_buffer
    fbc_fm_read_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .reserve(grant[decoder]),
      .credit(credit[decoder]),
      .load(return_accept && return_tag.decoder == 2'(decoder)),
      .load_data(return_word),
      .load_sol(return_tag.sol),
      .load_sof(return_tag.sof),
      .word_valid(dec_word_valid[decoder]),
      .word_data(dec_word_data[decoder]),
      .word_sol(dec_word_sol[decoder]),
      .word_sof(dec_word_sof[decoder]),
      .word_ready(dec_word_ready[decoder])
    );
  end

  // LINE TRACKING
  logic first_line_unused;

  fbc_line_tracker #(
    .ENGINES(ENGINES)
  ) u_lines (
    .clk(clk),
    .rst_n(rst_n),
    .record_done(return_accept && return_tag.record_end),
    .record_segment(return_tag.decoder),
    .record_first(return_tag.sof),
    .line_done(rd_line_done),
    .line_done_first(first_line_unused)
  );

  // FRAME REQUESTED
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_frame_requested <= 1'b0;
    end else begin
      rd_frame_requested <= (|active) && !(|active_next);
    end
  end

  // ASSERTIONS
  return_expected: assert property (@(posedge clk) disable iff (!rst_n)
    return_valid && settled |-> !tags_empty);
  tags_bounded: assert property (@(posedge clk) disable iff (!rst_n) |grant |-> !tags_full);
  quiet_window: assert property (@(posedge clk) disable iff (!rst_n) !settled |-> !fm_rd_valid);
  for (genvar decoder = 0; decoder < ENGINES; decoder++) begin : g_limit_check
    line_within_limit: assert property (@(posedge clk) disable iff (!rst_n) grant[decoder] |-> line[decoder] < rd_line_limit);
  end
  frame_after_frame: assert property (@(posedge clk) disable iff (!rst_n) rd_frame_start |-> !(|active));

endmodule
