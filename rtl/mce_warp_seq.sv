module mce_warp_seq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             busy,
  input  logic [31:0]      vec_base,
  input  logic [31:0]      plane_base,
  input  logic [10:0]      plane_pitch,
  input  logic [10:0]      vec_pitch,
  input  logic [7:0]       t,
  input  logic [6:0]       width,
  input  logic [9:0]       height,
  output logic             tile_req_valid,
  input  logic             tile_req_ready,
  output logic [34:0]      tile_req_addr,
  output logic [7:0]       tile_req_len,
  input  logic             tile_rsp_valid,
  output logic             tile_rsp_ready,
  output logic             vrd_req_valid,
  input  logic             vrd_req_ready,
  output logic [34:0]      vrd_req_addr,
  output logic [7:0]       vrd_req_len,
  input  logic             vrd_rsp_valid,
  output logic             vrd_rsp_ready,
  input  logic [255:0]     rsp_data,
  input  logic             rsp_last,
  input  logic [13:0]      ring_released,
  output logic [13:0]      ring_written,
  output logic             param_load,
  output logic [2:0]       param_slot,
  output logic [18:0]      param_data,
  output logic [1:0]       ring_wr_valid,
  output logic [1:0][7:0]  ring_wr_addr,
  output logic [1:0][63:0] ring_wr_data,
  input  logic [1:0]       ring_wr_grant,
  output logic [13:0]      fetch_count,
  output logic             fetch_done
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_VECTOR,
    S_SCALE,
    S_NEGATE,
    S_ORIGIN,
    S_CLAMP,
    S_SPAN,
    S_ROW_OFFSET,
    S_ROW_BASE,
    S_SLOT,
    S_ISSUE
  } state_t;

  // frame geometry
  logic [6:0]  block_rows;
  logic [6:0]  last_bx;
  logic [6:0]  last_by;
  logic [3:0]  last_group;
  logic [7:0]  last_word;
  logic [10:0] last_row;
  logic [12:0] plane_columns;

  assign block_rows = 7'((height + 10'd7) >> 3);
  assign last_bx = width - 7'd1;
  assign last_by = block_rows - 7'd1;
  assign last_group = last_bx[6:3];
  assign last_word = {width, 1'b0} - 8'd1;
  assign last_row = {height, 1'b0} - 11'd1;
  assign plane_columns = {2'b00, width, 4'b0000};

  // vector beat requests
  logic [3:0]  vec_group;
  logic [6:0]  vec_row;
  logic        vec_requests_done;
  logic [1:0]  vec_credit;
  logic [34:0] vec_row_addr;
  logic [34:0] vec_addr;
  logic        vec_issue;
  logic        vec_row_end;
  logic        vec_pop;
  logic        vec_accept;

  assign vec_row_end = vec_group == last_group;
  assign vec_issue = busy && !vec_requests_done && vec_credit != 2'd0 && (!vrd_req_valid || vrd_req_ready);
  assign vrd_req_len = 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_req_valid <= 1'b0;
      vec_requests_done <= 1'b1;
      vec_credit <= 2'd0;
      vec_group <= 4'd0;
      vec_row <= 7'd0;
    end else if (start) begin
      vrd_req_valid <= 1'b0;
      vec_requests_done <= 1'b0;
      vec_credit <= 2'd2;
      vec_group <= 4'd0;
      vec_row <= 7'd0;
    end else begin
      if (vec_issue)
        vrd_req_valid <= 1'b1;
      else if (vrd_req_ready)
        vrd_req_valid <= 1'b0;

      if (vec_issue && vec_row_end) begin
        vec_group <= 4'd0;
        vec_row <= vec_row + 7'd1;
        if (vec_row == last_by)
          vec_requests_done <= 1'b1;
      end else if (vec_issue) begin
        vec_group <= vec_group + 4'd1;
      end

      vec_credit <= vec_credit - {1'b0, vec_issue} + {1'b0, vec_pop};
    end
  end

  logic vec_addr_load;
  logic vec_addr_clk;

  assign vec_addr_load = start || vec_issue;

  mce_clock_gate u_vec_addr_gate (
    .clk     (clk),
    .en      (vec_addr_load),
    .test_en (scan_en),
    .gclk    (vec_addr_clk)
  );

  always_ff @(posedge vec_addr_clk) begin
    if (start) begin
      vec_row_addr <= {vec_base, 3'b000};
      vec_addr <= {vec_base, 3'b000};
    end else begin
      vrd_req_addr <= vec_addr;
      if (vec_row_end) begin
        vec_row_addr <= vec_row_addr + {24'd0, vec_pitch};
        vec_addr <= vec_row_addr + {24'd0, vec_pitch};
      end else begin
        vec_addr <= vec_addr + 35'd1;
      end
    end
  end

  // vector beat buffer, two beats of eight vectors
  logic [1:0]        vec_full;
  logic              vec_write_ptr;
  logic              vec_read_ptr;
  logic [1:0][103:0] vec_entry;

  assign vrd_rsp_ready = busy;
  assign vec_accept = vrd_rsp_valid && vrd_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      vec_full <= 2'b00;
      vec_write_ptr <= 1'b0;
      vec_read_ptr <= 1'b0;
    end else begin
      if (vec_accept) begin
        vec_full[vec_write_ptr] <= 1'b1;
        vec_write_ptr <= !vec_write_ptr;
      end
      if (vec_pop) begin
        vec_full[vec_read_ptr] <= 1'b0;
        vec_read_ptr <= !vec_read_ptr;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_vec_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = vec_accept && vec_write_ptr == e[0];

    mce_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [103:0] entry;

    for (genvar v = 0; v < 8; v++) begin : g_vector
      always_ff @(posedge entry_clk) begin
        entry[13*v +: 13] <= rsp_data[32*v +: 13];
      end
    end

    assign vec_entry[e] = entry;
  end

  // block walk
  state_t      state;
  logic [6:0]  bx;
  logic [6:0]  by;
  logic [3:0]  step_count;
  logic [4:0]  tile_row;
  logic        piece;
  logic        last_block;
  logic        slot_free;
  logic        issue_slot;
  logic        row_done;
  logic        block_done;
  logic [12:0] vector_word;

  assign last_block = bx == last_bx && by == last_by;
  assign slot_free = fetch_count - ring_released < 14'd8;
  assign issue_slot = !tile_req_valid || tile_req_ready;
  assign vector_word = vec_entry[vec_read_ptr][13*bx[2:0] +: 13];
  assign vec_pop = state == S_VECTOR && vec_full[vec_read_ptr] && (bx[2:0] == 3'd7 || bx == last_bx);

  // span registers
  logic [22:0] product_a;
  logic [22:0] multiplicand_a;
  logic [15:0] product_b;
  logic [15:0] multiplicand_b;
  logic [10:0] multiplier;
  logic [11:0] shift_x;
  logic [11:0] shift_y;
  logic [12:0] origin_x;
  logic [12:0] origin_y;
  logic [2:0]  frac_x;
  logic [2:0]  frac_y;
  logic [7:0]  word_low;
  logic [7:0]  word_mid;
  logic [7:0]  word_high;
  logic [4:0]  clamp_left;
  logic [12:0] right_distance;
  logic [10:0] first_row;
  logic [4:0]  clamp_right;
  logic        two_beats;
  logic [2:0]  word_beat;
  logic [5:0]  word_lane;
  logic [34:0] row_addr;
  logic [12:0] source_row;
  logic        page_cross;
  logic        row_step;

  assign page_cross = two_beats && row_addr[6:0] == 7'h7f;
  assign row_step = !source_row[12] && source_row < {2'b00, last_row};
  assign row_done = state == S_ISSUE && issue_slot && !(page_cross && !piece);
  assign block_done = row_done && tile_row == 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      bx <= 7'd0;
      by <= 7'd0;
      fetch_count <= 14'd0;
      fetch_done <= 1'b0;
      step_count <= 4'd0;
      tile_row <= 5'd0;
      piece <= 1'b0;
      tile_req_valid <= 1'b0;
    end else if (start) begin
      state <= S_VECTOR;
      bx <= 7'd0;
      by <= 7'd0;
      fetch_count <= 14'd0;
      fetch_done <= 1'b0;
      tile_req_valid <= 1'b0;
    end else begin
      if (state == S_ISSUE && issue_slot)
        tile_req_valid <= 1'b1;
      else if (tile_req_ready)
        tile_req_valid <= 1'b0;

      case (state)
        S_VECTOR: begin
          step_count <= 4'd0;
          if (vec_full[vec_read_ptr])
            state <= S_SCALE;
        end
        S_SCALE: begin
          step_count <= step_count + 4'd1;
          if (step_count == 4'd7)
            state <= S_NEGATE;
        end
        S_NEGATE: state <= S_ORIGIN;
        S_ORIGIN: state <= S_CLAMP;
        S_CLAMP: state <= S_SPAN;
        S_SPAN: begin
          step_count <= 4'd0;
          state <= S_ROW_OFFSET;
        end
        S_ROW_OFFSET: begin
          step_count <= step_count + 4'd1;
          if (step_count == 4'd10)
            state <= S_ROW_BASE;
        end
        S_ROW_BASE: begin
          tile_row <= 5'd0;
          piece <= 1'b0;
          state <= S_SLOT;
        end
        S_SLOT: begin
          if (slot_free)
            state <= S_ISSUE;
        end
        S_ISSUE: begin
          if (issue_slot) begin
            if (page_cross && !piece) begin
              piece <= 1'b1;
            end else begin
              piece <= 1'b0;
              tile_row <= tile_row + 5'd1;
            end
          end
          if (block_done) begin
            fetch_count <= fetch_count + 14'd1;
            if (last_block) begin
              fetch_done <= 1'b1;
              state <= S_IDLE;
            end else begin
              state <= S_VECTOR;
            end
            if (bx == last_bx) begin
              bx <= 7'd0;
              by <= by + 7'd1;
            end else begin
              bx <= bx + 7'd1;
            end
          end
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  // serial multiplier, motion by time then row by pitch
  logic multiply_load;
  logic multiply_clk;

  assign multiply_load = (state == S_VECTOR && vec_full[vec_read_ptr]) || state == S_SCALE || state == S_SPAN || state == S_ROW_OFFSET;

  mce_clock_gate u_multiply_gate (
    .clk     (clk),
    .en      (multiply_load),
    .test_en (scan_en),
    .gclk    (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (state == S_VECTOR) begin
      product_a <= 23'd0;
      product_b <= 16'd0;
      multiplicand_a <= {{16{vector_word[6]}}, vector_word[6:0]};
      multiplicand_b <= {{10{vector_word[12]}}, vector_word[12:7]};
      multiplier <= {3'b000, t};
    end else if (state == S_SPAN) begin
      product_a <= {17'd0, word_low[7:2]};
      multiplicand_a <= {12'd0, plane_pitch};
      multiplier <= first_row;
    end else begin
      if (multiplier[0])
        product_a <= product_a + multiplicand_a;
      if (multiplier[0])
        product_b <= product_b + multiplicand_b;
      multiplicand_a <= {multiplicand_a[21:0], 1'b0};
      multiplicand_b <= {multiplicand_b[14:0], 1'b0};
      multiplier <= {1'b0, multiplier[10:1]};
    end
  end

  // displacement and source origin
  logic        span_load;
  logic        span_clk;
  logic [9:0]  word_base;
  logic [9:0]  word_base_mid;
  logic [9:0]  word_base_high;
  logic [4:0]  origin_x_negated;

  assign span_load = state == S_NEGATE || state == S_ORIGIN || state == S_CLAMP || state == S_SPAN || state == S_ROW_BASE || row_done;
  assign word_base = origin_x[12:3];
  assign word_base_mid = word_base + 10'd1;
  assign word_base_high = word_base + 10'd2;
  assign origin_x_negated = 5'd0 - origin_x[4:0];

  mce_clock_gate u_span_gate (
    .clk     (clk),
    .en      (span_load),
    .test_en (scan_en),
    .gclk    (span_clk)
  );

  function automatic logic [7:0] clamp_word(input logic [9:0] word, input logic [7:0] last);
    if (word[9])
      clamp_word = 8'd0;
    else if (word[8] || word[7:0] > last)
      clamp_word = last;
    else
      clamp_word = word[7:0];
  endfunction

  always_ff @(posedge span_clk) begin
    case (state)
      S_NEGATE: begin
        // -((p + 8) >>> 4) is (7 - p) >>> 4
        shift_x <= 12'((16'd7 - product_a[15:0]) >> 4);
        shift_y <= 12'((16'd7 - product_b) >> 4);
      end
      S_ORIGIN: begin
        origin_x <= {2'b00, bx, 4'b0000} + {{4{shift_x[11]}}, shift_x[11:3]};
        origin_y <= {2'b00, by, 4'b0000} + {{4{shift_y[11]}}, shift_y[11:3]};
        frac_x <= shift_x[2:0];
        frac_y <= shift_y[2:0];
      end
      S_CLAMP: begin
        word_low <= clamp_word(word_base, last_word);
        word_mid <= clamp_word(word_base_mid, last_word);
        word_high <= clamp_word(word_base_high, last_word);
        if (!origin_x[12])
          clamp_left <= 5'd0;
        else if (origin_x < 13'h1ff0)
          clamp_left <= 5'd17;
        else
          clamp_left <= origin_x_negated;
        right_distance <= plane_columns - origin_x;
        if (origin_y[12])
          first_row <= 11'd0;
        else if (origin_y[11] || origin_y[10:0] > last_row)
          first_row <= last_row;
        else
          first_row <= origin_y[10:0];
        source_row <= origin_y;
      end
      S_SPAN: begin
        if (right_distance[12] || right_distance == 13'd0)
          clamp_right <= 5'd0;
        else if (right_distance > 13'd17)
          clamp_right <= 5'd17;
        else
          clamp_right <= right_distance[4:0];
        two_beats <= word_high[7:2] != word_low[7:2];
        word_beat <= {word_high[7:2] != word_low[7:2], word_mid[7:2] != word_low[7:2], 1'b0};
        word_lane <= {word_high[1:0], word_mid[1:0], word_low[1:0]};
      end
      S_ROW_BASE: begin
        row_addr <= {plane_base, 3'b000} + {12'd0, product_a};
      end
      default: begin
        if (row_step)
          row_addr <= row_addr + {24'd0, plane_pitch};
        source_row <= source_row + 13'd1;
      end
    endcase
  end

  logic request_clk;
  logic request_load;

  assign request_load = state == S_ISSUE && issue_slot;

  mce_clock_gate u_request_gate (
    .clk     (clk),
    .en      (request_load),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    tile_req_addr <= row_addr + {34'd0, piece};
    tile_req_len <= {7'd0, two_beats && !page_cross};
  end

  // block parameters for the resampler
  assign param_load = state == S_SLOT && slot_free;
  assign param_slot = fetch_count[2:0];
  assign param_data = {origin_x[2:0], frac_x, frac_y, clamp_left, clamp_right};

  // response layout table, one entry a ring slot
  logic [7:0][9:0] layout;

  for (genvar s = 0; s < 8; s++) begin : g_layout
    logic layout_load;
    logic layout_clk;

    assign layout_load = param_load && fetch_count[2:0] == s[2:0];

    mce_clock_gate u_gate (
      .clk     (clk),
      .en      (layout_load),
      .test_en (scan_en),
      .gclk    (layout_clk)
    );

    logic [9:0] entry;

    always_ff @(posedge layout_clk) begin
      entry <= {two_beats, word_beat, word_lane};
    end

    assign layout[s] = entry;
  end

  // tile responses into the ring write buffers
  logic [13:0] response_block;
  logic [4:0]  response_row;
  logic        response_beat;
  logic [9:0]  response_layout;
  logic        response_two;
  logic        response_parity;
  logic        tile_accept;
  logic [4:0]  row_word_base;
  logic [1:0][2:0] pending;
  logic [1:0][3:0] pending_block;
  logic [1:0][2:0][63:0] buffer_word;
  logic [1:0][2:0][7:0]  buffer_addr;

  assign response_layout = layout[response_block[2:0]];
  assign response_two = response_layout[9];
  assign response_parity = response_row[0];
  assign tile_rsp_ready = busy && (response_beat || pending[response_parity] == 3'b000);
  assign tile_accept = tile_rsp_valid && tile_rsp_ready;
  assign row_word_base = {response_row[4:1], 1'b0} + {1'b0, response_row[4:1]};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      response_block <= 14'd0;
      response_row <= 5'd0;
      response_beat <= 1'b0;
    end else if (tile_accept) begin
      if (response_two && !response_beat) begin
        response_beat <= 1'b1;
      end else begin
        response_beat <= 1'b0;
        if (response_row == 5'd16) begin
          response_row <= 5'd0;
          response_block <= response_block + 14'd1;
        end else begin
          response_row <= response_row + 5'd1;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_buffer
    logic [2:0] fill;
    logic [2:0] drain;
    logic       tag_clk;

    for (genvar i = 0; i < 3; i++) begin : g_word
      logic word_clk;

      assign fill[i] = tile_accept && response_parity == p[0] && response_layout[6 + i] == response_beat;

      mce_clock_gate u_gate (
        .clk     (clk),
        .en      (fill[i]),
        .test_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        buffer_word[p][i] <= rsp_data[64*response_layout[2*i +: 2] +: 64];
        buffer_addr[p][i] <= {response_block[2:0], row_word_base + i[4:0]};
      end
    end

    mce_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (|fill),
      .test_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      pending_block[p] <= response_block[3:0];
    end

    // lowest pending word first
    assign drain[0] = pending[p][0];
    assign drain[1] = pending[p][1] && !pending[p][0];
    assign drain[2] = pending[p][2] && pending[p][1:0] == 2'b00;

    always_ff @(posedge clk) begin
      if (!rst_n || start)
        pending[p] <= 3'b000;
      else
        pending[p] <= (pending[p] & ~(drain & {3{ring_wr_grant[p]}})) | fill;
    end

    assign ring_wr_valid[p] = pending[p] != 3'b000;
    assign ring_wr_addr[p] = drain[0] ? buffer_addr[p][0] : drain[1] ? buffer_addr[p][1] : buffer_addr[p][2];
    assign ring_wr_data[p] = drain[0] ? buffer_word[p][0] : drain[1] ? buffer_word[p][1] : buffer_word[p][2];
  end

  // a block is in the ring once all its beats are taken and its words written
  logic block_settled;

  assign block_settled = ring_written != response_block
    && (pending[0] == 3'b000 || pending_block[0] != ring_written[3:0])
    && (pending[1] == 3'b000 || pending_block[1] != ring_written[3:0]);

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      ring_written <= 14'd0;
    else if (block_settled)
      ring_written <= ring_written + 14'd1;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && vec_accept)
      assert (rsp_last);
    if (rst_n && tile_accept && (response_beat || !response_two))
      assert (rsp_last);
    if (rst_n && vec_accept)
      assert (!vec_full[vec_write_ptr]);
  end

endmodule
