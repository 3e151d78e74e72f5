module mce_axi_rd (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       req_valid,
  output logic [3:0]       req_ready,
  input  logic [3:0][34:0] req_addr,
  input  logic [3:0][7:0]  req_len,
  output logic [3:0]       rsp_valid,
  input  logic [3:0]       rsp_ready,
  output logic [255:0]     rsp_data,
  output logic             rsp_last,
  output logic             err,

  input  logic [3:0]       arcache,
  input  logic [2:0]       arprot,

  output logic [1:0]       m_axi_arid,
  output logic [39:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic [3:0]       m_axi_arcache,
  output logic [2:0]       m_axi_arprot,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  input  logic [1:0]       m_axi_rid,
  input  logic [255:0]     m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready
);

  localparam int ENTRY_BITS = 52;
  localparam int DEPTH = 3;

  // round-robin grant
  logic [1:0]            last_grant;
  logic [1:0]            grant_id;
  logic                  grant_any;
  logic                  slot_free;
  logic [ENTRY_BITS-1:0] new_entry;

  always_comb begin
    grant_id = last_grant;
    grant_any = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_any && req_valid[2'(last_grant + 2'(step))]) begin
        grant_id = 2'(last_grant + 2'(step));
        grant_any = 1'b1;
      end
    end
  end

  assign new_entry = {grant_id, req_addr[grant_id], req_len[grant_id], arcache, arprot};

  always_comb begin
    req_ready = '0;
    req_ready[grant_id] = grant_any & slot_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (grant_any && slot_free) begin
      last_grant <= grant_id;
    end
  end

  // AR output register, two entries
  logic                  head_valid;
  logic                  tail_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] tail_entry;
  logic                  push;
  logic                  pop;
  logic                  head_load;
  logic                  tail_load;
  logic                  head_clk;
  logic                  tail_clk;

  assign slot_free = !tail_valid;
  assign push = grant_any & slot_free;

  // m_axi_arready reaches only these enables and the valid flags
  assign pop = head_valid & m_axi_arready;
  assign head_load = (push & (!head_valid | pop)) | (pop & tail_valid);
  assign tail_load = push & head_valid & !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= push | tail_valid | (head_valid & !pop);
      tail_valid <= (tail_valid & !pop) | tail_load;
    end
  end

  mce_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load | !rst_n),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  mce_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (tail_load),
    .test_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_entry <= '0;
    end else if (tail_valid) begin
      head_entry <= tail_entry;
    end else begin
      head_entry <= new_entry;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= new_entry;
  end

  assign m_axi_arid = head_entry[51:50];
  assign m_axi_araddr = {head_entry[49:15], 5'b00000};
  assign m_axi_arlen = head_entry[14:7];
  assign m_axi_arcache = head_entry[6:3];
  assign m_axi_arprot = head_entry[2:0];
  assign m_axi_arvalid = head_valid;

  // R capture flops, ahead of any logic
  logic         rready_q;
  logic         rready_seen;
  logic         rvalid_in;
  logic [1:0]   rid_in;
  logic [255:0] rdata_in;
  logic [1:0]   rresp_in;
  logic         rlast_in;
  logic         capture_clk;
  logic         beat_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_in <= 1'b0;
      rready_seen <= 1'b0;
    end else begin
      rvalid_in <= m_axi_rvalid;
      rready_seen <= rready_q;
    end
  end

  mce_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (rready_q),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rid_in <= m_axi_rid;
    rdata_in <= m_axi_rdata;
    rresp_in <= m_axi_rresp;
    rlast_in <= m_axi_rlast;
  end

  assign beat_in = rvalid_in & rready_seen;

  // capture buffer
  logic [DEPTH-1:0][258:0] buffer_word;
  logic [258:0]            head_word;
  logic [1:0]              write_index;
  logic [1:0]              read_index;
  logic [1:0]              count;
  logic [1:0]              count_next;
  logic                    head_id_valid;
  logic [1:0]              head_id;
  logic                    beat_out;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic         slot_clk;
    logic [258:0] word;

    mce_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (beat_in && write_index == 2'(slot)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= {rid_in, rlast_in, rdata_in};
    end

    assign buffer_word[slot] = word;
  end

  assign head_word = buffer_word[read_index];
  assign head_id_valid = count != 2'd0;
  assign head_id = head_word[258:257];
  assign beat_out = head_id_valid & rsp_ready[head_id];
  assign rsp_last = head_word[256];
  assign rsp_data = head_word[255:0];

  always_comb begin
    rsp_valid = '0;
    rsp_valid[head_id] = head_id_valid;
  end

  assign count_next = 2'(count + 2'(beat_in) - 2'(beat_out));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (beat_in) begin
        write_index <= (write_index == 2'(DEPTH - 1)) ? 2'd0 : 2'(write_index + 2'd1);
      end
      if (beat_out) begin
        read_index <= (read_index == 2'(DEPTH - 1)) ? 2'd0 : 2'(read_index + 2'd1);
      end
    end
  end

  // RREADY stays high while the buffer can take the beat in the capture
  // flops and one more; the count assumes that no entry leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= 3'(count_next) + 3'(rready_q) + 3'd1 <= 3'(DEPTH);
    end
  end

  assign m_axi_rready = rready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err <= 1'b0;
    end else begin
      err <= beat_in & (rresp_in != 2'b00);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_in && count == 2'(DEPTH) && !beat_out));
    end
  end

endmodule
