module mce_est_seq #(parameter int LANES = 4) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic [31:0]          cur_base,
  input  logic [31:0]          prev_base,
  input  logic [31:0]          next_base,
  input  logic [10:0]          luma_pitch,
  input  logic [6:0]           width,
  input  logic [9:0]           height,
  output logic                 busy,
  output logic                 done,

  output logic                 cur_req_valid,
  input  logic                 cur_req_ready,
  output logic [34:0]          cur_req_addr,
  output logic [7:0]           cur_req_len,
  input  logic                 cur_rsp_valid,
  output logic                 cur_rsp_ready,
  output logic                 next_load,
  output logic [2:0]           next_row,
  output logic [1:0]           next_lane,

  output logic                 ref_req_valid,
  input  logic                 ref_req_ready,
  output logic [34:0]          ref_req_addr,
  output logic [7:0]           ref_req_len,
  input  logic                 ref_rsp_valid,
  input  logic                 ref_rsp_ready,
  output logic                 refill_dir,
  output logic [2:0]           refill_bank,
  output logic [2:0]           refill_field,
  output logic [1:0]           refill_slot,
  output logic                 refill_last,
  input  logic [1:0]           chunk_done,

  output logic                 read_en,
  output logic                 read_dir,
  output logic [2:0]           read_field,
  output logic [2:0]           read_phase,
  output logic [1:0]           read_slot,
  output logic [1:0]           read_col,

  output logic                 run,
  output logic                 row_load,
  output logic [LANES+13:0]    insert_sel,
  output logic                 stage_load,
  output logic                 block_load,
  output logic                 block_rotate,
  output logic [LANES-1:0]     tag_valid,
  output logic [LANES-1:0]     tag_nonzero,
  output logic                 tag_first,
  output logic                 tag_last,
  output logic                 tag_dir,
  output logic [5:0]           tag_dy,
  output logic [6:0]           tag_dx,

  input  logic                 vsel_block_done,
  input  logic                 vsel_beat_pending,
  input  logic                 vsel_frame_written
);

  localparam int ROW_CYCLES = (65 + LANES - 1) / LANES;
  localparam int POSITIONS = LANES + 14;
  localparam int NO_WORD = 15;

  // sweep schedule
  // Word w of a dy row (8 pixels of 8 rows) must sit in the window register
  // by sweep cycle need_cycle(w). Reads are issued three table cycles
  // ahead. Words 0 and 1 of every row, and words needed in the first two
  // cycles, are read during the row before. Word 0 waits in the staging
  // register, and both are loaded in the last cycle of that row.
  function automatic int need_cycle(int word);
    return (word < 2) ? 0 : (8 * word - 7) / LANES;
  endfunction

  function automatic int stage_read_cycle();
    int found;
    found = 0;
    for (int t = 0; t <= ROW_CYCLES - 4; t++) begin
      logic used;
      used = 1'b0;
      for (int w = 2; w <= 8; w++)
        if (need_cycle(w) >= 3 && need_cycle(w) - 3 == t)
          used = 1'b1;
      if (!used)
        found = t;
    end
    return found;
  endfunction

  localparam int STAGE_READ = stage_read_cycle();

  // per cycle: {next row, word}
  function automatic logic [ROW_CYCLES*5-1:0] read_table();
    logic [ROW_CYCLES*5-1:0] table_bits;
    for (int t = 0; t < ROW_CYCLES; t++) begin
      table_bits[5*t +: 5] = {1'b0, 4'(NO_WORD)};
      for (int w = 2; w <= 8; w++) begin
        if (need_cycle(w) >= 3 && need_cycle(w) - 3 == t)
          table_bits[5*t +: 5] = {1'b0, 4'(w)};
        if (need_cycle(w) < 3 && ROW_CYCLES + need_cycle(w) - 3 == t)
          table_bits[5*t +: 5] = {1'b1, 4'(w)};
      end
      if (t == ROW_CYCLES - 3)
        table_bits[5*t +: 5] = {1'b1, 4'd1};
      if (t == STAGE_READ)
        table_bits[5*t +: 5] = {1'b1, 4'd0};
    end
    return table_bits;
  endfunction

  function automatic logic [ROW_CYCLES*POSITIONS-1:0] insert_table();
    logic [ROW_CYCLES*POSITIONS-1:0] table_bits;
    table_bits = '0;
    for (int w = 2; w <= 8; w++)
      table_bits[POSITIONS * (need_cycle(w) - 1) + 8 * w - LANES * need_cycle(w)] = 1'b1;
    table_bits[POSITIONS * (ROW_CYCLES - 1) + 8] = 1'b1;
    return table_bits;
  endfunction

  localparam logic [ROW_CYCLES*5-1:0] READ_TABLE = read_table();
  localparam logic [ROW_CYCLES*POSITIONS-1:0] INSERT_TABLE = insert_table();

  // descriptor
  logic        desc_clk;
  logic [34:0] cur_origin;
  logic [34:0] prev_origin;
  logic [34:0] next_origin;
  logic [10:0] pitch;
  logic [20:0] pitch8;
  logic [9:0]  last_line;
  logic [9:0]  last_row;
  logic [6:0]  last_block_row;
  logic [6:0]  last_column;
  logic [4:0]  last_chunk;
  logic [4:0]  chunks;
  logic [9:0]  row_limit;
  logic        begin_frame;
  logic [9:0]  first_final;

  assign begin_frame = start & ~busy;

  // the first chunk row ends at line 23 or at the frame bottom, taken from
  // the port because the descriptor registers load in the same cycle
  assign first_final = (height > 10'd24) ? 10'd23 : (height - 10'd1) | 10'd7;

  mce_clock_gate u_desc_gate (.clk(clk), .en(begin_frame), .test_en(scan_en), .gclk(desc_clk));

  always_ff @(posedge desc_clk) begin
    cur_origin <= {cur_base, 3'b000};
    prev_origin <= {prev_base, 3'b000};
    next_origin <= {next_base, 3'b000};
    pitch <= luma_pitch;
    last_line <= height - 10'd1;
    last_column <= width - 7'd1;
    chunks <= 5'((width - 7'd1) >> 2) + 5'd1;
    row_limit <= ((height - 10'd1) & ~10'd7) + 10'd16;
  end

  // derived descriptor fields
  assign pitch8 = {7'd0, pitch, 3'b000};
  assign last_row = last_line | 10'd7;
  assign last_block_row = last_line[9:3];
  assign last_chunk = last_column[6:2];

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy & vsel_frame_written;
      if (begin_frame)
        busy <= 1'b1;
      else if (vsel_frame_written)
        busy <= 1'b0;
    end
  end

  assign run = busy;

  // row descriptors
  typedef struct packed {
    logic        real_row;
    logic        dir;
    logic [5:0]  index;
    logic [6:0]  column;
    logic [2:0]  field;
    logic [1:0]  slot;
    logic        row_valid;
    logic [6:0]  x_low;
    logic [6:0]  x_high;
  } row_t;

  row_t        row_cur;
  row_t        row_next;
  logic [10:0] next_chunk_min;
  logic [4:0]  cycle;
  logic        slot_end;
  logic        decide;

  assign slot_end = cycle == 5'(ROW_CYCLES - 1);
  assign decide = busy && cycle == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle <= '0;
    else if (begin_frame)
      cycle <= 5'd1;
    else if (busy)
      cycle <= slot_end ? 5'd0 : cycle + 5'd1;
  end

  // row generator
  logic [6:0]  gen_column;
  logic [6:0]  gen_row;
  logic        gen_dir;
  logic [5:0]  gen_index;
  logic        gen_done;
  logic [10:0] gen_chunk_base;
  logic [10:0] gen_chunk_min;
  logic [10:0] gen_chunk_max;
  logic [9:0]  gen_line;
  logic [6:0]  gen_x_low;
  logic [6:0]  gen_x_high;
  logic [6:0]  gen_remain;
  logic [1:0]  gen_slot;
  logic [1:0]  inflight;
  logic [10:0] fwd_chunks;
  logic [10:0] bwd_chunks;
  logic        next_full;
  logic        gen_ready;
  logic        gen_block_start;
  logic        gen_clk;

  assign gen_block_start = ~gen_dir & gen_index == 6'd0;
  assign gen_ready = ~gen_done
                   & (gen_index != 6'd0
                      | ((gen_dir ? bwd_chunks : fwd_chunks) > gen_chunk_max
                         & (gen_dir | (next_full & inflight < 2'd2 & ~vsel_beat_pending))));

  mce_clock_gate u_gen_gate (.clk(clk), .en(begin_frame | (decide & gen_ready)), .test_en(scan_en), .gclk(gen_clk));

  always_ff @(posedge gen_clk) begin
    if (begin_frame) begin
      gen_column <= '0;
      gen_row <= '0;
      gen_dir <= 1'b0;
      gen_index <= '0;
      gen_done <= 1'b0;
      gen_chunk_base <= '0;
    end else if (gen_index != 6'd32) begin
      gen_index <= gen_index + 6'd1;
    end else if (!gen_dir) begin
      gen_dir <= 1'b1;
      gen_index <= '0;
    end else begin
      gen_dir <= 1'b0;
      gen_index <= '0;
      if (gen_column != last_column) begin
        gen_column <= gen_column + 7'd1;
      end else begin
        gen_column <= '0;
        if (gen_row == last_block_row) begin
          gen_done <= 1'b1;
        end else begin
          gen_row <= gen_row + 7'd1;
          gen_chunk_base <= gen_chunk_base + 11'(chunks);
        end
      end
    end
  end

  // generator figures, two stages behind the generator, which moves at most
  // once a row
  always_ff @(posedge clk) begin
    gen_line <= {gen_row[6:0], 3'b000} + {4'd0, gen_index};
    gen_remain <= last_column - gen_column;
    gen_x_low <= (gen_column >= 7'd4) ? -7'sd32 : -{gen_column[3:0], 3'b000};
    gen_x_high <= (gen_remain >= 7'd4) ? 7'd32 : {gen_remain[3:0], 3'b000};
    gen_slot <= gen_chunk_base[1:0] + gen_column[3:2] - 2'd1;
    gen_chunk_max <= gen_chunk_base + ((5'(gen_column >> 2) >= last_chunk) ? 11'(last_chunk) : 11'(gen_column >> 2) + 11'd1);
    gen_chunk_min <= gen_chunk_base + ((gen_column >= 7'd4) ? 11'(gen_column >> 2) - 11'd1 : 11'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_cur <= '0;
      row_next <= '0;
      next_chunk_min <= '0;
      inflight <= '0;
    end else begin
      if (decide) begin
        row_next.real_row <= gen_ready;
        row_next.dir <= gen_dir;
        row_next.index <= gen_index;
        row_next.column <= gen_column;
        row_next.field <= gen_row[2:0] - 3'd2;
        row_next.slot <= gen_slot;
        row_next.row_valid <= gen_line >= 10'd16 && gen_line <= row_limit;
        row_next.x_low <= gen_x_low;
        row_next.x_high <= gen_x_high;
        next_chunk_min <= gen_chunk_min;
      end else if (slot_end) begin
        row_cur <= row_next;
        row_next.real_row <= 1'b0;
      end
      if (begin_frame)
        inflight <= '0;
      else
        inflight <= inflight + {1'b0, decide & gen_ready & gen_block_start} - {1'b0, vsel_block_done};
    end
  end

  // the banks of a chunk slot are rewritten only once no block being read needs them
  logic [10:0] read_chunk_min;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_frame)
      read_chunk_min <= '0;
    else if (slot_end && row_next.real_row && !row_next.dir && row_next.index == 6'd0)
      read_chunk_min <= next_chunk_min;
  end

  function automatic logic [6:0] offset_binary(logic [6:0] value);
    return {~value[6], value[5:0]};
  endfunction

  // sweep outputs, one cycle after the table lookup
  logic [4:0] read_entry;
  logic       read_real;
  logic       read_row_dir;
  logic [5:0] read_index;
  logic [1:0] read_column;
  logic [2:0] read_row_field;
  logic [1:0] read_row_slot;
  logic [3:0] read_word;
  logic [3:0] read_offset;
  logic [6:0] cycle_dx;

  assign read_entry = READ_TABLE[5*cycle +: 5];
  assign read_real = read_entry[4] ? row_next.real_row : row_cur.real_row;
  assign read_row_dir = read_entry[4] ? row_next.dir : row_cur.dir;
  assign read_index = read_entry[4] ? row_next.index : row_cur.index;
  assign read_column = read_entry[4] ? row_next.column[1:0] : row_cur.column[1:0];
  assign read_row_field = read_entry[4] ? row_next.field : row_cur.field;
  assign read_row_slot = read_entry[4] ? row_next.slot : row_cur.slot;
  assign read_word = read_entry[3:0];
  assign read_offset = {2'b00, read_column} + read_word;
  assign cycle_dx = 7'(LANES * cycle) - 7'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      row_load <= 1'b0;
      insert_sel <= '0;
      stage_load <= 1'b0;
      block_load <= 1'b0;
      block_rotate <= 1'b0;
      tag_valid <= '0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
    end else begin
      read_en <= busy && read_word != 4'(NO_WORD) && read_real;
      row_load <= busy && slot_end;
      insert_sel <= busy ? INSERT_TABLE[POSITIONS*cycle +: POSITIONS] : '0;
      stage_load <= busy && cycle == 5'(STAGE_READ + 2) && row_next.real_row;
      block_load <= busy && slot_end && row_next.real_row && !row_next.dir && row_next.index == 6'd0;
      block_rotate <= busy && slot_end && row_next.real_row && row_next.index != 6'd0;
      for (int k = 0; k < LANES; k++)
        tag_valid[k] <= row_cur.real_row && row_cur.row_valid
                      && offset_binary(cycle_dx + 7'(k)) >= offset_binary(row_cur.x_low)
                      && offset_binary(cycle_dx + 7'(k)) <= offset_binary(row_cur.x_high);
      tag_first <= row_cur.real_row && row_cur.index == 6'd0 && cycle == 5'd0;
      tag_last <= row_cur.real_row && row_cur.index == 6'd32 && slot_end;
    end
  end

  always_ff @(posedge clk) begin
    read_dir <= read_row_dir;
    read_field <= read_row_field + read_index[5:3];
    read_phase <= read_index[2:0];
    read_slot <= read_row_slot + read_offset[3:2];
    read_col <= read_offset[1:0];
    for (int k = 0; k < LANES; k++)
      tag_nonzero[k] <= row_cur.index != 6'd16 || cycle_dx + 7'(k) != 7'd0;
    tag_dir <= row_cur.dir;
    tag_dy <= row_cur.index - 6'd16;
    tag_dx <= cycle_dx;
  end

  // current block fetch
  typedef enum logic [1:0] {NEXT_FREE, NEXT_FETCH, NEXT_FULL} next_state_t;

  next_state_t next_state;
  logic [6:0]  fetch_column;
  logic [6:0]  fetch_row;
  logic        fetch_done;
  logic [9:0]  fetch_line;
  logic [3:0]  fetch_issued;
  logic [3:0]  fetch_received;
  logic [20:0] fetch_offset;
  logic [20:0] fetch_row_offset;
  logic [1:0]  fetch_lane;
  logic        fetch_issue;
  logic        fetch_clk;

  assign next_full = next_state == NEXT_FULL;
  assign fetch_issue = next_state == NEXT_FETCH && fetch_issued != 4'd8 && (!cur_req_valid || cur_req_ready);
  assign cur_rsp_ready = busy;
  assign cur_req_len = 8'd0;
  assign next_load = cur_rsp_valid & busy;
  assign next_row = fetch_received[2:0];
  assign next_lane = fetch_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_state <= NEXT_FREE;
      cur_req_valid <= 1'b0;
      fetch_received <= '0;
    end else begin
      if (fetch_issue)
        cur_req_valid <= 1'b1;
      else if (cur_req_ready)
        cur_req_valid <= 1'b0;
      if (begin_frame) begin
        next_state <= NEXT_FREE;
      end else begin
        case (next_state)
          NEXT_FREE: begin
            fetch_received <= '0;
            if (busy && !fetch_done)
              next_state <= NEXT_FETCH;
          end
          NEXT_FETCH: begin
            if (next_load) begin
              fetch_received <= fetch_received + 4'd1;
              if (fetch_received == 4'd7)
                next_state <= NEXT_FULL;
            end
          end
          default: begin
            if (block_load)
              next_state <= NEXT_FREE;
          end
        endcase
      end
    end
  end

  mce_clock_gate u_fetch_gate (
    .clk(clk),
    .en(begin_frame | fetch_issue | (next_state == NEXT_FREE)),
    .test_en(scan_en),
    .gclk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (begin_frame) begin
      fetch_column <= '0;
      fetch_row <= '0;
      fetch_done <= 1'b0;
      fetch_row_offset <= '0;
    end else if (next_state == NEXT_FREE) begin
      fetch_issued <= '0;
      fetch_line <= {fetch_row[6:0], 3'b000};
      fetch_offset <= fetch_row_offset + 21'(fetch_column >> 2);
      fetch_lane <= fetch_column[1:0];
    end else begin
      cur_req_addr <= cur_origin + 35'(fetch_offset);
      fetch_issued <= fetch_issued + 4'd1;
      fetch_line <= fetch_line + 10'd1;
      if (fetch_line < last_line)
        fetch_offset <= fetch_offset + 21'(pitch);
      if (fetch_issued == 4'd7) begin
        if (fetch_column != last_column) begin
          fetch_column <= fetch_column + 7'd1;
        end else begin
          fetch_column <= '0;
          if (fetch_row == last_block_row)
            fetch_done <= 1'b1;
          fetch_row <= fetch_row + 7'd1;
          fetch_row_offset <= fetch_row_offset + pitch8;
        end
      end
    end
  end

  // refill requests
  // Chunks go in sequence, rows max(0, 8 by - 16) to min(last row, 8 by + 23),
  // first the forward reference, then the backward one.
  logic [6:0]  fill_row;
  logic [4:0]  fill_chunk;
  logic        fill_dir;
  logic [9:0]  fill_line;
  logic [9:0]  fill_first;
  logic [9:0]  fill_final;
  logic [20:0] fill_offset;
  logic [20:0] fill_first_offset;
  logic [20:0] fill_row_offset;
  logic [10:0] fill_sequence;
  logic        fill_done;
  logic        fill_issue;
  logic        fill_clk;
  logic [9:0]  fill_next_final;

  assign fill_issue = busy && !fill_done && (!ref_req_valid || ref_req_ready)
                    && fill_sequence < read_chunk_min + 11'd4;
  assign ref_req_len = 8'd0;
  assign fill_next_final = ({fill_row, 3'b000} + 10'd31 > last_row) ? last_row : {fill_row, 3'b000} + 10'd31;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ref_req_valid <= 1'b0;
    else if (fill_issue)
      ref_req_valid <= 1'b1;
    else if (ref_req_ready)
      ref_req_valid <= 1'b0;
  end

  mce_clock_gate u_fill_gate (.clk(clk), .en(begin_frame | fill_issue), .test_en(scan_en), .gclk(fill_clk));

  always_ff @(posedge fill_clk) begin
    if (begin_frame) begin
      fill_row <= '0;
      fill_chunk <= '0;
      fill_dir <= 1'b0;
      fill_line <= '0;
      fill_first <= '0;
      fill_final <= first_final;
      fill_offset <= '0;
      fill_first_offset <= '0;
      fill_row_offset <= '0;
      fill_sequence <= '0;
      fill_done <= 1'b0;
    end else begin
      ref_req_addr <= (fill_dir ? next_origin : prev_origin) + 35'(fill_offset);
      if (fill_line != fill_final) begin
        fill_line <= fill_line + 10'd1;
        if (fill_line < last_line)
          fill_offset <= fill_offset + 21'(pitch);
      end else if (!fill_dir) begin
        fill_dir <= 1'b1;
        fill_line <= fill_first;
        fill_offset <= fill_first_offset + 21'(fill_chunk);
      end else begin
        fill_dir <= 1'b0;
        fill_sequence <= fill_sequence + 11'd1;
        if (fill_chunk != last_chunk) begin
          fill_chunk <= fill_chunk + 5'd1;
          fill_line <= fill_first;
          fill_offset <= fill_first_offset + 21'(fill_chunk) + 21'd1;
        end else if (fill_row == last_block_row) begin
          fill_done <= 1'b1;
        end else begin
          fill_row <= fill_row + 7'd1;
          fill_chunk <= '0;
          fill_row_offset <= fill_row_offset + pitch8;
          fill_final <= fill_next_final;
          if (fill_row != 7'd0) begin
            fill_line <= {fill_row, 3'b000} - 10'd8;
            fill_first <= {fill_row, 3'b000} - 10'd8;
            fill_offset <= fill_row_offset - pitch8;
            fill_first_offset <= fill_row_offset - pitch8;
          end else begin
            fill_line <= '0;
            fill_first <= '0;
            fill_offset <= '0;
            fill_first_offset <= '0;
          end
        end
      end
    end
  end

  // refill responses, walked in request order
  logic [6:0]  beat_row;
  logic [4:0]  beat_chunk;
  logic        beat_dir;
  logic [9:0]  beat_line;
  logic [9:0]  beat_first;
  logic [9:0]  beat_final;
  logic [1:0]  beat_slot;
  logic        beat_take;
  logic        beat_clk;
  logic [9:0]  beat_next_final;

  assign beat_take = ref_rsp_valid & ref_rsp_ready;
  assign beat_next_final = ({beat_row, 3'b000} + 10'd31 > last_row) ? last_row : {beat_row, 3'b000} + 10'd31;
  assign refill_dir = beat_dir;
  assign refill_bank = beat_line[2:0];
  assign refill_field = beat_line[5:3];
  assign refill_slot = beat_slot;
  assign refill_last = beat_line == beat_final;

  mce_clock_gate u_beat_gate (.clk(clk), .en(begin_frame | beat_take), .test_en(scan_en), .gclk(beat_clk));

  always_ff @(posedge beat_clk) begin
    if (begin_frame) begin
      beat_row <= '0;
      beat_chunk <= '0;
      beat_dir <= 1'b0;
      beat_line <= '0;
      beat_first <= '0;
      beat_final <= first_final;
      beat_slot <= '0;
    end else if (beat_line != beat_final) begin
      beat_line <= beat_line + 10'd1;
    end else if (!beat_dir) begin
      beat_dir <= 1'b1;
      beat_line <= beat_first;
    end else begin
      beat_dir <= 1'b0;
      beat_slot <= beat_slot + 2'd1;
      if (beat_chunk != last_chunk) begin
        beat_chunk <= beat_chunk + 5'd1;
        beat_line <= beat_first;
      end else begin
        beat_row <= beat_row + 7'd1;
        beat_chunk <= '0;
        beat_final <= beat_next_final;
        beat_line <= (beat_row != 7'd0) ? {beat_row, 3'b000} - 10'd8 : 10'd0;
        beat_first <= (beat_row != 7'd0) ? {beat_row, 3'b000} - 10'd8 : 10'd0;
      end
    end
  end

  // chunks written, per reference
  always_ff @(posedge clk) begin
    if (!rst_n || begin_frame) begin
      fwd_chunks <= '0;
      bwd_chunks <= '0;
    end else begin
      fwd_chunks <= fwd_chunks + {10'd0, chunk_done[0]};
      bwd_chunks <= bwd_chunks + {10'd0, chunk_done[1]};
    end
  end

endmodule
