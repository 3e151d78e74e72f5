module mce_vsel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         begin_frame,
  input  logic [31:0]  vec_base,
  input  logic [10:0]  vec_pitch,
  input  logic [6:0]   width,
  input  logic [9:0]   height,
  input  logic [13:0]  smooth_sad,

  input  logic         win_valid,
  output logic         win_ack,
  input  logic [13:0]  fwd_sad,
  input  logic         fwd_nonzero,
  input  logic [5:0]   fwd_dy,
  input  logic [6:0]   fwd_dx,
  input  logic [13:0]  bwd_sad,
  input  logic         bwd_nonzero,
  input  logic [5:0]   bwd_dy,
  input  logic [6:0]   bwd_dx,

  output logic         vec_req_valid,
  input  logic         vec_req_ready,
  output logic [34:0]  vec_req_addr,
  output logic [7:0]   vec_req_len,
  output logic         vec_dat_valid,
  input  logic         vec_dat_ready,
  output logic [255:0] vec_dat_data,
  output logic [31:0]  vec_dat_strb,
  input  logic         vec_bdone,

  output logic         block_done,
  output logic         beat_pending,
  output logic         frame_written
);

  typedef enum logic [3:0] {
    SELECT_WAIT,
    SELECT_CHOOSE,
    SELECT_ROW,
    SELECT_SPREAD,
    SELECT_NARROW,
    SELECT_CLAMP_LOW,
    SELECT_CLAMP_HIGH,
    SELECT_STORE,
    SELECT_FLUSH,
    SELECT_END
  } select_state_t;

  select_state_t state;
  logic [2:0]    step;

  // frame descriptor
  logic        desc_clk;
  logic [34:0] vec_origin;
  logic [10:0] pitch;
  logic [6:0]  last_column;
  logic [6:0]  last_block_row;
  logic [13:0] threshold;

  mce_clock_gate u_desc_gate (.clk(clk), .en(begin_frame), .test_en(scan_en), .gclk(desc_clk));

  always_ff @(posedge desc_clk) begin
    vec_origin <= {vec_base, 3'b000};
    pitch <= vec_pitch;
    last_column <= width - 7'd1;
    last_block_row <= 7'((height - 10'd1) >> 3);
    threshold <= smooth_sad;
  end

  // winners of both directions
  logic        win_clk;
  logic [13:0] fwd_sad_q;
  logic        fwd_nonzero_q;
  logic [5:0]  fwd_dy_q;
  logic [6:0]  fwd_dx_q;
  logic [13:0] bwd_sad_q;
  logic        bwd_nonzero_q;
  logic [5:0]  bwd_dy_q;
  logic [6:0]  bwd_dx_q;

  assign win_ack = state == SELECT_WAIT && win_valid;

  mce_clock_gate u_win_gate (.clk(clk), .en(win_ack), .test_en(scan_en), .gclk(win_clk));

  always_ff @(posedge win_clk) begin
    fwd_sad_q <= fwd_sad;
    fwd_nonzero_q <= fwd_nonzero;
    fwd_dy_q <= fwd_dy;
    fwd_dx_q <= fwd_dx;
    bwd_sad_q <= bwd_sad;
    bwd_nonzero_q <= bwd_nonzero;
    bwd_dy_q <= bwd_dy;
    bwd_dx_q <= bwd_dx;
  end

  // chosen raw vector
  // A forward winner is a displacement into the previous frame, so its motion
  // is the negated vector.
  logic        choose_clk;
  logic        backward;
  logic [13:0] chosen_sad;
  logic [6:0]  raw_x;
  logic [5:0]  raw_y;
  logic        take_backward;

  assign take_backward = {bwd_sad_q, bwd_nonzero_q} < {fwd_sad_q, fwd_nonzero_q};

  mce_clock_gate u_choose_gate (.clk(clk), .en(state == SELECT_CHOOSE), .test_en(scan_en), .gclk(choose_clk));

  always_ff @(posedge choose_clk) begin
    backward <= take_backward;
    chosen_sad <= take_backward ? bwd_sad_q : fwd_sad_q;
    raw_x <= take_backward ? bwd_dx_q : -fwd_dx_q;
    raw_y <= take_backward ? bwd_dy_q : -fwd_dy_q;
  end

  // block position
  logic [6:0] column;
  logic [6:0] block_row;
  logic       frame_end;

  // row memories, ping-pong by block row
  logic        row_write;
  logic        row_read;
  logic [7:0]  row_read_addr;
  // the row word holds only the raw vector
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] row0_data;
  logic [31:0] row1_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] above_data;

  assign row_write = state == SELECT_ROW && step == 3'd0;
  assign row_read = state == SELECT_ROW && step <= 3'd2;
  assign row_read_addr = {1'b0, column} + {5'd0, step} - 8'd1;
  assign above_data = block_row[0] ? row0_data[12:0] : row1_data[12:0];

  mce_sram_256x32 u_row0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_en(row_read & block_row[0]),
    .rd_addr(row_read_addr),
    .wr_en(row_write & ~block_row[0]),
    .wr_addr({1'b0, column}),
    .wr_data({19'd0, raw_y, raw_x}),
    .rd_data(row0_data)
  );

  mce_sram_256x32 u_row1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_en(row_read & ~block_row[0]),
    .rd_addr(row_read_addr),
    .wr_en(row_write & block_row[0]),
    .wr_addr({1'b0, column}),
    .wr_data({19'd0, raw_y, raw_x}),
    .rd_data(row1_data)
  );

  // neighbours above, the own vector standing in at the frame edges
  logic       left_clk;
  logic       middle_clk;
  logic       right_clk;
  logic [6:0] left_x;
  logic [5:0] left_y;
  logic [6:0] middle_x;
  logic [5:0] middle_y;
  logic [6:0] right_x;
  logic [5:0] right_y;

  mce_clock_gate u_left_gate (.clk(clk), .en(state == SELECT_ROW && step == 3'd2), .test_en(scan_en), .gclk(left_clk));
  mce_clock_gate u_middle_gate (.clk(clk), .en(state == SELECT_ROW && step == 3'd3), .test_en(scan_en), .gclk(middle_clk));
  mce_clock_gate u_right_gate (.clk(clk), .en(state == SELECT_ROW && step == 3'd4), .test_en(scan_en), .gclk(right_clk));

  always_ff @(posedge left_clk) begin
    left_x <= (column == 7'd0) ? raw_x : above_data[6:0];
    left_y <= (column == 7'd0) ? raw_y : above_data[12:7];
  end

  always_ff @(posedge middle_clk) begin
    middle_x <= above_data[6:0];
    middle_y <= above_data[12:7];
  end

  always_ff @(posedge right_clk) begin
    right_x <= (column == last_column) ? raw_x : above_data[6:0];
    right_y <= (column == last_column) ? raw_y : above_data[12:7];
  end

  // median of (own, own, left, middle, right) is the own value clamped to
  // the range of the three neighbours
  function automatic logic less_x(logic [6:0] a, logic [6:0] b);
    return {~a[6], a[5:0]} < {~b[6], b[5:0]};
  endfunction

  function automatic logic less_y(logic [5:0] a, logic [5:0] b);
    return {~a[5], a[4:0]} < {~b[5], b[4:0]};
  endfunction

  logic       median_clk;
  logic [6:0] low_x;
  logic [6:0] high_x;
  logic [5:0] low_y;
  logic [5:0] high_y;
  logic [6:0] out_x;
  logic [5:0] out_y;
  logic       smooth;

  assign smooth = block_row != 7'd0 && chosen_sad > threshold;

  mce_clock_gate u_median_gate (
    .clk(clk),
    .en(state == SELECT_SPREAD || state == SELECT_NARROW || state == SELECT_CLAMP_LOW || state == SELECT_CLAMP_HIGH),
    .test_en(scan_en),
    .gclk(median_clk)
  );

  always_ff @(posedge median_clk) begin
    case (state)
      SELECT_SPREAD: begin
        low_x <= less_x(left_x, middle_x) ? left_x : middle_x;
        high_x <= less_x(left_x, middle_x) ? middle_x : left_x;
        low_y <= less_y(left_y, middle_y) ? left_y : middle_y;
        high_y <= less_y(left_y, middle_y) ? middle_y : left_y;
        out_x <= raw_x;
        out_y <= raw_y;
      end
      SELECT_NARROW: begin
        if (less_x(right_x, low_x))
          low_x <= right_x;
        if (less_x(high_x, right_x))
          high_x <= right_x;
        if (less_y(right_y, low_y))
          low_y <= right_y;
        if (less_y(high_y, right_y))
          high_y <= right_y;
      end
      SELECT_CLAMP_LOW: begin
        if (smooth && less_x(out_x, low_x))
          out_x <= low_x;
        if (smooth && less_y(out_y, low_y))
          out_y <= low_y;
      end
      default: begin
        if (smooth && less_x(high_x, out_x))
          out_x <= high_x;
        if (smooth && less_y(high_y, out_y))
          out_y <= high_y;
      end
    endcase
  end

  // vector beat
  logic        beat_clk;
  logic [2:0]  lane;
  logic        beat_full;
  logic        store;
  logic [20:0] row_offset;
  logic [20:0] beat_offset;
  logic [7:0]  outstanding;
  logic        beat_sent;

  assign lane = column[2:0];
  assign beat_full = lane == 3'd7 || column == last_column;
  assign store = state == SELECT_STORE && !beat_pending;
  assign vec_req_len = 8'd0;
  assign beat_pending = vec_req_valid | vec_dat_valid;
  assign beat_sent = vec_dat_valid & vec_dat_ready;

  mce_clock_gate u_beat_gate (.clk(clk), .en(store), .test_en(scan_en), .gclk(beat_clk));

  always_ff @(posedge beat_clk) begin
    beat_offset <= row_offset + 21'(column >> 3);
  end

  // one word register per lane, each loaded by its own gate
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clk;
    logic        slot_load;
    logic [31:0] word;

    assign slot_load = store & (lane == 3'(slot));

    mce_clock_gate u_slot_gate (.clk(clk), .en(slot_load), .test_en(scan_en), .gclk(slot_clk));

    always_ff @(posedge slot_clk) begin
      word <= {4'd0, backward, chosen_sad, out_y, out_x};
    end

    assign vec_dat_data[32*slot +: 32] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_dat_strb <= '0;
    end else if (beat_sent) begin
      vec_dat_strb <= '0;
    end else if (store) begin
      vec_dat_strb <= vec_dat_strb | (32'hf << (4 * lane));
    end
  end

  logic address_clk;

  mce_clock_gate u_address_gate (.clk(clk), .en(state == SELECT_FLUSH), .test_en(scan_en), .gclk(address_clk));

  always_ff @(posedge address_clk) begin
    vec_req_addr <= vec_origin + 35'(beat_offset);
  end

  // A beat is offered on the data port only after its request was taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_req_valid <= 1'b0;
      vec_dat_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      if (state == SELECT_FLUSH)
        vec_req_valid <= 1'b1;
      else if (vec_req_ready)
        vec_req_valid <= 1'b0;
      if (vec_req_valid && vec_req_ready)
        vec_dat_valid <= 1'b1;
      else if (vec_dat_ready)
        vec_dat_valid <= 1'b0;
      outstanding <= outstanding + {7'd0, vec_req_valid & vec_req_ready} - {7'd0, vec_bdone};
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n || begin_frame)
      frame_end <= 1'b0;
    else if (store && column == last_column && block_row == last_block_row)
      frame_end <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SELECT_WAIT;
      step <= '0;
      column <= '0;
      block_row <= '0;
      row_offset <= '0;
      block_done <= 1'b0;
      frame_written <= 1'b0;
    end else begin
      block_done <= 1'b0;
      if (begin_frame) begin
        state <= SELECT_WAIT;
        column <= '0;
        block_row <= '0;
        row_offset <= '0;
        frame_written <= 1'b0;
      end else begin
        case (state)
          SELECT_WAIT: begin
            if (win_valid)
              state <= SELECT_CHOOSE;
          end
          SELECT_CHOOSE: begin
            step <= '0;
            state <= SELECT_ROW;
          end
          SELECT_ROW: begin
            step <= step + 3'd1;
            if (step == 3'd4)
              state <= SELECT_SPREAD;
          end
          SELECT_SPREAD: state <= SELECT_NARROW;
          SELECT_NARROW: state <= SELECT_CLAMP_LOW;
          SELECT_CLAMP_LOW: state <= SELECT_CLAMP_HIGH;
          SELECT_CLAMP_HIGH: state <= SELECT_STORE;
          SELECT_STORE: begin
            if (store) begin
              block_done <= 1'b1;
              if (column == last_column) begin
                column <= '0;
                block_row <= block_row + 7'd1;
                row_offset <= row_offset + 21'(pitch);
              end else begin
                column <= column + 7'd1;
              end
              state <= beat_full ? SELECT_FLUSH : SELECT_WAIT;
            end
          end
          SELECT_FLUSH: begin
            state <= frame_end ? SELECT_END : SELECT_WAIT;
          end
          default: begin
            if (!beat_pending && outstanding == 8'd0)
              frame_written <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
