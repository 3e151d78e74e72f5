module mce #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         field_start,

  output logic [1:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [1:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic         m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  input  logic         pclk,
  input  logic         presetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // chains are stitched in the netlist
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  mce_reset_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  mce_reset_sync u_apb_rst (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // port handshakes in reset
  // The synchronized resets clear the port flops one edge late, so the reset
  // pins hold the AXI valid and ready outputs and pready low from the moment
  // they fall (constrained in the SDC, asynchronous inputs).
  logic pready_q;
  logic arvalid_q;
  logic rready_q;
  logic awvalid_q;
  logic wvalid_q;
  logic bready_q;

  assign pready = pready_q & presetn;
  assign m_axi_arvalid = arvalid_q & rst_n;
  assign m_axi_rready = rready_q & rst_n;
  assign m_axi_awvalid = awvalid_q & rst_n;
  assign m_axi_wvalid = wvalid_q & rst_n;
  assign m_axi_bready = bready_q & rst_n;

  // register file
  logic            cmd_start;
  logic [1:0]      cmd_code;
  logic            cmd_done;
  logic            cmd_fail;
  logic            core_reset;
  logic [3:0]      event_set;
  logic            status_est_busy;
  logic            status_warp_busy;
  logic            status_frame_pending;
  logic [2:0]      status_field;
  logic [15:0]     status_overrun_count;
  logic            cfg_warp_enable;
  logic [6:0]      cfg_width;
  logic [9:0]      cfg_height;
  logic [10:0]     cfg_luma_pitch;
  logic [10:0]     cfg_plane_pitch;
  logic [10:0]     cfg_vec_pitch;
  logic [13:0]     cfg_smooth_sad;
  logic [31:0]     cfg_est_cur_base;
  logic [31:0]     cfg_est_prev_base;
  logic [31:0]     cfg_est_next_base;
  logic [31:0]     cfg_est_vec_base;
  logic [31:0]     cfg_warp_vec_base;
  logic [31:0]     cfg_warp_r_base;
  logic [31:0]     cfg_warp_g_base;
  logic [31:0]     cfg_warp_b_base;
  logic [5:0][31:0] cfg_field_base;
  logic [5:0][7:0] cfg_field_time;
  logic [3:0]      cfg_arcache;
  logic [2:0]      cfg_arprot;
  logic [3:0]      cfg_awcache;
  logic [2:0]      cfg_awprot;

  mce_apb u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .paddr         (paddr[11:2]),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .prdata        (prdata),
    .pready        (pready_q),
    .pslverr       (pslverr),
    .irq           (irq),
    .cmd_start     (cmd_start),
    .cmd_code      (cmd_code),
    .cmd_done      (cmd_done),
    .cmd_fail      (cmd_fail),
    .core_reset    (core_reset),
    .event_set     (event_set),
    .est_busy      (status_est_busy),
    .warp_busy     (status_warp_busy),
    .frame_pending (status_frame_pending),
    .field         (status_field),
    .overrun_count (status_overrun_count),
    .warp_enable   (cfg_warp_enable),
    .width         (cfg_width),
    .height        (cfg_height),
    .luma_pitch    (cfg_luma_pitch),
    .plane_pitch   (cfg_plane_pitch),
    .vec_pitch     (cfg_vec_pitch),
    .smooth_sad    (cfg_smooth_sad),
    .est_cur_base  (cfg_est_cur_base),
    .est_prev_base (cfg_est_prev_base),
    .est_next_base (cfg_est_next_base),
    .est_vec_base  (cfg_est_vec_base),
    .warp_vec_base (cfg_warp_vec_base),
    .warp_r_base   (cfg_warp_r_base),
    .warp_g_base   (cfg_warp_g_base),
    .warp_b_base   (cfg_warp_b_base),
    .field_base    (cfg_field_base),
    .field_time    (cfg_field_time),
    .arcache       (cfg_arcache),
    .arprot        (cfg_arprot),
    .awcache       (cfg_awcache),
    .awprot        (cfg_awprot)
  );

  // crossings
  logic        core_cmd_valid;
  logic        core_warp_enable;
  logic [4:0]  core_events;
  logic [2:0]  core_field;
  logic [15:0] core_overrun_count;
  logic        core_est_busy;
  logic        core_warp_busy;
  logic        core_frame_pending;

  mce_cdc u_cdc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pclk               (pclk),
    .prst_n             (apb_rst_n),
    .scan_en            (scan_en),
    .cmd_start          (cmd_start),
    .cmd_done           (cmd_done),
    .cmd_fail           (cmd_fail),
    .core_reset         (core_reset),
    .warp_enable        (cfg_warp_enable),
    .event_set          (event_set),
    .est_busy           (status_est_busy),
    .warp_busy          (status_warp_busy),
    .frame_pending      (status_frame_pending),
    .field              (status_field),
    .overrun_count      (status_overrun_count),
    .core_cmd_valid     (core_cmd_valid),
    .core_warp_enable   (core_warp_enable),
    .core_events        (core_events),
    .core_field         (core_field),
    .core_overrun_count (core_overrun_count),
    .core_est_busy      (core_est_busy),
    .core_warp_busy     (core_warp_busy),
    .core_frame_pending (core_frame_pending)
  );

  // scheduler
  logic        est_start;
  logic [31:0] est_cur_base;
  logic [31:0] est_prev_base;
  logic [31:0] est_next_base;
  logic [31:0] est_vec_base;
  logic [10:0] est_luma_pitch;
  logic [10:0] est_vec_pitch;
  logic [6:0]  est_width;
  logic [9:0]  est_height;
  logic [13:0] est_smooth_sad;
  logic        est_busy;
  logic        est_done;
  logic        warp_start;
  logic [31:0] warp_vec_base;
  logic [31:0] warp_plane_base;
  logic [31:0] warp_out_base;
  logic [10:0] warp_plane_pitch;
  logic [10:0] warp_vec_pitch;
  logic [7:0]  warp_t;
  logic [6:0]  warp_width;
  logic [9:0]  warp_height;
  logic        warp_busy;
  logic        warp_done;
  logic        rd_err;
  logic        wr_err;
  logic [3:0]  arcache;
  logic [2:0]  arprot;
  logic [3:0]  awcache;
  logic [2:0]  awprot;

  mce_sched u_sched (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .field_start       (field_start),
    .cmd_valid         (core_cmd_valid),
    .cmd_code          (cmd_code),
    .warp_enable       (core_warp_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_luma_pitch    (cfg_luma_pitch),
    .cfg_plane_pitch   (cfg_plane_pitch),
    .cfg_vec_pitch     (cfg_vec_pitch),
    .cfg_smooth_sad    (cfg_smooth_sad),
    .cfg_est_cur_base  (cfg_est_cur_base),
    .cfg_est_prev_base (cfg_est_prev_base),
    .cfg_est_next_base (cfg_est_next_base),
    .cfg_est_vec_base  (cfg_est_vec_base),
    .cfg_warp_vec_base (cfg_warp_vec_base),
    .cfg_warp_r_base   (cfg_warp_r_base),
    .cfg_warp_g_base   (cfg_warp_g_base),
    .cfg_warp_b_base   (cfg_warp_b_base),
    .cfg_field_base    (cfg_field_base),
    .cfg_field_time    (cfg_field_time),
    .cfg_arcache       (cfg_arcache),
    .cfg_arprot        (cfg_arprot),
    .cfg_awcache       (cfg_awcache),
    .cfg_awprot        (cfg_awprot),
    .est_start         (est_start),
    .est_cur_base      (est_cur_base),
    .est_prev_base     (est_prev_base),
    .est_next_base     (est_next_base),
    .est_vec_base      (est_vec_base),
    .est_luma_pitch    (est_luma_pitch),
    .est_vec_pitch     (est_vec_pitch),
    .est_width         (est_width),
    .est_height        (est_height),
    .est_smooth_sad    (est_smooth_sad),
    .est_busy          (est_busy),
    .est_done          (est_done),
    .warp_start        (warp_start),
    .warp_vec_base     (warp_vec_base),
    .warp_plane_base   (warp_plane_base),
    .warp_out_base     (warp_out_base),
    .warp_plane_pitch  (warp_plane_pitch),
    .warp_vec_pitch    (warp_vec_pitch),
    .warp_t            (warp_t),
    .warp_width        (warp_width),
    .warp_height       (warp_height),
    .warp_busy         (warp_busy),
    .warp_done         (warp_done),
    .rd_err            (rd_err),
    .wr_err            (wr_err),
    .arcache           (arcache),
    .arprot            (arprot),
    .awcache           (awcache),
    .awprot            (awprot),
    .events            (core_events),
    .field             (core_field),
    .overrun_count     (core_overrun_count),
    .est_busy_status   (core_est_busy),
    .warp_busy_status  (core_warp_busy),
    .frame_pending     (core_frame_pending)
  );

  // read streams: 0 current block, 1 window refill, 2 source tile, 3 vectors
  logic [3:0]       rd_req_valid;
  logic [3:0]       rd_req_ready;
  logic [3:0][34:0] rd_req_addr;
  logic [3:0][7:0]  rd_req_len;
  logic [3:0]       rd_rsp_valid;
  logic [3:0]       rd_rsp_ready;
  logic [255:0]     rd_rsp_data;
  logic             rd_rsp_last;

  mce_axi_rd u_axi_rd (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_valid     (rd_req_valid),
    .req_ready     (rd_req_ready),
    .req_addr      (rd_req_addr),
    .req_len       (rd_req_len),
    .rsp_valid     (rd_rsp_valid),
    .rsp_ready     (rd_rsp_ready),
    .rsp_data      (rd_rsp_data),
    .rsp_last      (rd_rsp_last),
    .err           (rd_err),
    .arcache       (arcache),
    .arprot        (arprot),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (arvalid_q),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (rready_q)
  );

  // write streams: 0 vector beats, 1 plane words
  logic [1:0]        wr_req_valid;
  logic [1:0]        wr_req_ready;
  logic [1:0][34:0]  wr_req_addr;
  logic [1:0][7:0]   wr_req_len;
  logic [1:0]        wr_dat_valid;
  logic [1:0]        wr_dat_ready;
  logic [1:0][255:0] wr_dat_data;
  logic [1:0][31:0]  wr_dat_strb;
  logic [1:0]        wr_bdone;

  mce_axi_wr u_axi_wr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_valid     (wr_req_valid),
    .req_ready     (wr_req_ready),
    .req_addr      (wr_req_addr),
    .req_len       (wr_req_len),
    .dat_valid     (wr_dat_valid),
    .dat_ready     (wr_dat_ready),
    .dat_data      (wr_dat_data),
    .dat_strb      (wr_dat_strb),
    .bdone         (wr_bdone),
    .err           (wr_err),
    .awcache       (awcache),
    .awprot        (awprot),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (awvalid_q),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (wvalid_q),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (bready_q)
  );

  // engines
  mce_est_engine #(
    .LANES (LANES)
  ) u_est (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (est_start),
    .cur_base      (est_cur_base),
    .prev_base     (est_prev_base),
    .next_base     (est_next_base),
    .vec_base      (est_vec_base),
    .luma_pitch    (est_luma_pitch),
    .vec_pitch     (est_vec_pitch),
    .width         (est_width),
    .height        (est_height),
    .smooth_sad    (est_smooth_sad),
    .busy          (est_busy),
    .done          (est_done),
    .cur_req_valid (rd_req_valid[0]),
    .cur_req_ready (rd_req_ready[0]),
    .cur_req_addr  (rd_req_addr[0]),
    .cur_req_len   (rd_req_len[0]),
    .cur_rsp_valid (rd_rsp_valid[0]),
    .cur_rsp_ready (rd_rsp_ready[0]),
    .ref_req_valid (rd_req_valid[1]),
    .ref_req_ready (rd_req_ready[1]),
    .ref_req_addr  (rd_req_addr[1]),
    .ref_req_len   (rd_req_len[1]),
    .ref_rsp_valid (rd_rsp_valid[1]),
    .ref_rsp_ready (rd_rsp_ready[1]),
    .rsp_data      (rd_rsp_data),
    .rsp_last      (rd_rsp_last),
    .vec_req_valid (wr_req_valid[0]),
    .vec_req_ready (wr_req_ready[0]),
    .vec_req_addr  (wr_req_addr[0]),
    .vec_req_len   (wr_req_len[0]),
    .vec_dat_valid (wr_dat_valid[0]),
    .vec_dat_ready (wr_dat_ready[0]),
    .vec_dat_data  (wr_dat_data[0]),
    .vec_dat_strb  (wr_dat_strb[0]),
    .vec_bdone     (wr_bdone[0])
  );

  mce_warp_engine u_wrp (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (warp_start),
    .vec_base       (warp_vec_base),
    .plane_base     (warp_plane_base),
    .out_base       (warp_out_base),
    .plane_pitch    (warp_plane_pitch),
    .vec_pitch      (warp_vec_pitch),
    .t              (warp_t),
    .width          (warp_width),
    .height         (warp_height),
    .busy           (warp_busy),
    .done           (warp_done),
    .tile_req_valid (rd_req_valid[2]),
    .tile_req_ready (rd_req_ready[2]),
    .tile_req_addr  (rd_req_addr[2]),
    .tile_req_len   (rd_req_len[2]),
    .tile_rsp_valid (rd_rsp_valid[2]),
    .tile_rsp_ready (rd_rsp_ready[2]),
    .vrd_req_valid  (rd_req_valid[3]),
    .vrd_req_ready  (rd_req_ready[3]),
    .vrd_req_addr   (rd_req_addr[3]),
    .vrd_req_len    (rd_req_len[3]),
    .vrd_rsp_valid  (rd_rsp_valid[3]),
    .vrd_rsp_ready  (rd_rsp_ready[3]),
    .rsp_data       (rd_rsp_data),
    .rsp_last       (rd_rsp_last),
    .pln_req_valid  (wr_req_valid[1]),
    .pln_req_ready  (wr_req_ready[1]),
    .pln_req_addr   (wr_req_addr[1]),
    .pln_req_len    (wr_req_len[1]),
    .pln_dat_valid  (wr_dat_valid[1]),
    .pln_dat_ready  (wr_dat_ready[1]),
    .pln_dat_data   (wr_dat_data[1]),
    .pln_dat_strb   (wr_dat_strb[1]),
    .pln_bdone      (wr_bdone[1])
  );

endmodule
