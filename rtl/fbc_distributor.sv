// Renderer input stage, encoder frame tracking and the pixel lanes along the encoder band.
module fbc_distributor
  import fbc_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // RENDERER
  input  logic [20*ENGINES-1:0]    rnd_data,
  input  logic                     rnd_valid,
  input  logic                     rnd_sof,
  output logic                     rnd_ready,

  // ENCODER LANES
  output logic [ENGINES-1:0]       pix_valid,
  output logic [ENGINES-1:0][19:0] pix_data,
  output logic [ENGINES-1:0]       pix_sol,
  output logic [ENGINES-1:0]       pix_sof,
  output logic                     lane_load,      // a beat enters the lanes at the next edge
  input  logic [ENGINES-1:0]       enc_room,

  // CONTROL
  input  logic                     input_open,     // the codec holds a configuration
  input  logic                     frame_enable,
  output logic                     frame_request,
  input  logic                     frame_grant,
  input  logic [11:0]              frame_lines,
  input  logic [11:0]              line_limit,
  output logic                     frame_end,
  output logic                     beat_dropped,
  output logic                     sof_ignored,
  output logic                     line_held
);

  localparam int DEPTH = 2;
  localparam logic [8:0] LAST_PIXEL = 9'(SEGMENT_PIXELS - 1);

  // PIN REGISTERS
  logic                  pin_valid;
  logic                  pin_sof;
  logic [20*ENGINES-1:0] pin_data;
  logic                  pin_ready;
  logic                  push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_sof <= 1'b0;
      pin_data <= '0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= rnd_valid;
      pin_sof <= rnd_sof;
      pin_data <= rnd_data;
      pin_ready <= rnd_ready;
    end
  end

  assign push = pin_valid && pin_ready;

  // SKID BUFFER
  // The pin register feeds the frame logic directly while the buffer is
  // empty, and a beat that is not taken at once is moved into the buffer.
  logic                  buffer_sof [DEPTH];
  logic [20*ENGINES-1:0] buffer_data [DEPTH];
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  buffer_empty;
  logic                  store;
  logic                  unload;
  logic                  head_valid;
  logic                  head_sof;
  logic [20*ENGINES-1:0] head_data;
  logic                  pop;

  assign buffer_empty = (count == 2'd0);
  assign head_valid = push || !buffer_empty;
  assign head_sof = buffer_empty ? pin_sof : buffer_sof[read_pointer];
  assign head_data = buffer_empty ? pin_data : buffer_data[read_pointer];
  // Every beat is written, even one that passes straight on, and both
  // pointers move with it. The buffer's loads then wait only on the pin
  // register and not on the send decision.
  assign store = push;
  assign unload = pop;
  assign count_next = count + 2'(store) - 2'(unload);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        buffer_sof[entry] <= 1'b0;
        buffer_data[entry] <= '0;
      end
    end else if (store) begin
      buffer_sof[write_pointer] <= pin_sof;
      buffer_data[write_pointer] <= pin_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer ^ store;
      read_pointer <= read_pointer ^ unload;
      count <= count_next;
    end
  end

  // Ready is taken away while a beat may still be in the pin register, so it
  // counts that beat and one more accepted under the old ready. It also stays
  // low after a reset until the register bank's configuration has arrived, so
  // that a sof is never dropped for want of ENABLE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rnd_ready <= 1'b0;
    end else begin
      rnd_ready <= input_open && (3'(count_next) + 3'(rnd_ready)) < 3'(DEPTH);
    end
  end

  // FRAME TRACKING
  logic        in_frame;
  logic [11:0] line;
  logic [8:0]  pixel;
  logic        held_counted;
  logic        active;
  logic        first_beat;
  logic        line_end;   // the beat at the head is the last of its line
  logic        last_line;  // the line is the last of the frame
  logic        frame_last;
  logic        line_open;
  logic        line_waits;
  logic        limit_this_line;  // line < limit, a cycle old
  logic        limit_next_line;  // line + 1 < limit, a cycle old
  logic        line_stepped;
  logic        grant_seen;
  logic        send;
  logic        discard;

  assign active = in_frame || frame_grant;
  assign first_beat = (line == 12'd0) && (pixel == 9'd0);
  assign frame_last = line_end && last_line;
  assign send = head_valid && in_frame && !grant_seen && line_open && (&enc_room);
  assign discard = head_valid && !active && !(head_sof && frame_enable);
  assign frame_request = head_valid && !active && head_sof && frame_enable;
  assign pop = send || discard;
  assign lane_load = send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      line <= '0;
      pixel <= '0;
    end else if (send) begin
      if (frame_last) begin
        in_frame <= 1'b0;
        line <= '0;
        pixel <= '0;
      end else if (line_end) begin
        in_frame <= 1'b1;
        line <= line + 12'd1;
        pixel <= '0;
      end else begin
        in_frame <= 1'b1;
        pixel <= pixel + 9'd1;
      end
    end else if (frame_grant) begin
      in_frame <= 1'b1;
    end
  end

  // The line-end flags are registered, so the send decision only selects
  // them. The last-line compare may lag the line count by a cycle, because a
  // line ends 359 beats after it starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_end <= 1'b0;
      last_line <= 1'b0;
    end else begin
      if (send) begin
        line_end <= (pixel == LAST_PIXEL - 9'd1);
      end
      last_line <= (line == frame_lines - 12'd1);
    end
  end

  // LINE LIMIT
  // The compare with the limit is registered, for this line and for the next
  // so that a line can follow the last without a gap. The limit reaches here
  // a cycle late and the compare adds one more, which is safe because the
  // limit only grows within an encoder frame. At a frame start the registers
  // still hold the previous frame's limit, so nothing is sent in the grant
  // cycle and the one after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_this_line <= 1'b0;
      limit_next_line <= 1'b0;
      line_stepped <= 1'b0;
      grant_seen <= 1'b0;
    end else begin
      limit_this_line <= (line < line_limit);
      limit_next_line <= (13'(line) + 13'd1 < 13'(line_limit));
      line_stepped <= send && line_end;
      grant_seen <= frame_grant;
    end
  end

  assign line_open = line_stepped ? limit_next_line : limit_this_line;
  assign line_waits = head_valid && in_frame && !grant_seen && !line_open;

  // One wait is counted for each line held by the frame interlock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_counted <= 1'b0;
    end else if (send && line_end) begin
      held_counted <= 1'b0;
    end else if (line_waits) begin
      held_counted <= 1'b1;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end <= 1'b0;
      beat_dropped <= 1'b0;
      sof_ignored <= 1'b0;
      line_held <= 1'b0;
    end else begin
      frame_end <= send && frame_last;
      beat_dropped <= discard;
      sof_ignored <= send && head_sof && !first_beat;
      line_held <= line_waits && !held_counted;
    end
  end

  // LANES
  // Stage e sits beside encoder e. Lane e leaves the chain at stage e, so
  // every stage carries only the lanes of the engines still ahead of it.
  logic [ENGINES-1:0] stage_valid;
  logic [ENGINES-1:0] stage_sol;
  logic [ENGINES-1:0] stage_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_sol <= '0;
      stage_sof <= '0;
    end else begin
      stage_valid <= {stage_valid[ENGINES-2:0], send};
      stage_sol <= {stage_sol[ENGINES-2:0], pixel == 9'd0};
      stage_sof <= {stage_sof[ENGINES-2:0], first_beat};
    end
  end

  for (genvar lane = 0; lane < ENGINES; lane++) begin : g_lane
    logic [19:0] lane_data [lane + 1];

    // The first stage takes the head in every cycle, and its valid marks the
    // beats that were sent.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_data[0] <= '0;
      end else begin
        lane_data[0] <= head_data[20*lane +: 20];
      end
    end

    for (genvar stage = 1; stage <= lane; stage++) begin : g_stage
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_data[stage] <= '0;
        end else if (stage_valid[stage-1]) begin
          lane_data[stage] <= lane_data[stage-1];
        end
      end
    end

    assign pix_valid[lane] = stage_valid[lane];
    assign pix_data[lane] = lane_data[lane];
    assign pix_sol[lane] = stage_sol[lane];
    assign pix_sof[lane] = stage_sof[lane];
  end

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) store |-> count != 2'(DEPTH) || unload);
  grant_on_request: assert property (@(posedge clk) disable iff (!rst_n) frame_grant |-> head_valid && head_sof && !in_frame);

endmodule
