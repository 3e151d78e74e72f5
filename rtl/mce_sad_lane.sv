module mce_sad_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic [511:0] ref_pixels,
  input  logic [511:0] cur_pixels,
  input  logic         cand_valid,
  input  logic         cand_nonzero,
  input  logic         sweep_first,
  input  logic         sweep_last,
  input  logic [5:0]   cand_dy,
  input  logic [6:0]   cand_dx,
  output logic         result_valid,
  output logic [13:0]  result_sad,
  output logic         result_nonzero,
  output logic [5:0]   result_dy,
  output logic [6:0]   result_dx
);

  logic        pipe_clk;
  logic [7:0]  diff [64];
  logic [9:0]  sum2 [16];
  logic [11:0] sum4 [4];
  logic [8:0]  sum1_q [32];
  logic [10:0] sum3_q [8];
  logic [12:0] sum5_q [2];
  logic [13:0] sad_q;

  mce_clock_gate u_pipe_gate (.clk(clk), .en(run), .test_en(scan_en), .gclk(pipe_clk));

  // absolute differences
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (cur_pixels[8*i +: 8] > ref_pixels[8*i +: 8])
        diff[i] = cur_pixels[8*i +: 8] - ref_pixels[8*i +: 8];
      else
        diff[i] = ref_pixels[8*i +: 8] - cur_pixels[8*i +: 8];
    end
  end

  // first add level
  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 32; i++)
      sum1_q[i] <= {1'b0, diff[2*i]} + {1'b0, diff[2*i+1]};
  end

  // two add levels a stage
  always_comb begin
    for (int i = 0; i < 16; i++)
      sum2[i] = {1'b0, sum1_q[2*i]} + {1'b0, sum1_q[2*i+1]};
  end

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 8; i++)
      sum3_q[i] <= {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      sum4[i] = {1'b0, sum3_q[2*i]} + {1'b0, sum3_q[2*i+1]};
  end

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 2; i++)
      sum5_q[i] <= {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
  end

  // final add
  always_ff @(posedge pipe_clk) begin
    sad_q <= {1'b0, sum5_q[0]} + {1'b0, sum5_q[1]};
  end

  // running best
  // The compare drives only the clock gate enable. The loaded value needs no
  // compare, so the 15-bit compare and the gate setup are the whole path.
  logic        best_clk;
  logic        best_take;
  logic        best_load;
  logic [13:0] best_sad;
  logic        best_nonzero;
  logic [5:0]  best_dy;
  logic [6:0]  best_dx;
  logic        empty_first;

  assign best_take = cand_valid & (sweep_first | ({sad_q, cand_nonzero} < {best_sad, best_nonzero}));
  assign best_load = best_take | sweep_first;
  assign empty_first = sweep_first & ~cand_valid;

  mce_clock_gate u_best_gate (.clk(clk), .en(best_load), .test_en(scan_en), .gclk(best_clk));

  always_ff @(posedge best_clk) begin
    best_sad <= empty_first ? 14'h3fff : sad_q;
    best_nonzero <= empty_first | cand_nonzero;
    best_dy <= cand_dy;
    best_dx <= cand_dx;
  end

  // result, taken the cycle after the last candidate
  logic result_clk;
  logic last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      last_q <= sweep_last;
      result_valid <= last_q;
    end
  end

  mce_clock_gate u_result_gate (.clk(clk), .en(last_q), .test_en(scan_en), .gclk(result_clk));

  always_ff @(posedge result_clk) begin
    result_sad <= best_sad;
    result_nonzero <= best_nonzero;
    result_dy <= best_dy;
    result_dx <= best_dx;
  end

endmodule
