module mce_axi_wr (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        req_valid,
  output logic [1:0]        req_ready,
  input  logic [1:0][34:0]  req_addr,
  input  logic [1:0][7:0]   req_len,
  input  logic [1:0]        dat_valid,
  output logic [1:0]        dat_ready,
  input  logic [1:0][255:0] dat_data,
  input  logic [1:0][31:0]  dat_strb,
  output logic [1:0]        bdone,
  output logic              err,

  input  logic [3:0]        awcache,
  input  logic [2:0]        awprot,

  output logic              m_axi_awid,
  output logic [39:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [3:0]        m_axi_awcache,
  output logic [2:0]        m_axi_awprot,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [255:0]      m_axi_wdata,
  output logic [31:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  input  logic              m_axi_bid,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready
);

  localparam int AW_BITS = 51;
  localparam int W_BITS = 289;

  // burst grant, one burst at a time
  logic       burst_active;
  logic       burst_stream;
  logic [7:0] burst_len;
  logic [7:0] beat_count;
  logic       last_grant;
  logic       grant_id;
  logic       grant;
  logic       aw_slot_free;
  logic       aw_head_valid;
  logic       aw_tail_valid;
  logic       w_slot_free;
  logic       beat_open;
  logic       beat_push;
  logic       beat_last;
  logic       burst_clk;

  always_comb begin
    if (req_valid[!last_grant]) begin
      grant_id = !last_grant;
    end else begin
      grant_id = last_grant;
    end
  end

  assign grant = !burst_active & req_valid[grant_id] & aw_slot_free;

  always_comb begin
    req_ready = '0;
    req_ready[grant_id] = grant;
  end

  // the beats of a burst wait while its AW sits behind another, so WVALID
  // never comes ahead of the burst's own AWVALID
  assign beat_open = burst_active & w_slot_free & !aw_tail_valid;

  always_comb begin
    dat_ready = '0;
    dat_ready[burst_stream] = beat_open;
  end

  assign beat_push = beat_open & dat_valid[burst_stream];
  assign beat_last = beat_count == burst_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      last_grant <= 1'b1;
    end else if (grant) begin
      burst_active <= 1'b1;
      last_grant <= grant_id;
    end else if (beat_push && beat_last) begin
      burst_active <= 1'b0;
    end
  end

  mce_clock_gate u_burst_gate (
    .clk     (clk),
    .en      (grant | beat_push | !rst_n),
    .test_en (scan_en),
    .gclk    (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      burst_stream <= 1'b0;
      burst_len <= '0;
      beat_count <= '0;
    end else if (grant) begin
      burst_stream <= grant_id;
      burst_len <= req_len[grant_id];
      beat_count <= '0;
    end else begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // AW output register, two entries
  logic [AW_BITS-1:0] aw_head;
  logic [AW_BITS-1:0] aw_tail;
  logic [AW_BITS-1:0] aw_new;
  logic               aw_pop;
  logic               aw_head_load;
  logic               aw_tail_load;
  logic               aw_head_clk;
  logic               aw_tail_clk;

  assign aw_new = {grant_id, req_addr[grant_id], req_len[grant_id], awcache, awprot};
  assign aw_slot_free = !aw_tail_valid;

  // m_axi_awready reaches only these enables and the valid flags
  assign aw_pop = aw_head_valid & m_axi_awready;
  assign aw_head_load = (grant & (!aw_head_valid | aw_pop)) | (aw_pop & aw_tail_valid);
  assign aw_tail_load = grant & aw_head_valid & !aw_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_head_valid <= 1'b0;
      aw_tail_valid <= 1'b0;
    end else begin
      aw_head_valid <= grant | aw_tail_valid | (aw_head_valid & !aw_pop);
      aw_tail_valid <= (aw_tail_valid & !aw_pop) | aw_tail_load;
    end
  end

  mce_clock_gate u_aw_head_gate (
    .clk     (clk),
    .en      (aw_head_load | !rst_n),
    .test_en (scan_en),
    .gclk    (aw_head_clk)
  );

  mce_clock_gate u_aw_tail_gate (
    .clk     (clk),
    .en      (aw_tail_load),
    .test_en (scan_en),
    .gclk    (aw_tail_clk)
  );

  always_ff @(posedge aw_head_clk) begin
    if (!rst_n) begin
      aw_head <= '0;
    end else if (aw_tail_valid) begin
      aw_head <= aw_tail;
    end else begin
      aw_head <= aw_new;
    end
  end

  always_ff @(posedge aw_tail_clk) begin
    aw_tail <= aw_new;
  end

  assign m_axi_awid = aw_head[50];
  assign m_axi_awaddr = {aw_head[49:15], 5'b00000};
  assign m_axi_awlen = aw_head[14:7];
  assign m_axi_awcache = aw_head[6:3];
  assign m_axi_awprot = aw_head[2:0];
  assign m_axi_awvalid = aw_head_valid;

  // W output register, two entries
  logic              w_head_valid;
  logic              w_tail_valid;
  logic [W_BITS-1:0] w_head;
  logic [W_BITS-1:0] w_tail;
  logic [W_BITS-1:0] w_new;
  logic              w_pop;
  logic              w_head_load;
  logic              w_tail_load;
  logic              w_head_clk;
  logic              w_tail_clk;

  assign w_new = {beat_last, dat_strb[burst_stream], dat_data[burst_stream]};
  assign w_slot_free = !w_tail_valid;

  // m_axi_wready reaches only these enables and the valid flags
  assign w_pop = w_head_valid & m_axi_wready;
  assign w_head_load = (beat_push & (!w_head_valid | w_pop)) | (w_pop & w_tail_valid);
  assign w_tail_load = beat_push & w_head_valid & !w_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_head_valid <= 1'b0;
      w_tail_valid <= 1'b0;
    end else begin
      w_head_valid <= beat_push | w_tail_valid | (w_head_valid & !w_pop);
      w_tail_valid <= (w_tail_valid & !w_pop) | w_tail_load;
    end
  end

  mce_clock_gate u_w_head_gate (
    .clk     (clk),
    .en      (w_head_load | !rst_n),
    .test_en (scan_en),
    .gclk    (w_head_clk)
  );

  mce_clock_gate u_w_tail_gate (
    .clk     (clk),
    .en      (w_tail_load),
    .test_en (scan_en),
    .gclk    (w_tail_clk)
  );

  always_ff @(posedge w_head_clk) begin
    if (!rst_n) begin
      w_head <= '0;
    end else if (w_tail_valid) begin
      w_head <= w_tail;
    end else begin
      w_head <= w_new;
    end
  end

  always_ff @(posedge w_tail_clk) begin
    w_tail <= w_new;
  end

  assign m_axi_wlast = w_head[288];
  assign m_axi_wstrb = w_head[287:256];
  assign m_axi_wdata = w_head[255:0];
  assign m_axi_wvalid = w_head_valid;

  // B capture flops, ahead of any logic
  logic       bready_q;
  logic       bready_seen;
  logic       bvalid_in;
  logic       bid_in;
  logic [1:0] bresp_in;
  logic       response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      bready_seen <= 1'b0;
      bvalid_in <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      bready_seen <= bready_q;
      bvalid_in <= m_axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    bid_in <= m_axi_bid;
    bresp_in <= m_axi_bresp;
  end

  assign m_axi_bready = bready_q;
  assign response = bvalid_in & bready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bdone <= '0;
      err <= 1'b0;
    end else begin
      bdone[0] <= response & !bid_in;
      bdone[1] <= response & bid_in;
      err <= response & (bresp_in != 2'b00);
    end
  end

endmodule
