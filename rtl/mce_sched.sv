module mce_sched (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             field_start,

  input  logic             cmd_valid,
  input  logic [1:0]       cmd_code,
  input  logic             warp_enable,

  input  logic [6:0]       cfg_width,
  input  logic [9:0]       cfg_height,
  input  logic [10:0]      cfg_luma_pitch,
  input  logic [10:0]      cfg_plane_pitch,
  input  logic [10:0]      cfg_vec_pitch,
  input  logic [13:0]      cfg_smooth_sad,
  input  logic [31:0]      cfg_est_cur_base,
  input  logic [31:0]      cfg_est_prev_base,
  input  logic [31:0]      cfg_est_next_base,
  input  logic [31:0]      cfg_est_vec_base,
  input  logic [31:0]      cfg_warp_vec_base,
  input  logic [31:0]      cfg_warp_r_base,
  input  logic [31:0]      cfg_warp_g_base,
  input  logic [31:0]      cfg_warp_b_base,
  input  logic [5:0][31:0] cfg_field_base,
  input  logic [5:0][7:0]  cfg_field_time,
  input  logic [3:0]       cfg_arcache,
  input  logic [2:0]       cfg_arprot,
  input  logic [3:0]       cfg_awcache,
  input  logic [2:0]       cfg_awprot,

  output logic             est_start,
  output logic [31:0]      est_cur_base,
  output logic [31:0]      est_prev_base,
  output logic [31:0]      est_next_base,
  output logic [31:0]      est_vec_base,
  output logic [10:0]      est_luma_pitch,
  output logic [10:0]      est_vec_pitch,
  output logic [6:0]       est_width,
  output logic [9:0]       est_height,
  output logic [13:0]      est_smooth_sad,
  input  logic             est_busy,
  input  logic             est_done,

  output logic             warp_start,
  output logic [31:0]      warp_vec_base,
  output logic [31:0]      warp_plane_base,
  output logic [31:0]      warp_out_base,
  output logic [10:0]      warp_plane_pitch,
  output logic [10:0]      warp_vec_pitch,
  output logic [7:0]       warp_t,
  output logic [6:0]       warp_width,
  output logic [9:0]       warp_height,
  input  logic             warp_busy,
  input  logic             warp_done,

  input  logic             rd_err,
  input  logic             wr_err,
  output logic [3:0]       arcache,
  output logic [2:0]       arprot,
  output logic [3:0]       awcache,
  output logic [2:0]       awprot,

  output logic [4:0]       events,
  output logic [2:0]       field,
  output logic [15:0]      overrun_count,
  output logic             est_busy_status,
  output logic             warp_busy_status,
  output logic             frame_pending
);

  typedef struct packed {
    logic [6:0]       width;
    logic [9:0]       height;
    logic [10:0]      plane_pitch;
    logic [10:0]      vec_pitch;
    logic [31:0]      vec_base;
    logic [2:0][31:0] plane_base;
    logic [5:0][31:0] field_base;
    logic [5:0][7:0]  field_time;
  } frame_t;

  logic start_command;
  logic commit_command;

  assign start_command = cmd_valid & cmd_code[0];
  assign commit_command = cmd_valid & cmd_code[1];

  // attributes, taken by every command
  logic attr_clk;

  mce_clock_gate u_attr_gate (
    .clk     (clk),
    .en      (cmd_valid | !rst_n),
    .test_en (scan_en),
    .gclk    (attr_clk)
  );

  always_ff @(posedge attr_clk) begin
    if (!rst_n) begin
      arcache <= 4'd3;
      arprot <= 3'd0;
      awcache <= 4'd3;
      awprot <= 3'd0;
    end else begin
      arcache <= cfg_arcache;
      arprot <= cfg_arprot;
      awcache <= cfg_awcache;
      awprot <= cfg_awprot;
    end
  end

  // estimation start
  logic est_running;
  logic est_launch;
  logic est_clk;

  assign est_launch = start_command & !est_running & !est_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_running <= 1'b0;
      est_start <= 1'b0;
    end else begin
      est_running <= est_launch | (est_running & !est_done);
      est_start <= est_launch;
    end
  end

  mce_clock_gate u_est_gate (
    .clk     (clk),
    .en      (est_launch | !rst_n),
    .test_en (scan_en),
    .gclk    (est_clk)
  );

  always_ff @(posedge est_clk) begin
    if (!rst_n) begin
      est_cur_base <= '0;
      est_prev_base <= '0;
      est_next_base <= '0;
      est_vec_base <= '0;
      est_luma_pitch <= '0;
      est_vec_pitch <= '0;
      est_width <= '0;
      est_height <= '0;
      est_smooth_sad <= '0;
    end else begin
      est_cur_base <= cfg_est_cur_base;
      est_prev_base <= cfg_est_prev_base;
      est_next_base <= cfg_est_next_base;
      est_vec_base <= cfg_est_vec_base;
      est_luma_pitch <= cfg_luma_pitch;
      est_vec_pitch <= cfg_vec_pitch;
      est_width <= cfg_width;
      est_height <= cfg_height;
      est_smooth_sad <= cfg_smooth_sad;
    end
  end

  // pending descriptor
  frame_t pending;
  frame_t frame;
  logic   pending_clk;
  logic   take;

  mce_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (commit_command | !rst_n),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending.width <= cfg_width;
      pending.height <= cfg_height;
      pending.plane_pitch <= cfg_plane_pitch;
      pending.vec_pitch <= cfg_vec_pitch;
      pending.vec_base <= cfg_warp_vec_base;
      pending.plane_base <= {cfg_warp_b_base, cfg_warp_g_base, cfg_warp_r_base};
      pending.field_base <= cfg_field_base;
      pending.field_time <= cfg_field_time;
    end
  end

  // a commit in the cycle of a take stays pending, and the take gets the older descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
    end else begin
      frame_pending <= commit_command | (frame_pending & !take);
    end
  end

  // frame register
  logic frame_clk;

  mce_clock_gate u_frame_gate (
    .clk     (clk),
    .en      (take | !rst_n),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame <= '0;
    end else begin
      frame <= pending;
    end
  end

  // field strobe
  logic strobe_sync;
  logic strobe_last;
  logic strobe_rise;

  // a strobe held high through a reset is no rising edge
  mce_sync #(.RESET_VALUE(1'b1)) u_field_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (field_start),
    .q     (strobe_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_last <= 1'b1;
    end else begin
      strobe_last <= strobe_sync;
    end
  end

  assign strobe_rise = strobe_sync & !strobe_last;

  // field sequencer
  logic [2:0] field_counter;
  logic       counted;
  logic       warp_running;
  logic       warp_active;
  logic       field_launch;
  logic       overrun;
  logic       launch_pending;
  logic [2:0] launch_field;

  assign counted = strobe_rise & warp_enable;
  assign warp_active = warp_running & !warp_done;
  assign field_launch = counted & !warp_active;
  assign overrun = counted & warp_active;
  assign take = counted & (field_counter == 3'd0) & frame_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_counter <= 3'd0;
      warp_running <= 1'b0;
      launch_pending <= 1'b0;
      launch_field <= 3'd0;
    end else begin
      if (!warp_enable) begin
        field_counter <= 3'd0;
      end else if (strobe_rise) begin
        field_counter <= (field_counter == 3'd5) ? 3'd0 : field_counter + 3'd1;
      end
      warp_running <= field_launch | warp_active;
      launch_pending <= field_launch;
      if (field_launch) begin
        launch_field <= field_counter;
      end
    end
  end

  // field descriptor, from the frame register a cycle after a take
  logic             warp_clk;
  logic [1:0]       color;
  logic [2:0][31:0] frame_plane_base;
  logic [5:0][31:0] frame_field_base;
  logic [5:0][7:0]  frame_field_time;

  assign frame_plane_base = frame.plane_base;
  assign frame_field_base = frame.field_base;
  assign frame_field_time = frame.field_time;

  always_comb begin
    case (launch_field)
      3'd1, 3'd4: color = 2'd1;
      3'd2, 3'd5: color = 2'd2;
      default: color = 2'd0;
    endcase
  end

  mce_clock_gate u_warp_gate (
    .clk     (clk),
    .en      (launch_pending | !rst_n),
    .test_en (scan_en),
    .gclk    (warp_clk)
  );

  always_ff @(posedge warp_clk) begin
    if (!rst_n) begin
      warp_vec_base <= '0;
      warp_plane_base <= '0;
      warp_out_base <= '0;
      warp_plane_pitch <= '0;
      warp_vec_pitch <= '0;
      warp_t <= '0;
      warp_width <= '0;
      warp_height <= '0;
      field <= '0;
    end else begin
      warp_vec_base <= frame.vec_base;
      warp_plane_base <= frame_plane_base[color];
      warp_out_base <= frame_field_base[launch_field];
      warp_plane_pitch <= frame.plane_pitch;
      warp_vec_pitch <= frame.vec_pitch;
      warp_t <= frame_field_time[launch_field];
      warp_width <= frame.width;
      warp_height <= frame.height;
      field <= launch_field;
    end
  end

  // overrun count
  logic overrun_clk;

  mce_clock_gate u_overrun_gate (
    .clk     (clk),
    .en      (overrun | !rst_n),
    .test_en (scan_en),
    .gclk    (overrun_clk)
  );

  always_ff @(posedge overrun_clk) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // events and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_start <= 1'b0;
      events <= '0;
      est_busy_status <= 1'b0;
      warp_busy_status <= 1'b0;
    end else begin
      warp_start <= launch_pending;
      events[0] <= est_done;
      events[1] <= warp_done;
      events[2] <= overrun;
      events[3] <= rd_err | wr_err;
      events[4] <= launch_pending;
      est_busy_status <= est_running | est_busy;
      warp_busy_status <= warp_running | warp_busy;
    end
  end

endmodule
