module mce_sad #(parameter int LANES = 4) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 run,

  input  logic [511:0]         bank_word,
  input  logic                 row_load,
  input  logic [LANES+13:0]    insert_sel,
  input  logic                 stage_load,

  input  logic                 next_load,
  input  logic [2:0]           next_row,
  input  logic [1:0]           next_lane,
  input  logic [255:0]         rsp_data,
  input  logic                 block_load,
  input  logic                 block_rotate,

  input  logic [LANES-1:0]     tag_valid,
  input  logic [LANES-1:0]     tag_nonzero,
  input  logic                 tag_first,
  input  logic                 tag_last,
  input  logic                 tag_dir,
  input  logic [5:0]           tag_dy,
  input  logic [6:0]           tag_dx,

  output logic                 win_valid,
  input  logic                 win_ack,
  output logic [13:0]          fwd_sad,
  output logic                 fwd_nonzero,
  output logic [5:0]           fwd_dy,
  output logic [6:0]           fwd_dx,
  output logic [13:0]          bwd_sad,
  output logic                 bwd_nonzero,
  output logic [5:0]           bwd_dy,
  output logic [6:0]           bwd_dx
);

  localparam int POSITIONS = LANES + 14;
  localparam int LANE_DEPTH = 4;

  // window shift register
  // Rows are kept in bank order (row b holds the reference row y with
  // y mod 8 = b). The block register is rotated instead, one row per dy row.
  logic       window_clk;
  logic [7:0] window_q [8][POSITIONS];
  logic [7:0] window_d [8][POSITIONS];

  mce_clock_gate u_window_gate (.clk(clk), .en(run), .test_en(scan_en), .gclk(window_clk));

  logic       stage_clk;
  logic [7:0] stage_q [8][8];

  mce_clock_gate u_stage_gate (.clk(clk), .en(stage_load), .test_en(scan_en), .gclk(stage_clk));

  always_ff @(posedge stage_clk) begin
    for (int b = 0; b < 8; b++)
      for (int p = 0; p < 8; p++)
        stage_q[b][p] <= bank_word[64*b + 8*p +: 8];
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (p + LANES < POSITIONS)
          window_d[b][p] = window_q[b][p + LANES];
        else
          window_d[b][p] = 8'd0;
        if (row_load && p < 8)
          window_d[b][p] = stage_q[b][p];
        for (int s = 0; s < POSITIONS; s++)
          if (insert_sel[s] && p >= s && p < s + 8)
            window_d[b][p] = bank_word[64*b + 8*(p - s) +: 8];
      end
    end
  end

  always_ff @(posedge window_clk) begin
    window_q <= window_d;
  end

  // next block register, one row a response
  logic [63:0] next_q [8];

  for (genvar r = 0; r < 8; r++) begin : g_next
    logic        row_clk;
    logic [63:0] row_q;

    mce_clock_gate u_gate (.clk(clk), .en(next_load && next_row == 3'(r)), .test_en(scan_en), .gclk(row_clk));

    always_ff @(posedge row_clk) begin
      row_q <= rsp_data[64*next_lane +: 64];
    end

    assign next_q[r] = row_q;
  end

  // working block register, row b against bank b
  logic        block_clk;
  logic [63:0] block_q [8];

  mce_clock_gate u_block_gate (.clk(clk), .en(block_load | block_rotate), .test_en(scan_en), .gclk(block_clk));

  always_ff @(posedge block_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (block_load)
        block_q[b] <= next_q[b];
      else
        block_q[b] <= block_q[(b + 7) % 8];
    end
  end

  logic [511:0] cur_pixels;

  always_comb begin
    for (int b = 0; b < 8; b++)
      cur_pixels[64*b +: 64] = block_q[b];
  end

  // candidate tags, delayed to the lane compare stage
  logic [LANES-1:0] valid_pipe [LANE_DEPTH];
  logic [LANES-1:0] nonzero_pipe [LANE_DEPTH];
  logic             first_pipe [LANE_DEPTH];
  logic             last_pipe [LANE_DEPTH];
  logic             dir_pipe [LANE_DEPTH];
  logic [5:0]       dy_pipe [LANE_DEPTH];
  logic [6:0]       dx_pipe [LANE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LANE_DEPTH; i++) begin
        valid_pipe[i] <= '0;
        first_pipe[i] <= 1'b0;
        last_pipe[i] <= 1'b0;
      end
    end else begin
      valid_pipe[0] <= tag_valid;
      first_pipe[0] <= tag_first;
      last_pipe[0] <= tag_last;
      for (int i = 1; i < LANE_DEPTH; i++) begin
        valid_pipe[i] <= valid_pipe[i-1];
        first_pipe[i] <= first_pipe[i-1];
        last_pipe[i] <= last_pipe[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    nonzero_pipe[0] <= tag_nonzero;
    dir_pipe[0] <= tag_dir;
    dy_pipe[0] <= tag_dy;
    dx_pipe[0] <= tag_dx;
    for (int i = 1; i < LANE_DEPTH; i++) begin
      nonzero_pipe[i] <= nonzero_pipe[i-1];
      dir_pipe[i] <= dir_pipe[i-1];
      dy_pipe[i] <= dy_pipe[i-1];
      dx_pipe[i] <= dx_pipe[i-1];
    end
  end

  // lanes
  logic [LANES-1:0] lane_done;
  logic [13:0]      lane_sad [LANES];
  logic             lane_nonzero [LANES];
  logic [5:0]       lane_dy [LANES];
  logic [6:0]       lane_dx [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [511:0] ref_pixels;

    always_comb begin
      for (int b = 0; b < 8; b++)
        for (int p = 0; p < 8; p++)
          ref_pixels[64*b + 8*p +: 8] = window_q[b][k + p];
    end

    mce_sad_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .run(run),
      .ref_pixels(ref_pixels),
      .cur_pixels(cur_pixels),
      .cand_valid(valid_pipe[LANE_DEPTH-1][k]),
      .cand_nonzero(nonzero_pipe[LANE_DEPTH-1][k]),
      .sweep_first(first_pipe[LANE_DEPTH-1]),
      .sweep_last(last_pipe[LANE_DEPTH-1]),
      .cand_dy(dy_pipe[LANE_DEPTH-1]),
      .cand_dx(dx_pipe[LANE_DEPTH-1] + 7'(k)),
      .result_valid(lane_done[k]),
      .result_sad(lane_sad[k]),
      .result_nonzero(lane_nonzero[k]),
      .result_dy(lane_dy[k]),
      .result_dx(lane_dx[k])
    );
  end

  // lane merge
  // One lane every three cycles: select, compare, update. The merge has the
  // whole next sweep to finish, so the 28-bit key compare gets its own stage.
  typedef enum logic [1:0] {MERGE_IDLE, MERGE_SELECT, MERGE_COMPARE, MERGE_UPDATE} merge_state_t;

  merge_state_t merge_state;
  logic [2:0]   merge_index;
  logic         merge_dir;
  logic         merge_last;
  logic         merge_less;
  logic [27:0]  merge_key;
  logic [27:0]  best_key;
  logic         merge_clk;
  logic         select_clk;
  logic         best_clk;
  logic [27:0]  select_key;

  always_comb begin
    select_key = '1;
    for (int k = 0; k < LANES; k++)
      if (merge_index == 3'(k))
        select_key = {lane_sad[k], lane_nonzero[k], ~lane_dy[k][5], lane_dy[k][4:0], ~lane_dx[k][6], lane_dx[k][5:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_state <= MERGE_IDLE;
      merge_index <= '0;
      merge_last <= 1'b0;
      merge_less <= 1'b0;
    end else begin
      case (merge_state)
        MERGE_IDLE: begin
          merge_index <= '0;
          merge_last <= 1'b0;
          if (lane_done != '0)
            merge_state <= MERGE_SELECT;
        end
        MERGE_SELECT: begin
          merge_last <= merge_index == 3'(LANES - 1);
          merge_state <= MERGE_COMPARE;
        end
        MERGE_COMPARE: begin
          merge_less <= merge_index == 3'd0 || merge_key < best_key;
          merge_state <= MERGE_UPDATE;
        end
        default: begin
          merge_index <= merge_index + 3'd1;
          merge_state <= merge_last ? MERGE_IDLE : MERGE_SELECT;
        end
      endcase
    end
  end

  mce_clock_gate u_merge_gate (.clk(clk), .en(last_pipe[LANE_DEPTH-1]), .test_en(scan_en), .gclk(merge_clk));

  always_ff @(posedge merge_clk) begin
    merge_dir <= dir_pipe[LANE_DEPTH-1];
  end

  mce_clock_gate u_select_gate (.clk(clk), .en(merge_state == MERGE_SELECT), .test_en(scan_en), .gclk(select_clk));

  always_ff @(posedge select_clk) begin
    merge_key <= select_key;
  end

  mce_clock_gate u_best_gate (.clk(clk), .en(merge_state == MERGE_UPDATE && merge_less), .test_en(scan_en), .gclk(best_clk));

  always_ff @(posedge best_clk) begin
    best_key <= merge_key;
  end

  // winners of both directions, held until the vector select takes them
  logic merge_done;
  logic fwd_valid;
  logic bwd_valid;
  logic fwd_clk;
  logic bwd_clk;

  assign merge_done = merge_state == MERGE_UPDATE && merge_last;
  assign win_valid = fwd_valid & bwd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      bwd_valid <= 1'b0;
    end else if (win_ack) begin
      fwd_valid <= 1'b0;
      bwd_valid <= 1'b0;
    end else begin
      fwd_valid <= fwd_valid | (merge_done & ~merge_dir);
      bwd_valid <= bwd_valid | (merge_done & merge_dir);
    end
  end

  // Issue throttling in the sequencer keeps a winner from arriving before the
  // previous block's pair was taken.
  always @(posedge clk) begin
    if (rst_n && merge_done) begin
      assert (!(merge_dir ? bwd_valid : fwd_valid));
    end
  end

  logic [27:0] final_key;

  assign final_key = merge_less ? merge_key : best_key;

  mce_clock_gate u_fwd_gate (.clk(clk), .en(merge_done & ~merge_dir), .test_en(scan_en), .gclk(fwd_clk));
  mce_clock_gate u_bwd_gate (.clk(clk), .en(merge_done & merge_dir), .test_en(scan_en), .gclk(bwd_clk));

  always_ff @(posedge fwd_clk) begin
    {fwd_sad, fwd_nonzero} <= final_key[27:13];
    fwd_dy <= {~final_key[12], final_key[11:7]};
    fwd_dx <= {~final_key[6], final_key[5:0]};
  end

  always_ff @(posedge bwd_clk) begin
    {bwd_sad, bwd_nonzero} <= final_key[27:13];
    bwd_dy <= {~final_key[12], final_key[11:7]};
    bwd_dx <= {~final_key[6], final_key[5:0]};
  end

endmodule
