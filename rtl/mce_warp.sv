module mce_warp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [13:0]      ring_written,
  output logic [13:0]      ring_released,
  input  logic             param_load,
  input  logic [2:0]       param_slot,
  input  logic [18:0]      param_data,
  input  logic [1:0]       ring_wr_valid,
  input  logic [1:0][7:0]  ring_wr_addr,
  input  logic [1:0][63:0] ring_wr_data,
  output logic [1:0]       ring_wr_grant,
  input  logic [13:0]      turn_read_done,
  input  logic [3:0]       stamp,
  output logic             pair_valid,
  output logic [15:0]      pair_data,
  output logic [3:0]       pair_tag
);

  // block parameter table, one entry a ring slot
  logic [7:0][18:0] param_table;

  for (genvar s = 0; s < 8; s++) begin : g_param
    logic entry_load;
    logic entry_clk;

    assign entry_load = param_load && param_slot == s[2:0];

    mce_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [18:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= param_data;
    end

    assign param_table[s] = entry;
  end

  // step sequence, 8 steps a row and 16 rows a block
  logic        active;
  logic        pre_read;
  logic [3:0]  row;
  logic [2:0]  step;
  logic [13:0] block;
  logic [2:0]  slot;
  logic [2:0]  offset;
  logic [2:0]  frac_x;
  logic [2:0]  frac_y;
  logic [4:0]  clamp_left;
  logic [4:0]  clamp_right;
  logic        last_step;
  logic        block_ready;
  logic        block_load;
  logic [18:0] next_param;

  assign block_ready = block != ring_written && block - turn_read_done < 14'd32;
  assign last_step = active && !pre_read && row == 4'd15 && step == 3'd7;
  assign block_load = (!active || last_step) && block_ready;
  assign next_param = param_table[block[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      active <= 1'b0;
      pre_read <= 1'b0;
      row <= 4'd0;
      step <= 3'd0;
      block <= 14'd0;
      ring_released <= 14'd0;
    end else begin
      if (last_step)
        ring_released <= ring_released + 14'd1;

      if (block_load) begin
        active <= 1'b1;
        pre_read <= next_param[18] & next_param[17];
        row <= 4'd0;
        step <= 3'd0;
        block <= block + 14'd1;
      end else if (last_step) begin
        active <= 1'b0;
      end else if (active && pre_read) begin
        pre_read <= 1'b0;
      end else if (active) begin
        step <= step + 3'd1;
        if (step == 3'd7)
          row <= row + 4'd1;
      end
    end
  end

  logic block_clk;

  mce_clock_gate u_block_gate (
    .clk     (clk),
    .en      (block_load),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    slot <= block[2:0];
    {offset, frac_x, frac_y, clamp_left, clamp_right} <= next_param;
  end

  // ring read schedule: each word of a row is read in the step that first needs it
  logic       offset_high;
  logic [2:0] step_mid;
  logic [2:0] step_high;
  logic       read_low;
  logic       read_mid;
  logic       read_high;
  logic       read_ahead;
  logic       read_now;
  logic [1:0] read_word;
  logic [3:0] read_row;
  logic [3:0] even_index;
  logic [3:0] odd_index;
  logic [4:0] even_word;
  logic [4:0] odd_word;

  assign offset_high = offset[2] & offset[1];
  assign step_mid = (3'd7 - offset) >> 1;
  assign step_high = 3'((4'd15 - {1'b0, offset}) >> 1);
  assign read_low = !offset_high && step == 3'd0;
  assign read_mid = step == step_mid;
  assign read_high = step == step_high;
  assign read_ahead = offset_high && step == 3'd7 && row != 4'd15;
  assign read_now = active && (pre_read || read_low || read_mid || read_high || read_ahead);
  assign read_word = pre_read ? 2'd0 : read_mid ? 2'd1 : read_high ? 2'd2 : 2'd0;
  assign read_row = read_ahead ? row + 4'd1 : row;
  assign even_index = 4'(({1'b0, read_row} + 5'd1) >> 1);
  assign odd_index = {1'b0, read_row[3:1]};
  assign even_word = {even_index, 1'b0} + {1'b0, even_index} + {3'd0, read_word};
  assign odd_word = {odd_index, 1'b0} + {1'b0, odd_index} + {3'd0, read_word};

  // source positions of the pair's three columns in the three-word window
  logic       pair_now;
  logic [2:0][4:0] position;

  assign pair_now = active && !pre_read;

  for (genvar e = 0; e < 3; e++) begin : g_position
    logic [4:0] column;
    logic [4:0] unclamped;

    assign column = {1'b0, step, 1'b0} + e[4:0];
    assign unclamped = {2'b00, offset} + column;

    always_comb begin
      if (column < clamp_left)
        position[e] = {unclamped[4:3], 3'b000};
      else if (column >= clamp_right)
        position[e] = {unclamped[4:3], 3'b111};
      else
        position[e] = unclamped;
    end
  end

  // read stage
  logic       read_q;
  logic [1:0] read_word_q;
  logic [7:0] even_addr_q;
  logic [7:0] odd_addr_q;
  logic       pair_q;
  logic       parity_q;
  logic [2:0][4:0] position_q;
  logic [2:0] frac_x_q;
  logic [2:0] frac_y_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      pair_q <= 1'b0;
    end else begin
      read_q <= read_now;
      pair_q <= pair_now;
    end
  end

  always_ff @(posedge clk) begin
    read_word_q <= read_word;
    even_addr_q <= {slot, even_word};
    odd_addr_q <= {slot, odd_word};
    parity_q <= row[0];
    position_q <= position;
    frac_x_q <= frac_x;
    frac_y_q <= frac_y;
  end

  // ring memories, reads first and writes in the other cycles
  logic [1:0][63:0] ring_data;

  assign ring_wr_grant = {2{!read_q}};

  mce_sram_256x64 u_ring_even (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (read_q),
    .rd_addr (even_addr_q),
    .wr_en   (ring_wr_valid[0] && !read_q),
    .wr_addr (ring_wr_addr[0]),
    .wr_data (ring_wr_data[0]),
    .rd_data (ring_data[0])
  );

  mce_sram_256x64 u_ring_odd (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (read_q),
    .rd_addr (odd_addr_q),
    .wr_en   (ring_wr_valid[1] && !read_q),
    .wr_addr (ring_wr_addr[1]),
    .wr_data (ring_wr_data[1]),
    .rd_data (ring_data[1])
  );

  // macro access stages
  logic       read_a;
  logic [1:0] read_word_a;
  logic       pair_a;
  logic       parity_a;
  logic [2:0][4:0] position_a;
  logic [2:0] frac_x_a;
  logic [2:0] frac_y_a;
  logic [3:0] tag_a;
  logic       read_m;
  logic [1:0] read_word_m;
  logic       pair_m;
  logic       parity_m;
  logic [2:0][4:0] position_m;
  logic [2:0] frac_x_m;
  logic [2:0] frac_y_m;
  logic [3:0] tag_m;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a <= 1'b0;
      pair_a <= 1'b0;
      read_m <= 1'b0;
      pair_m <= 1'b0;
    end else begin
      read_a <= read_q;
      pair_a <= pair_q;
      read_m <= read_a;
      pair_m <= pair_a;
    end
  end

  always_ff @(posedge clk) begin
    read_word_a <= read_word_q;
    parity_a <= parity_q;
    position_a <= position_q;
    frac_x_a <= frac_x_q;
    frac_y_a <= frac_y_q;
    tag_a <= stamp;
    read_word_m <= read_word_a;
    parity_m <= parity_a;
    position_m <= position_a;
    frac_x_m <= frac_x_a;
    frac_y_m <= frac_y_a;
    tag_m <= tag_a;
  end

  // select stage: a fresh word bypasses its held copy
  logic [1:0][2:0][63:0] held;
  logic [1:0][191:0] window;
  logic [191:0] top_window;
  logic [191:0] bottom_window;

  for (genvar p = 0; p < 2; p++) begin : g_hold
    for (genvar w = 0; w < 3; w++) begin : g_word
      logic fresh;
      logic held_clk;

      assign fresh = read_m && read_word_m == w[1:0];
      assign window[p][64*w +: 64] = fresh ? ring_data[p] : held[p][w];

      mce_clock_gate u_gate (
        .clk     (clk),
        .en      (fresh),
        .test_en (scan_en),
        .gclk    (held_clk)
      );

      always_ff @(posedge held_clk) begin
        held[p][w] <= ring_data[p];
      end
    end
  end

  assign top_window = parity_m ? window[1] : window[0];
  assign bottom_window = parity_m ? window[0] : window[1];

  logic [2:0][7:0] top_pixel;
  logic [2:0][7:0] bottom_pixel;

  for (genvar e = 0; e < 3; e++) begin : g_pick
    assign top_pixel[e] = top_window[{position_m[e], 3'b000} +: 8];
    assign bottom_pixel[e] = bottom_window[{position_m[e], 3'b000} +: 8];
  end

  logic       pair_s;
  logic [2:0][7:0] top_s;
  logic [2:0][7:0] bottom_s;
  logic [2:0] frac_x_s;
  logic [2:0] frac_y_s;
  logic [3:0] tag_s;
  logic       select_clk;

  mce_clock_gate u_select_gate (
    .clk     (clk),
    .en      (pair_m),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_s <= 1'b0;
    else
      pair_s <= pair_m;
  end

  always_ff @(posedge select_clk) begin
    top_s <= top_pixel;
    bottom_s <= bottom_pixel;
    frac_x_s <= frac_x_m;
    frac_y_s <= frac_y_m;
    tag_s <= tag_m;
  end

  // horizontal interpolation
  logic [3:0] weight_left;
  logic       pair_h;
  logic [1:0][10:0] top_h;
  logic [1:0][10:0] bottom_h;
  logic [2:0] frac_y_h;
  logic [3:0] tag_h;
  logic       horizontal_clk;

  assign weight_left = 4'd8 - {1'b0, frac_x_s};

  mce_clock_gate u_horizontal_gate (
    .clk     (clk),
    .en      (pair_s),
    .test_en (scan_en),
    .gclk    (horizontal_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_h <= 1'b0;
    else
      pair_h <= pair_s;
  end

  for (genvar e = 0; e < 2; e++) begin : g_horizontal
    always_ff @(posedge horizontal_clk) begin
      top_h[e] <= 11'(top_s[e] * weight_left) + 11'(top_s[e + 1] * frac_x_s);
      bottom_h[e] <= 11'(bottom_s[e] * weight_left) + 11'(bottom_s[e + 1] * frac_x_s);
    end
  end

  always_ff @(posedge horizontal_clk) begin
    frac_y_h <= frac_y_s;
    tag_h <= tag_s;
  end

  // vertical weights
  logic [3:0] weight_top;
  logic       pair_v;
  logic [1:0][13:0] top_v;
  logic [1:0][13:0] bottom_v;
  logic [3:0] tag_v;
  logic       vertical_clk;

  assign weight_top = 4'd8 - {1'b0, frac_y_h};

  mce_clock_gate u_vertical_gate (
    .clk     (clk),
    .en      (pair_h),
    .test_en (scan_en),
    .gclk    (vertical_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_v <= 1'b0;
    else
      pair_v <= pair_h;
  end

  for (genvar e = 0; e < 2; e++) begin : g_vertical
    always_ff @(posedge vertical_clk) begin
      top_v[e] <= 14'(top_h[e] * weight_top);
      bottom_v[e] <= 14'(bottom_h[e] * frac_y_h);
    end
  end

  always_ff @(posedge vertical_clk) begin
    tag_v <= tag_h;
  end

  // sum and round
  logic [1:0][13:0] sum;
  logic       output_clk;

  mce_clock_gate u_output_gate (
    .clk     (clk),
    .en      (pair_v),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= pair_v;
  end

  for (genvar e = 0; e < 2; e++) begin : g_round
    assign sum[e] = top_v[e] + bottom_v[e] + 14'd32;

    always_ff @(posedge output_clk) begin
      pair_data[8*e +: 8] <= sum[e][13:6];
    end
  end

  always_ff @(posedge output_clk) begin
    pair_tag <= tag_v;
  end

endmodule
