// Bit-stream reader of the decoder, from record words to one pixel's residuals a cycle.
module fbc_unpacker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_sol,
  input  logic        word_sof,
  output logic        word_ready,

  output logic        residual_valid,
  output logic [10:0] residual_g,       // q, two's complement
  output logic [10:0] residual_rb,
  output logic [3:0]  residual_step,
  output logic        residual_sol,
  output logic        residual_sof,
  input  logic        residual_take,

  output logic        busy
);

  import fbc_pkg::*;

  localparam int WINDOW_NIBBLES = 26;   // widest step (header and G field, 72 bits) plus a word
  localparam int WINDOW_BITS = 4 * WINDOW_NIBBLES;
  localparam int FILL_LIMIT = WINDOW_NIBBLES - 8;
  localparam int FIELD_BITS = 56;       // four residuals of up to 15 bits, of which the last needs 11
  localparam int QUEUE_DEPTH = 6;       // words between the scanner and the window

  // INPUT BUFFER
  // Two entries with the head in its own register. word_ready is a flop, set while an entry is free
  // whatever the window takes.
  logic [33:0] buffer_head;
  logic [33:0] buffer_tail;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        buffer_push;
  logic        buffer_pop;
  logic [31:0] buffer_word;
  logic        buffer_sol;

  assign buffer_push = word_valid && word_ready;
  assign buffer_word = buffer_head[31:0];
  assign buffer_sol = buffer_head[32];
  assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      word_ready <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      word_ready <= buffer_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
    end else begin
      if (buffer_pop && buffer_count == 2'd2) begin
        buffer_head <= buffer_tail;
      end else if (buffer_push && (buffer_count == 2'd0 || (buffer_pop && buffer_count == 2'd1))) begin
        buffer_head <= {word_sof, word_sol, word_data};
      end
      if (buffer_push && (buffer_count == 2'd2 || (buffer_count == 2'd1 && !buffer_pop))) begin
        buffer_tail <= {word_sof, word_sol, word_data};
      end
    end
  end

  // SCANNER AND WORD QUEUE
  // Only words of the coded part reach the queue.
  logic        scanner_busy;
  logic        queue_push;
  logic        queue_empty;
  logic        queue_full;
  logic        queue_pop;
  logic [33:0] queue_head;
  logic [31:0] head_word;
  logic        head_sol;
  logic        head_sof;

  fbc_record_scanner u_scanner (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (buffer_count != 2'd0),
    .in_word   (buffer_word),
    .in_sol    (buffer_sol),
    .in_take   (buffer_pop),
    .out_push  (queue_push),
    .out_space (!queue_full),
    .busy      (scanner_busy)
  );

  fbc_fifo #(.WIDTH(34), .DEPTH(QUEUE_DEPTH)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (buffer_head),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  assign {head_sof, head_sol, head_word} = queue_head;

  // RECORD STATE
  typedef enum logic [1:0] {
    READ_HEADER,
    READ_G_FIELD,
    READ_RB_FIELD,
    FINISH
  } read_state_t;

  read_state_t             state;
  logic [WINDOW_BITS-1:0]  window;
  logic [4:0]              level;       // nibbles held in the window
  logic                    record_open;  // first word of the record taken
  logic [6:0]              group_count;
  logic [9:0]              room;        // nibbles left before the record limit
  logic [3:0]              pending_width_rb;
  logic                    record_sof;

  // HEADER FIELDS
  logic [3:0] header_step;
  logic [3:0] header_width_g;
  logic [3:0] header_width_rb;
  logic [5:0] group_nibbles;
  logic [4:0] head_nibbles;
  logic       header_present;
  logic       out_of_room;

  assign header_step = window[3:0];
  assign header_width_g = window[7:4];
  assign header_width_rb = window[11:8];
  assign group_nibbles = 6'd3 + 6'(header_width_g) + 6'(header_width_rb);
  assign head_nibbles = 5'd3 + 5'(header_width_g);
  assign header_present = level >= 5'd3;

  // A group that would pass the record limit ends the record's coded part, and so does a limit
  // too close for a header. Room is counted in nibbles.
  assign out_of_room = (room < 10'd3) || (header_present && room < 10'd33 && 10'(group_nibbles) > room);

  // STEPS
  logic group_valid;
  logic take_header;
  logic take_rb_field;
  logic cut;
  logic take_word;
  logic push_zero_group;
  logic record_done;

  // The header is checked against the limit one cycle before it is taken, so that the shifters
  // are steered by the state and the level alone.
  assign take_header = state == READ_G_FIELD && !group_valid && level >= head_nibbles;
  assign cut = state == READ_HEADER && out_of_room;
  assign take_rb_field = state == READ_RB_FIELD && level >= 5'(pending_width_rb);
  assign take_word = state != FINISH && !queue_empty && (head_sol != record_open) && level <= 5'(FILL_LIMIT);
  assign push_zero_group = state == FINISH && !group_valid && group_count != 7'(GROUPS);
  assign record_done = state == FINISH && group_count == 7'(GROUPS);
  assign queue_pop = take_word;

  // WINDOW
  // The word joins above the bits held, and the step's bits leave from the bottom. Both shifters
  // are steered by registers (level, the header in the window and the held R/B width).
  logic [WINDOW_BITS-1:0] filled;
  logic [WINDOW_BITS-1:0] past_header;
  logic [WINDOW_BITS-1:0] shifted;
  logic [3:0]             field_nibbles;
  logic [4:0]             used_nibbles;

  assign filled = window | (take_word ? (WINDOW_BITS'(head_word) << {level, 2'b00}) : '0);
  assign past_header = take_header ? (filled >> 12) : filled;
  assign field_nibbles = take_header ? header_width_g : take_rb_field ? pending_width_rb : 4'd0;
  assign shifted = past_header >> {field_nibbles, 2'b00};
  assign used_nibbles = take_header ? head_nibbles : 5'(field_nibbles);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      level <= 5'd0;
      room <= 10'(RECORD_BITS / 4);
    end else if (record_done) begin
      window <= '0;
      level <= 5'd0;
      room <= 10'(RECORD_BITS / 4);
    end else if (state != FINISH) begin
      window <= shifted;
      level <= level + (take_word ? 5'd8 : 5'd0) - used_nibbles;
      room <= room - 10'(used_nibbles);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open <= 1'b0;
      record_sof <= 1'b0;
    end else if (record_done) begin
      record_open <= 1'b0;
    end else if (take_word && !record_open) begin
      record_open <= 1'b1;
      record_sof <= head_sof;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READ_HEADER;
      pending_width_rb <= 4'd0;
    end else begin
      case (state)
        READ_HEADER: begin
          if (cut) begin
            state <= FINISH;
          end else if (header_present) begin
            state <= READ_G_FIELD;
          end
        end
        READ_G_FIELD: begin
          if (take_header) begin
            state <= READ_RB_FIELD;
            pending_width_rb <= header_width_rb;
          end
        end
        READ_RB_FIELD: begin
          if (take_rb_field) begin
            state <= (group_count == 7'(GROUPS - 1)) ? FINISH : READ_HEADER;
          end
        end
        default: begin
          if (record_done) begin
            state <= READ_HEADER;
          end
        end
      endcase
    end
  end

  // GROUP REGISTER
  // Filled in two steps (header with the G field, then the R/B field) and handed to the slicer
  // whole. Groups after a cut are handed over with widths of 0, which read as zero residuals
  // whatever the fields hold.
  logic                  group_take;
  logic [3:0]            group_step;
  logic [3:0]            group_width_g;
  logic [3:0]            group_width_rb;
  logic [FIELD_BITS-1:0] group_bits_g;
  logic [FIELD_BITS-1:0] group_bits_rb;
  logic                  group_sol;
  logic                  group_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (take_rb_field || push_zero_group) begin
      group_valid <= 1'b1;
    end else if (group_take) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= 7'd0;
    end else if (record_done) begin
      group_count <= 7'd0;
    end else if (take_rb_field || push_zero_group) begin
      group_count <= group_count + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_step <= 4'd0;
      group_width_g <= 4'd0;
      group_width_rb <= 4'd0;
      group_bits_g <= '0;
      group_bits_rb <= '0;
      group_sol <= 1'b0;
      group_sof <= 1'b0;
    end else if (take_header) begin
      group_step <= (header_step > 4'd9) ? 4'd9 : header_step;
      group_width_g <= header_width_g;
      group_width_rb <= header_width_rb;
      group_bits_g <= window[12 +: FIELD_BITS];
      group_sol <= group_count == 7'd0;
      group_sof <= record_sof && group_count == 7'd0;
    end else if (take_rb_field) begin
      group_bits_rb <= window[FIELD_BITS-1:0];
    end else if (push_zero_group) begin
      group_step <= 4'd0;
      group_width_g <= 4'd0;
      group_width_rb <= 4'd0;
      group_sol <= group_count == 7'd0;
      group_sof <= record_sof && group_count == 7'd0;
    end
  end

  // SLICER
  logic slicer_busy;

  fbc_residual_slicer u_slicer (
    .clk            (clk),
    .rst_n          (rst_n),
    .group_valid    (group_valid),
    .group_step     (group_step),
    .group_width_g  (group_width_g),
    .group_width_rb (group_width_rb),
    .group_bits_g   (group_bits_g),
    .group_bits_rb  (group_bits_rb),
    .group_sol      (group_sol),
    .group_sof      (group_sof),
    .group_take     (group_take),
    .residual_valid (residual_valid),
    .residual_g     (residual_g),
    .residual_rb    (residual_rb),
    .residual_step  (residual_step),
    .residual_sol   (residual_sol),
    .residual_sof   (residual_sof),
    .residual_take  (residual_take),
    .busy           (slicer_busy)
  );

  // ACTIVITY
  assign busy = buffer_count != 2'd0 || scanner_busy || !queue_empty || state != READ_HEADER || level != 5'd0
             || record_open || group_count != 7'd0 || group_valid || slicer_busy;

  // ASSERTIONS
  // The scanner stores exactly the words that the window needs, so a record ends with none left.
  record_used: assert property (@(posedge clk) disable iff (!rst_n)
    record_done |-> queue_empty || head_sol);
  record_limit: assert property (@(posedge clk) disable iff (!rst_n)
    room <= 10'(RECORD_BITS / 4));
  window_bound: assert property (@(posedge clk) disable iff (!rst_n)
    level <= 5'(WINDOW_NIBBLES));
  buffer_bound: assert property (@(posedge clk) disable iff (!rst_n)
    buffer_count <= 2'd2 && !(buffer_pop && buffer_count == 2'd0));

endmodule
