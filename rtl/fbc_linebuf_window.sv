// Previous-line window and current-line store of one plane's line buffer.
module fbc_linebuf_window #(
  parameter int SPACING = 1             // same-colour spacing along a line: 1 for G, 2 for R/B
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        advance,
  input  logic        line_start,
  input  logic        frame_start,
  output logic        up_valid,
  output logic [9:0]  up_left_left,
  output logic [9:0]  up_left,
  output logic [9:0]  up_right,
  output logic [9:0]  up_right_right,

  input  logic        store_valid,
  input  logic [9:0]  store_sample,
  input  logic        store_line_start,
  input  logic        store_frame_start,

  output logic        ram_wr_en,
  output logic [7:0]  ram_wr_addr,
  output logic [31:0] ram_wr_data,
  output logic        ram_rd_en,
  output logic [7:0]  ram_rd_addr,
  input  logic [31:0] ram_rd_data,

  output logic        busy
);

  import fbc_pkg::*;

  localparam int LAST_WORD = SEGMENT_PIXELS / 3 - 1;
  localparam int ENTRY_STAGE = 4;       // cycles from advance to the window shift

  // PIXEL POSITION AT ADVANCE
  logic [6:0] pixel_word;
  logic [1:0] pixel_phase;
  logic       line_odd;
  logic       line_first;
  logic [6:0] next_word;
  logic [1:0] next_phase;
  logic       next_odd;
  logic       next_first;

  always_comb begin
    if (line_start) begin
      next_word = 7'd0;
      next_phase = 2'd0;
      next_odd = !frame_start && !line_odd;
      next_first = frame_start;
    end else if (pixel_phase == 2'd2) begin
      next_word = pixel_word + 7'd1;
      next_phase = 2'd0;
      next_odd = line_odd;
      next_first = line_first;
    end else begin
      next_word = pixel_word;
      next_phase = pixel_phase + 2'd1;
      next_odd = line_odd;
      next_first = line_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_word <= 7'd0;
      pixel_phase <= 2'd0;
      line_odd <= 1'b1;
      line_first <= 1'b1;
    end else if (advance) begin
      pixel_word <= next_word;
      pixel_phase <= next_phase;
      line_odd <= next_odd;
      line_first <= next_first;
    end
  end

  // READ REQUESTS
  // Pixel 3w requests word w+1, which arrives in the word register exactly when pixel 3w enters the
  // window. Pixel 0 requests words 0 and 1 on consecutive cycles, and word 1 is then taken straight
  // from the read data.
  logic fetch_now;
  logic fetch_second;                   // word 1 of the line above is due next cycle
  logic fetch_steady;

  // The steady request is decoded from the registered position, so the pixel inputs only enable it.
  logic [6:0] fetch_word;

  assign fetch_steady = !line_start && pixel_phase == 2'd2 && pixel_word != 7'(LAST_WORD - 1);
  assign fetch_now = advance && !next_first && (line_start || fetch_steady);
  assign fetch_word = pixel_word + 7'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_second <= 1'b0;
      ram_rd_en <= 1'b0;
      ram_rd_addr <= 8'd0;
    end else begin
      fetch_second <= fetch_now && line_start;
      ram_rd_en <= fetch_now || fetch_second;
      if (fetch_second) begin
        ram_rd_addr <= {!line_odd, 7'd1};
      end else if (fetch_now) begin
        ram_rd_addr <= {!next_odd, line_start ? 7'd0 : fetch_word};
      end
    end
  end

  // READ RETURN
  logic        return_sampled;
  logic        return_ready;
  logic [29:0] above_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_sampled <= 1'b0;
      return_ready <= 1'b0;
    end else begin
      return_sampled <= ram_rd_en;
      return_ready <= return_sampled;
    end
  end

  always_ff @(posedge clk) begin
    if (return_ready) begin
      above_word <= ram_rd_data[29:0];
    end
  end

  // ENTRY DELAY
  logic [ENTRY_STAGE:1] delay_valid;
  logic [ENTRY_STAGE:1] delay_line_start;
  logic [ENTRY_STAGE:1] delay_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_line_start <= '0;
      delay_frame_start <= '0;
    end else begin
      delay_valid <= {delay_valid[ENTRY_STAGE-1:1], advance};
      delay_line_start <= {delay_line_start[ENTRY_STAGE-1:1], advance && line_start};
      delay_frame_start <= {delay_frame_start[ENTRY_STAGE-1:1], advance && line_start && frame_start};
    end
  end

  logic entry_valid;
  logic entry_line_start;
  logic entry_frame_start;

  assign entry_valid = delay_valid[ENTRY_STAGE];
  assign entry_line_start = delay_line_start[ENTRY_STAGE];
  assign entry_frame_start = delay_frame_start[ENTRY_STAGE];

  // POSITION AT ENTRY
  // Phase of the pixel that entered last, and whether sample x+3 of the next one lies past the line end.
  logic [1:0] entry_phase;
  logic [6:0] entry_word;
  logic       entry_first;
  logic       entry_beyond;
  logic [1:0] entered_phase;
  logic [6:0] entered_word;

  always_comb begin
    if (entry_line_start) begin
      entered_phase = 2'd0;
      entered_word = 7'd0;
    end else if (entry_phase == 2'd2) begin
      entered_phase = 2'd0;
      entered_word = entry_word + 7'd1;
    end else begin
      entered_phase = entry_phase + 2'd1;
      entered_word = entry_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_phase <= 2'd0;
      entry_word <= 7'd0;
      entry_first <= 1'b1;
      entry_beyond <= 1'b0;
    end else if (entry_valid) begin
      entry_phase <= entered_phase;
      entry_word <= entered_word;
      entry_beyond <= entered_word == 7'(LAST_WORD) || (entered_word == 7'(LAST_WORD - 1) && entered_phase == 2'd2);
      if (entry_line_start) begin
        entry_first <= entry_frame_start;
      end
    end
  end

  // WINDOW SHIFT
  // nearby holds samples x-3 to x+3 of the line above for the pixel x past the entry. A line start
  // loads it whole, and every later pixel shifts in sample x+3. Samples outside the line above, and
  // all of a frame's first line, read as the substitute.
  logic [9:0] nearby [7];
  logic [9:0] arriving;
  logic       arriving_outside;

  assign arriving_outside = entry_first || entry_beyond;

  // Sample x+3 has the phase of pixel x, one past the phase of the pixel before it.
  always_comb begin
    case (entry_phase)
      2'd2: arriving = above_word[9:0];
      2'd0: arriving = above_word[19:10];
      default: arriving = above_word[29:20];
    endcase
    if (arriving_outside) begin
      arriving = SUBSTITUTE;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid && entry_line_start) begin
      nearby[0] <= SUBSTITUTE;
      nearby[1] <= SUBSTITUTE;
      nearby[2] <= SUBSTITUTE;
      nearby[3] <= entry_frame_start ? SUBSTITUTE : above_word[9:0];
      nearby[4] <= entry_frame_start ? SUBSTITUTE : above_word[19:10];
      nearby[5] <= entry_frame_start ? SUBSTITUTE : above_word[29:20];
      nearby[6] <= entry_frame_start ? SUBSTITUTE : ram_rd_data[9:0];
    end else if (entry_valid) begin
      for (int i = 0; i < 6; i++) begin
        nearby[i] <= nearby[i+1];
      end
      nearby[6] <= arriving;
    end
  end

  assign up_left_left = nearby[2 - SPACING];
  assign up_left = nearby[2];
  assign up_right = nearby[4];
  assign up_right_right = nearby[4 + SPACING];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
    end else begin
      up_valid <= entry_valid;
    end
  end

  // CURRENT LINE STORE
  logic [6:0] store_word;
  logic [1:0] store_phase;
  logic       store_odd;
  logic [6:0] sample_word;
  logic [1:0] sample_phase;
  logic       sample_odd;

  always_comb begin
    if (store_line_start) begin
      sample_word = 7'd0;
      sample_phase = 2'd0;
      sample_odd = !store_frame_start && !store_odd;
    end else if (store_phase == 2'd2) begin
      sample_word = store_word + 7'd1;
      sample_phase = 2'd0;
      sample_odd = store_odd;
    end else begin
      sample_word = store_word;
      sample_phase = store_phase + 2'd1;
      sample_odd = store_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_word <= 7'd0;
      store_phase <= 2'd2;
      store_odd <= 1'b1;
      ram_wr_en <= 1'b0;
      ram_wr_addr <= 8'd0;
    end else begin
      ram_wr_en <= store_valid && sample_phase == 2'd2;
      if (store_valid) begin
        store_word <= sample_word;
        store_phase <= sample_phase;
        store_odd <= sample_odd;
      end
      if (store_valid && sample_phase == 2'd2) begin
        ram_wr_addr <= {sample_odd, sample_word};
      end
    end
  end

  // The word is written from the lane registers themselves. A lane is overwritten at the earliest on
  // the edge at which the macro takes the word, so it still presents the old sample.
  logic [9:0] store_lane [3];

  always_ff @(posedge clk) begin
    if (store_valid) begin
      store_lane[sample_phase] <= store_sample;
    end
  end

  assign ram_wr_data = {2'b00, store_lane[2], store_lane[1], store_lane[0]};

  // ACTIVITY
  assign busy = fetch_second || ram_rd_en || return_sampled || return_ready || (|delay_valid) || up_valid || ram_wr_en;

endmodule
