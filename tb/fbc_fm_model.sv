module fbc_fm_model
  import fbc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // WRITE CHANNEL
  input  logic         fm_wr_valid,
  output logic         fm_wr_ready,
  input  logic [17:0]  fm_wr_addr,
  input  logic [127:0] fm_wr_data,

  // READ CHANNEL
  input  logic         fm_rd_valid,
  output logic         fm_rd_ready,
  input  logic [17:0]  fm_rd_addr,
  output logic [127:0] fm_rd_data,
  output logic         fm_rd_data_valid,

  output logic         progress
);

  // SETTINGS
  int write_ready_percent = 100;
  int read_ready_percent = 100;
  int latency_min = 1;
  int latency_max = 16;
  logic [127:0] fill_word = '1;             // content of every word not yet written

  // CONTENT
  logic [127:0] memory [int];
  int owner [int];                          // serial of the frame that wrote the word

  // WRITE BOOKKEEPING
  bit written [longint];
  int written_count [int];
  longint writes_total = 0;

  // READ RETURNS
  typedef struct {
    logic [127:0] data;
    longint due;
  } return_t;

  return_t returns [$];
  longint edge_count = 0;
  longint last_due = 0;
  longint reads_total = 0;
  int outstanding = 0;

  // DECODER FRAME BEING READ
  bit reading = 0;
  frame_t read_frame;
  int read_count = 0;
  int next_index [3];

  // PREVIOUS CYCLE, FOR THE HANDSHAKE RULES
  bit held_write = 0;
  bit held_read = 0;
  logic [17:0] held_write_addr;
  logic [127:0] held_write_data;
  logic [17:0] held_read_addr;

  initial begin
    fm_wr_ready = 0;
    fm_rd_ready = 0;
    fm_rd_data = '0;
    fm_rd_data_valid = 0;
    progress = 0;
    held_write_addr = '0;
    held_write_data = '0;
    held_read_addr = '0;
    read_frame = '{default: 0};
    foreach (next_index[s]) next_index[s] = 0;
  end

  function automatic int frame_index(int address, int base);
    return (address - base + ADDRESS_SPACE) % ADDRESS_SPACE;
  endfunction

  function automatic longint written_key(int serial, int index);
    return (longint'(serial) << 20) | longint'(index);
  endfunction

  // Loads a frame's expected records as content, as if a frame had written them.
  function automatic void load_words(string name, int base);
    int count;
    count = data_lines(name);
    if (count != CASE_WORDS) begin
      fail("fm", $sformatf("%s has %0d lines, expected %0d", name, count, CASE_WORDS));
      return;
    end
    $readmemh(name, word_file);
    foreach (word_file[i]) memory[(base + i) % ADDRESS_SPACE] = word_file[i];
  endfunction

  function automatic void clear_content();
    memory.delete();
    owner.delete();
  endfunction

  // WRITES
  function automatic void take_write(int address, logic [127:0] data);
    int found;
    int index;
    frame_t frame;
    found = -1;
    index = 0;
    foreach (writing[f]) begin
      index = frame_index(address, writing[f].base);
      if (index < writing[f].lines * LINE_WORDS && !written.exists(written_key(writing[f].serial, index))) begin
        found = f;
        break;
      end
    end
    memory[address] = data;
    owner[address] = -2;
    if (found < 0) begin
      fail("fm", $sformatf("write to %05h belongs to no frame being written (%0d open)", address, writing.size()));
      return;
    end
    frame = writing[found];
    owner[address] = frame.serial;
    written[written_key(frame.serial, index)] = 1;

    if (index % SEGMENT_WORDS == SEGMENT_WORDS - 1 && data[127:16] != '0)
      fail("fm", $sformatf("%s line %0d segment %0d: record has bits beyond bit 3600 (%h)", frame_name(frame),
                           index / LINE_WORDS, (index % LINE_WORDS) / SEGMENT_WORDS, data));

    if (index < CASE_WORDS && case_rec[frame.case_id][index] !== data) begin
      fail("fm", $sformatf("%s line %0d segment %0d word %0d at %05h: wrote %h, expected %h", frame_name(frame),
                           index / LINE_WORDS, (index % LINE_WORDS) / SEGMENT_WORDS, index % SEGMENT_WORDS,
                           address, data, case_rec[frame.case_id][index]));
    end

    if (!written_count.exists(frame.serial)) written_count[frame.serial] = 0;
    written_count[frame.serial]++;
    if (written_count[frame.serial] == frame.lines * LINE_WORDS) begin
      trace($sformatf("%s written whole", frame_name(frame)));
      for (int i = 0; i < frame.lines * LINE_WORDS; i++) written.delete(written_key(frame.serial, i));
      writing.delete(found);
    end
  endfunction

  // READS
  function automatic void take_read(int address);
    int tag;
    int index;
    int segment;
    logic [127:0] data;
    longint due;

    data = memory.exists(address) ? memory[address] : fill_word;
    tag = owner.exists(address) ? owner[address] : -1;
    due = edge_count + longint'($urandom_range(latency_max, latency_min));
    if (due <= last_due) due = last_due + 1;
    last_due = due;
    returns.push_back('{data: data, due: due});

    if (!region_valid) begin
      fail("fm", $sformatf("read of %05h while the region holds no frame", address));
      return;
    end

    if (!reading) begin
      if (tag < 0 || !frames_by_serial.exists(tag)) begin
        fail("fm", $sformatf("decoder frame starts with a read of %05h, which no frame wrote", address));
        return;
      end
      read_frame = frames_by_serial[tag];
      reading = 1;
      read_count = 0;
      foreach (next_index[s]) next_index[s] = s * SEGMENT_WORDS;
      showing.push_back(read_frame);
      trace($sformatf("decoder frame reads %s", frame_name(read_frame)));
    end

    index = frame_index(address, read_frame.base);
    segment = (index % LINE_WORDS) / SEGMENT_WORDS;
    if (index >= read_frame.lines * LINE_WORDS) begin
      fail("fm", $sformatf("read of %05h is outside %s", address, frame_name(read_frame)));
    end else if (index != next_index[segment]) begin
      fail("fm", $sformatf("read of %05h (line %0d segment %0d word %0d) out of order, expected word %0d of line %0d",
                           address, index / LINE_WORDS, segment, index % SEGMENT_WORDS,
                           next_index[segment] % SEGMENT_WORDS, next_index[segment] / LINE_WORDS));
    end else begin
      next_index[segment] += (index % SEGMENT_WORDS == SEGMENT_WORDS - 1) ? LINE_WORDS - SEGMENT_WORDS + 1 : 1;
    end
    if (tag != read_frame.serial) begin
      fail("fm", $sformatf("decoder frame showing %s read line %0d from %s", frame_name(read_frame), index / LINE_WORDS,
                           tag == -1 ? "unwritten memory" : $sformatf("frame %0d", tag)));
    end

    read_count++;
    if (read_count == read_frame.lines * LINE_WORDS) reading = 0;
  endfunction

  // CYCLE
  always @(posedge clk) begin
    bit write_now;
    bit read_now;

    edge_count++;
    write_now = fm_wr_valid && fm_wr_ready && rst_n;
    read_now = fm_rd_valid && fm_rd_ready && rst_n;

    if (!rst_n) begin
      reading = 0;
      written.delete();
      written_count.delete();
      held_write = 0;
      held_read = 0;
    end else begin
      if (held_write && (!fm_wr_valid || fm_wr_addr != held_write_addr || fm_wr_data != held_write_data))
        fail("fm", "write request changed or withdrawn before it was accepted");
      if (held_read && (!fm_rd_valid || fm_rd_addr != held_read_addr))
        fail("fm", "read request changed or withdrawn before it was accepted");
    end

    if (write_now && read_now && fm_wr_addr == fm_rd_addr)
      fail("fm", $sformatf("read and write of %05h accepted in the same cycle", fm_rd_addr));
    if (write_now) begin
      if (verbose && writes_total % 87 == 0) trace($sformatf("write %0d to %05h", writes_total, fm_wr_addr));
      writes_total++;
      take_write(int'(fm_wr_addr), fm_wr_data);
    end
    if (read_now) begin
      reads_total++;
      take_read(int'(fm_rd_addr));
    end

    held_write = fm_wr_valid && !fm_wr_ready && rst_n;
    held_write_addr = fm_wr_addr;
    held_write_data = fm_wr_data;
    held_read = fm_rd_valid && !fm_rd_ready && rst_n;
    held_read_addr = fm_rd_addr;

    // Returns keep coming through a codec reset, as from a controller that knows nothing of it.
    if (returns.size() > 0 && returns[0].due == edge_count + 1) begin
      fm_rd_data_valid <= 1;
      fm_rd_data <= returns[0].data;
      void'(returns.pop_front());
    end else begin
      fm_rd_data_valid <= 0;
      fm_rd_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    outstanding = returns.size();

    fm_wr_ready <= $urandom_range(99) < write_ready_percent;
    fm_rd_ready <= $urandom_range(99) < read_ready_percent;
    progress <= write_now || read_now;
  end

endmodule
