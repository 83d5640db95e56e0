// Frame sequencing, frame interlock, engine clock-gate enables and status counters.
module fbc_ctrl #(
  parameter int ENGINES = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  // CONFIGURATION
  input  logic               cfg_enable,
  input  logic [11:0]        cfg_line_count,
  input  logic [17:0]        cfg_fm_base,

  // DISTRIBUTOR
  input  logic               frame_request,
  output logic               frame_grant,
  output logic [11:0]        enc_frame_lines,
  output logic [11:0]        enc_line_limit,
  input  logic               enc_frame_end,
  input  logic               beat_dropped,
  input  logic               sof_ignored,
  input  logic               line_held,

  // MERGE
  output logic [17:0]        enc_frame_base,
  input  logic               wr_line_done,
  input  logic               wr_line_done_first,

  // SPLIT
  output logic               rd_frame_start,
  output logic [17:0]        rd_frame_base,
  output logic [11:0]        rd_frame_lines,
  output logic [11:0]        rd_line_limit,
  input  logic               rd_line_done,
  input  logic               rd_frame_requested,

  // ENGINE CLOCK GATES
  input  logic               lane_load,
  input  logic [ENGINES-1:0] enc_pix_valid,
  input  logic [ENGINES-1:0] enc_busy,
  input  logic [ENGINES-1:0] dec_word_valid,
  input  logic [ENGINES-1:0] dec_busy,
  output logic [ENGINES-1:0] enc_gate_enable,
  output logic [ENGINES-1:0] dec_gate_enable,

  // STATUS
  output logic               enc_active,
  output logic               dec_active,
  output logic               region_valid,
  output logic [15:0]        enc_frames,
  output logic [15:0]        dec_frames,
  output logic [15:0]        wait_count,
  output logic [15:0]        drop_count,
  output logic [3:0]         sof_errors
);

  localparam logic [11:0] ALL_LINES = 12'hFFF;

  // LINE EVENTS
  // The line-done pulses come from the north strip and are registered here
  // before they reach the counts. A line then counts as written or returned a
  // cycle later, which only delays the interlock.
  logic write_line_done;
  logic write_first_line;
  logic read_line_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_line_done <= 1'b0;
      write_first_line <= 1'b0;
      read_line_done <= 1'b0;
    end else begin
      write_line_done <= wr_line_done;
      write_first_line <= wr_line_done_first;
      read_line_done <= rd_line_done;
    end
  end

  // FRAME STARTS
  logic        enc_start;
  logic        dec_start;
  logic [11:0] region_lines;
  logic [17:0] region_base;

  // A decoder frame that starts with an encoder frame follows that frame.
  assign enc_start = frame_request && cfg_enable;
  assign dec_start = (enc_start && !region_valid) || (region_valid && cfg_enable && !dec_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_grant <= 1'b0;
      enc_active <= 1'b0;
      region_valid <= 1'b0;
      enc_frame_lines <= 12'd1;
      enc_frame_base <= '0;
      region_lines <= 12'd1;
      region_base <= '0;
    end else begin
      frame_grant <= enc_start;
      if (enc_start) begin
        enc_active <= 1'b1;
        region_valid <= 1'b1;
        enc_frame_lines <= cfg_line_count;
        enc_frame_base <= cfg_fm_base;
        region_lines <= cfg_line_count;
        region_base <= cfg_fm_base;
      end else if (enc_frame_end) begin
        enc_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_frame_start <= 1'b0;
      dec_active <= 1'b0;
      rd_frame_lines <= 12'd1;
      rd_frame_base <= '0;
    end else begin
      rd_frame_start <= dec_start;
      if (dec_start) begin
        dec_active <= 1'b1;
        rd_frame_lines <= enc_start ? cfg_line_count : region_lines;
        rd_frame_base <= enc_start ? cfg_fm_base : region_base;
      end else if (rd_frame_requested) begin
        dec_active <= 1'b0;
      end
    end
  end

  // WRITTEN LINES
  // Lines of earlier encoder frames still being written form the tail, and
  // every line-done pulse goes to the tail first because writes finish in order.
  logic [11:0] write_tail;
  logic [11:0] write_lines;
  logic [11:0] write_done;
  logic [11:0] write_tail_seen;
  logic [11:0] write_done_seen;
  logic [11:0] write_tail_next;
  logic [11:0] write_lines_next;
  logic [11:0] write_done_next;

  always_comb begin
    write_tail_seen = write_tail;
    write_done_seen = write_done;
    if (write_line_done && write_tail != 12'd0) begin
      write_tail_seen = write_tail - 12'd1;
    end else if (write_line_done) begin
      write_done_seen = write_done + 12'd1;
    end
    write_tail_next = write_tail_seen;
    write_lines_next = write_lines;
    write_done_next = write_done_seen;
    if (enc_start) begin
      write_tail_next = write_tail_seen + (write_lines - write_done_seen);
      write_lines_next = cfg_line_count;
      write_done_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tail <= '0;
      write_lines <= '0;
      write_done <= '0;
    end else begin
      write_tail <= write_tail_next;
      write_lines <= write_lines_next;
      write_done <= write_done_next;
    end
  end

  // RETURNED LINES
  logic [11:0] read_tail;
  logic [11:0] read_lines;
  logic [11:0] read_done;
  logic [11:0] read_tail_seen;
  logic [11:0] read_done_seen;
  logic [11:0] read_tail_next;
  logic [11:0] read_lines_next;
  logic [11:0] read_done_next;

  always_comb begin
    read_tail_seen = read_tail;
    read_done_seen = read_done;
    if (read_line_done && read_tail != 12'd0) begin
      read_tail_seen = read_tail - 12'd1;
    end else if (read_line_done) begin
      read_done_seen = read_done + 12'd1;
    end
    read_tail_next = read_tail_seen;
    read_lines_next = read_lines;
    read_done_next = read_done_seen;
    if (dec_start) begin
      read_tail_next = read_tail_seen + (read_lines - read_done_seen);
      read_lines_next = enc_start ? cfg_line_count : region_lines;
      read_done_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tail <= '0;
      read_lines <= '0;
      read_done <= '0;
    end else begin
      read_tail <= read_tail_next;
      read_lines <= read_lines_next;
      read_done <= read_done_next;
    end
  end

  // READ AFTER WRITE
  // A starting decoder frame follows the latest encoder frame, including one
  // that starts in the same cycle.
  logic [11:0] raw_skip;
  logic [11:0] raw_lines;
  logic [11:0] raw_done;
  logic        raw_advance;

  assign raw_advance = write_line_done && raw_skip == 12'd0 && raw_done != raw_lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_skip <= '0;
      raw_lines <= '0;
      raw_done <= '0;
    end else if (dec_start) begin
      raw_skip <= write_tail_next;
      raw_lines <= write_lines_next;
      raw_done <= write_done_next;
    end else if (write_line_done && raw_skip != 12'd0) begin
      raw_skip <= raw_skip - 12'd1;
    end else if (raw_advance) begin
      raw_done <= raw_done + 12'd1;
    end
  end

  // The split's limit is raw_done a cycle late, from a register of its own,
  // so the wire to the north strip starts at a register with no other load.
  // The limit only grows within a decoder frame, and the split reads a new
  // frame's first line two cycles after its start, when the copy has caught up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_line_limit <= '0;
    end else begin
      rd_line_limit <= raw_done;
    end
  end

  // WRITE AFTER READ
  // A starting encoder frame waits on the decoder frame already in progress,
  // never on one that starts in the same cycle. Line numbers only match
  // addresses when both frames have the same base, so an encoder frame at
  // another base waits until that decoder frame has received every line.
  logic [11:0] war_skip;
  logic [11:0] war_lines;
  logic [11:0] war_done;
  logic        war_moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      war_skip <= '0;
      war_lines <= '0;
      war_done <= '0;
      war_moved <= 1'b0;
    end else if (enc_start) begin
      war_skip <= read_tail_seen;
      war_lines <= read_lines;
      war_done <= read_done_seen;
      war_moved <= (cfg_fm_base != rd_frame_base);
    end else if (read_line_done && war_skip != 12'd0) begin
      war_skip <= war_skip - 12'd1;
    end else if (read_line_done && war_done != war_lines) begin
      war_done <= war_done + 12'd1;
    end
  end

  // The limit is registered because the distributor is across the die, so it
  // lags the counts by a cycle. It only grows within an encoder frame, and the
  // distributor waits out the lag at a frame start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_line_limit <= ALL_LINES;
    end else if (war_done == war_lines) begin
      enc_line_limit <= ALL_LINES;
    end else begin
      enc_line_limit <= war_moved ? 12'd0 : war_done;
    end
  end

  // READ WAITS
  // The split is held once every line it may read has come back. The wait is
  // counted a cycle later, from a register.
  logic read_held;
  logic read_held_counted;
  logic read_wait;

  assign read_held = dec_active && raw_skip == 12'd0 && raw_done != raw_lines && read_tail == 12'd0 && read_done == raw_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held_counted <= 1'b0;
    end else if (dec_start || raw_advance) begin
      read_held_counted <= 1'b0;
    end else if (read_held) begin
      read_held_counted <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
    end else begin
      read_wait <= read_held && !read_held_counted;
    end
  end

  // STATUS COUNTERS
  logic [1:0]  wait_step;
  logic [16:0] wait_sum;

  assign wait_step = 2'(line_held) + 2'(read_wait);
  assign wait_sum = 17'(wait_count) + 17'(wait_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_frames <= '0;
      dec_frames <= '0;
      wait_count <= '0;
      drop_count <= '0;
      sof_errors <= '0;
    end else begin
      enc_frames <= enc_frames + 16'(enc_frame_end);
      dec_frames <= dec_frames + 16'(rd_frame_requested);
      wait_count <= wait_sum[16] ? 16'hFFFF : wait_sum[15:0];
      if (beat_dropped && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      sof_errors <= sof_errors + 4'(sof_ignored);
    end
  end

  // ENGINE CLOCK GATES
  // An encoder gate opens one cycle ahead of its pixel, when the beat is in
  // the lane stage before it. Decoder gates stay open while a decoder frame
  // is being requested.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_gate
    if (engine == 0) begin : g_first
      assign enc_gate_enable[engine] = lane_load || enc_pix_valid[engine] || enc_busy[engine];
    end else begin : g_next
      assign enc_gate_enable[engine] = enc_pix_valid[engine-1] || enc_pix_valid[engine] || enc_busy[engine];
    end
    assign dec_gate_enable[engine] = dec_active || dec_word_valid[engine] || dec_busy[engine];
  end

  // ASSERTIONS
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) enc_start |-> !frame_grant);
  write_order: assert property (@(posedge clk) disable iff (!rst_n) write_line_done |-> write_tail != 12'd0 || write_done != write_lines);
  write_first: assert property (@(posedge clk) disable iff (!rst_n) write_first_line && write_tail == 12'd0 |-> write_done == 12'd0);
  read_order: assert property (@(posedge clk) disable iff (!rst_n) read_line_done |-> read_tail != 12'd0 || read_done != read_lines);

endmodule
