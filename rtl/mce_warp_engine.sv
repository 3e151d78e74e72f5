module mce_warp_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [31:0]  vec_base,
  input  logic [31:0]  plane_base,
  input  logic [31:0]  out_base,
  input  logic [10:0]  plane_pitch,
  input  logic [10:0]  vec_pitch,
  input  logic [7:0]   t,
  input  logic [6:0]   width,
  input  logic [9:0]   height,
  output logic         busy,
  output logic         done,
  output logic         tile_req_valid,
  input  logic         tile_req_ready,
  output logic [34:0]  tile_req_addr,
  output logic [7:0]   tile_req_len,
  input  logic         tile_rsp_valid,
  output logic         tile_rsp_ready,
  output logic         vrd_req_valid,
  input  logic         vrd_req_ready,
  output logic [34:0]  vrd_req_addr,
  output logic [7:0]   vrd_req_len,
  input  logic         vrd_rsp_valid,
  output logic         vrd_rsp_ready,
  input  logic [255:0] rsp_data,
  input  logic         rsp_last,
  output logic         pln_req_valid,
  input  logic         pln_req_ready,
  output logic [34:0]  pln_req_addr,
  output logic [7:0]   pln_req_len,
  output logic         pln_dat_valid,
  input  logic         pln_dat_ready,
  output logic [255:0] pln_dat_data,
  output logic [31:0]  pln_dat_strb,
  input  logic         pln_bdone
);

  logic field_start;
  logic field_done;
  logic empty_field;

  // a frame with no block ends at its start, since the loop ends would wrap
  assign empty_field = start && !busy && (width == 7'd0 || height == 10'd0);
  assign field_start = start && !busy && !empty_field;
  assign done = field_done || empty_field;

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (field_start)
      busy <= 1'b1;
    else if (field_done)
      busy <= 1'b0;
  end

  // cycle stamp for the ring-read latency check, removed by synthesis
  logic [3:0] stamp;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stamp <= 4'd0;
    else
      stamp <= stamp + 4'd1;
  end

  logic [13:0]      ring_written;
  logic [13:0]      ring_released;
  logic             param_load;
  logic [2:0]       param_slot;
  logic [18:0]      param_data;
  logic [1:0]       ring_wr_valid;
  logic [1:0][7:0]  ring_wr_addr;
  logic [1:0][63:0] ring_wr_data;
  logic [1:0]       ring_wr_grant;
  logic [13:0]      fetch_count;
  logic             fetch_done;
  logic [13:0]      turn_read_done;
  logic             pair_valid;
  logic [15:0]      pair_data;
  logic [3:0]       pair_tag;

  mce_warp_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (field_start),
    .busy           (busy),
    .vec_base       (vec_base),
    .plane_base     (plane_base),
    .plane_pitch    (plane_pitch),
    .vec_pitch      (vec_pitch),
    .t              (t),
    .width          (width),
    .height         (height),
    .tile_req_valid (tile_req_valid),
    .tile_req_ready (tile_req_ready),
    .tile_req_addr  (tile_req_addr),
    .tile_req_len   (tile_req_len),
    .tile_rsp_valid (tile_rsp_valid),
    .tile_rsp_ready (tile_rsp_ready),
    .vrd_req_valid  (vrd_req_valid),
    .vrd_req_ready  (vrd_req_ready),
    .vrd_req_addr   (vrd_req_addr),
    .vrd_req_len    (vrd_req_len),
    .vrd_rsp_valid  (vrd_rsp_valid),
    .vrd_rsp_ready  (vrd_rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .ring_released  (ring_released),
    .ring_written   (ring_written),
    .param_load     (param_load),
    .param_slot     (param_slot),
    .param_data     (param_data),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_addr   (ring_wr_addr),
    .ring_wr_data   (ring_wr_data),
    .ring_wr_grant  (ring_wr_grant),
    .fetch_count    (fetch_count),
    .fetch_done     (fetch_done)
  );

  mce_warp u_warp (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (field_start),
    .ring_written   (ring_written),
    .ring_released  (ring_released),
    .param_load     (param_load),
    .param_slot     (param_slot),
    .param_data     (param_data),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_addr   (ring_wr_addr),
    .ring_wr_data   (ring_wr_data),
    .ring_wr_grant  (ring_wr_grant),
    .turn_read_done (turn_read_done),
    .stamp          (stamp),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_tag       (pair_tag)
  );

  mce_slicer u_slicer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (field_start),
    .out_base       (out_base),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_tag       (pair_tag),
    .stamp          (stamp),
    .turn_read_done (turn_read_done),
    .fetch_count    (fetch_count),
    .fetch_done     (fetch_done),
    .pln_req_valid  (pln_req_valid),
    .pln_req_ready  (pln_req_ready),
    .pln_req_addr   (pln_req_addr),
    .pln_req_len    (pln_req_len),
    .pln_dat_valid  (pln_dat_valid),
    .pln_dat_ready  (pln_dat_ready),
    .pln_dat_data   (pln_dat_data),
    .pln_dat_strb   (pln_dat_strb),
    .pln_bdone      (pln_bdone),
    .field_done     (field_done)
  );

endmodule
