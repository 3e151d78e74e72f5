module mce_est_engine #(parameter int LANES = 4) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [31:0]  cur_base,
  input  logic [31:0]  prev_base,
  input  logic [31:0]  next_base,
  input  logic [31:0]  vec_base,
  input  logic [10:0]  luma_pitch,
  input  logic [10:0]  vec_pitch,
  input  logic [6:0]   width,
  input  logic [9:0]   height,
  input  logic [13:0]  smooth_sad,
  output logic         busy,
  output logic         done,
  output logic         cur_req_valid,
  input  logic         cur_req_ready,
  output logic [34:0]  cur_req_addr,
  output logic [7:0]   cur_req_len,
  input  logic         cur_rsp_valid,
  output logic         cur_rsp_ready,
  output logic         ref_req_valid,
  input  logic         ref_req_ready,
  output logic [34:0]  ref_req_addr,
  output logic [7:0]   ref_req_len,
  input  logic         ref_rsp_valid,
  output logic         ref_rsp_ready,
  input  logic [255:0] rsp_data,
  input  logic         rsp_last,
  output logic         vec_req_valid,
  input  logic         vec_req_ready,
  output logic [34:0]  vec_req_addr,
  output logic [7:0]   vec_req_len,
  output logic         vec_dat_valid,
  input  logic         vec_dat_ready,
  output logic [255:0] vec_dat_data,
  output logic [31:0]  vec_dat_strb,
  input  logic         vec_bdone
);

  logic                empty_frame;
  logic                frame_start;
  logic                frame_done;

  // a frame with no block ends at its start, since the loop ends would wrap
  assign empty_frame = start & ~busy & (width == 7'd0 || height == 10'd0);
  assign frame_start = start & ~empty_frame;
  assign done = frame_done | empty_frame;

  logic                next_load;
  logic [2:0]          next_row;
  logic [1:0]          next_lane;
  logic                refill_dir;
  logic [2:0]          refill_bank;
  logic [2:0]          refill_field;
  logic [1:0]          refill_slot;
  logic                refill_last;
  logic [1:0]          chunk_done;
  logic                read_en;
  logic                read_dir;
  logic [2:0]          read_field;
  logic [2:0]          read_phase;
  logic [1:0]          read_slot;
  logic [1:0]          read_col;
  logic [511:0]        read_data;
  logic                run;
  logic                row_load;
  logic [LANES+13:0]   insert_sel;
  logic                stage_load;
  logic                block_load;
  logic                block_rotate;
  logic [LANES-1:0]    tag_valid;
  logic [LANES-1:0]    tag_nonzero;
  logic                tag_first;
  logic                tag_last;
  logic                tag_dir;
  logic [5:0]          tag_dy;
  logic [6:0]          tag_dx;
  logic                win_valid;
  logic                win_ack;
  logic [13:0]         fwd_sad;
  logic                fwd_nonzero;
  logic [5:0]          fwd_dy;
  logic [6:0]          fwd_dx;
  logic [13:0]         bwd_sad;
  logic                bwd_nonzero;
  logic [5:0]          bwd_dy;
  logic [6:0]          bwd_dx;
  logic                vsel_block_done;
  logic                vsel_beat_pending;
  logic                vsel_frame_written;

  // every read is a single beat
  always @(posedge clk) begin
    if (rst_n && (cur_rsp_valid || ref_rsp_valid)) begin
      assert (rsp_last);
    end
  end

  mce_est_seq #(.LANES(LANES)) u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(frame_start),
    .cur_base(cur_base),
    .prev_base(prev_base),
    .next_base(next_base),
    .luma_pitch(luma_pitch),
    .width(width),
    .height(height),
    .busy(busy),
    .done(frame_done),
    .cur_req_valid(cur_req_valid),
    .cur_req_ready(cur_req_ready),
    .cur_req_addr(cur_req_addr),
    .cur_req_len(cur_req_len),
    .cur_rsp_valid(cur_rsp_valid),
    .cur_rsp_ready(cur_rsp_ready),
    .next_load(next_load),
    .next_row(next_row),
    .next_lane(next_lane),
    .ref_req_valid(ref_req_valid),
    .ref_req_ready(ref_req_ready),
    .ref_req_addr(ref_req_addr),
    .ref_req_len(ref_req_len),
    .ref_rsp_valid(ref_rsp_valid),
    .ref_rsp_ready(ref_rsp_ready),
    .refill_dir(refill_dir),
    .refill_bank(refill_bank),
    .refill_field(refill_field),
    .refill_slot(refill_slot),
    .refill_last(refill_last),
    .chunk_done(chunk_done),
    .read_en(read_en),
    .read_dir(read_dir),
    .read_field(read_field),
    .read_phase(read_phase),
    .read_slot(read_slot),
    .read_col(read_col),
    .run(run),
    .row_load(row_load),
    .insert_sel(insert_sel),
    .stage_load(stage_load),
    .block_load(block_load),
    .block_rotate(block_rotate),
    .tag_valid(tag_valid),
    .tag_nonzero(tag_nonzero),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_dir(tag_dir),
    .tag_dy(tag_dy),
    .tag_dx(tag_dx),
    .vsel_block_done(vsel_block_done),
    .vsel_beat_pending(vsel_beat_pending),
    .vsel_frame_written(vsel_frame_written)
  );

  mce_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_en(read_en),
    .read_dir(read_dir),
    .read_field(read_field),
    .read_phase(read_phase),
    .read_slot(read_slot),
    .read_col(read_col),
    .read_data(read_data),
    .refill_valid(ref_rsp_valid),
    .refill_ready(ref_rsp_ready),
    .refill_data(rsp_data),
    .refill_dir(refill_dir),
    .refill_bank(refill_bank),
    .refill_field(refill_field),
    .refill_slot(refill_slot),
    .refill_last(refill_last),
    .chunk_done(chunk_done)
  );

  mce_sad #(.LANES(LANES)) u_sad (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .run(run),
    .bank_word(read_data),
    .row_load(row_load),
    .insert_sel(insert_sel),
    .stage_load(stage_load),
    .next_load(next_load),
    .next_row(next_row),
    .next_lane(next_lane),
    .rsp_data(rsp_data),
    .block_load(block_load),
    .block_rotate(block_rotate),
    .tag_valid(tag_valid),
    .tag_nonzero(tag_nonzero),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_dir(tag_dir),
    .tag_dy(tag_dy),
    .tag_dx(tag_dx),
    .win_valid(win_valid),
    .win_ack(win_ack),
    .fwd_sad(fwd_sad),
    .fwd_nonzero(fwd_nonzero),
    .fwd_dy(fwd_dy),
    .fwd_dx(fwd_dx),
    .bwd_sad(bwd_sad),
    .bwd_nonzero(bwd_nonzero),
    .bwd_dy(bwd_dy),
    .bwd_dx(bwd_dx)
  );

  mce_vsel u_vsel (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .begin_frame(frame_start & ~busy),
    .vec_base(vec_base),
    .vec_pitch(vec_pitch),
    .width(width),
    .height(height),
    .smooth_sad(smooth_sad),
    .win_valid(win_valid),
    .win_ack(win_ack),
    .fwd_sad(fwd_sad),
    .fwd_nonzero(fwd_nonzero),
    .fwd_dy(fwd_dy),
    .fwd_dx(fwd_dx),
    .bwd_sad(bwd_sad),
    .bwd_nonzero(bwd_nonzero),
    .bwd_dy(bwd_dy),
    .bwd_dx(bwd_dx),
    .vec_req_valid(vec_req_valid),
    .vec_req_ready(vec_req_ready),
    .vec_req_addr(vec_req_addr),
    .vec_req_len(vec_req_len),
    .vec_dat_valid(vec_dat_valid),
    .vec_dat_ready(vec_dat_ready),
    .vec_dat_data(vec_dat_data),
    .vec_dat_strb(vec_dat_strb),
    .vec_bdone(vec_bdone),
    .block_done(vsel_block_done),
    .beat_pending(vsel_beat_pending),
    .frame_written(vsel_frame_written)
  );

endmodule
