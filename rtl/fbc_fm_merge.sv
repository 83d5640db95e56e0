// Frame-memory write channel fed by the encoders' records.
module fbc_fm_merge
  import fbc_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // ENCODERS
  input  logic [ENGINES-1:0]         enc_word_valid,
  input  logic [ENGINES-1:0][31:0]   enc_word_data,
  input  logic [ENGINES-1:0]         enc_word_last,
  input  logic [ENGINES-1:0]         enc_word_sof,
  output logic [ENGINES-1:0]         enc_room,

  // CONTROL
  input  logic [17:0]                frame_base,
  output logic                       wr_line_done,
  output logic                       wr_line_done_first,

  // FRAME-MEMORY WRITE CHANNEL
  output logic                       fm_wr_valid,
  input  logic                       fm_wr_ready,
  output logic [17:0]                fm_wr_addr,
  output logic [127:0]               fm_wr_data
);

  // ENCODER QUEUES
  logic [ENGINES-1:0]          queue_request;
  logic [ENGINES-1:0]          queue_grant;
  logic [ENGINES-1:0][127:0]   queue_data;
  logic [ENGINES-1:0][17:0]    queue_address;
  logic [ENGINES-1:0]          queue_record_end;
  logic [ENGINES-1:0]          queue_first_line;

  for (genvar segment = 0; segment < ENGINES; segment++) begin : g_queue
    fbc_fm_write_queue #(
      .SEGMENT(segment)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .word_valid(enc_word_valid[segment]),
      .word_data(enc_word_data[segment]),
      .word_last(enc_word_last[segment]),
      .word_sof(enc_word_sof[segment]),
      .frame_base(frame_base),
      .room(enc_room[segment]),
      .request(queue_request[segment]),
      .grant(queue_grant[segment]),
      .head_data(queue_data[segment]),
      .head_address(queue_address[segment]),
      .head_record_end(queue_record_end[segment]),
      .head_first_line(queue_first_line[segment])
    );
  end

  // ARBITRATION
  logic stage_space;

  fbc_round_robin #(
    .REQUESTERS(ENGINES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(queue_request),
    .enable(stage_space),
    .grant(queue_grant)
  );

  localparam int STAGE_WIDTH = 150;

  typedef struct packed {
    logic         first_line;
    logic         record_end;
    logic [1:0]   segment;
    logic [17:0]  address;
    logic [127:0] data;
  } stage_word_t;

  stage_word_t granted;
  stage_word_t sent;

  always_comb begin
    granted = '0;
    for (int segment = 0; segment < ENGINES; segment++) begin
      if (queue_grant[segment]) begin
        granted.first_line = queue_first_line[segment];
        granted.record_end = queue_record_end[segment];
        granted.segment = 2'(segment);
        granted.address = queue_address[segment];
        granted.data = queue_data[segment];
      end
    end
  end

  // OUTPUT STAGE
  fbc_skid_buffer #(
    .WIDTH(STAGE_WIDTH)
  ) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .push(|queue_grant),
    .push_data(granted),
    .space(stage_space),
    .out_valid(fm_wr_valid),
    .out_data(sent),
    .out_ready(fm_wr_ready)
  );

  assign fm_wr_addr = sent.address;
  assign fm_wr_data = sent.data;

  // ACCEPTED WORDS
  // fm_wr_ready is registered on its own and the transfer is formed a cycle
  // later, so the pin drives nothing but the output stage and this flop.
  logic       ready_seen;
  logic       valid_seen;
  logic       record_end_seen;
  logic       first_line_seen;
  logic [1:0] segment_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      record_end_seen <= 1'b0;
      first_line_seen <= 1'b0;
      segment_seen <= '0;
    end else begin
      ready_seen <= fm_wr_ready;
      valid_seen <= fm_wr_valid;
      record_end_seen <= sent.record_end;
      first_line_seen <= sent.first_line;
      segment_seen <= sent.segment;
    end
  end

  // LINE TRACKING
  fbc_line_tracker #(
    .ENGINES(ENGINES)
  ) u_lines (
    .clk(clk),
    .rst_n(rst_n),
    .record_done(valid_seen && ready_seen && record_end_seen),
    .record_segment(segment_seen),
    .record_first(first_line_seen),
    .line_done(wr_line_done),
    .line_done_first(wr_line_done_first)
  );

endmodule
