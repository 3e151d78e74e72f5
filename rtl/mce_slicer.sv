module mce_slicer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [31:0]  out_base,
  input  logic         pair_valid,
  input  logic [15:0]  pair_data,
  input  logic [3:0]   pair_tag,
  input  logic [3:0]   stamp,
  output logic [13:0]  turn_read_done,
  input  logic [13:0]  fetch_count,
  input  logic         fetch_done,
  output logic         pln_req_valid,
  input  logic         pln_req_ready,
  output logic [34:0]  pln_req_addr,
  output logic [7:0]   pln_req_len,
  output logic         pln_dat_valid,
  input  logic         pln_dat_ready,
  output logic [255:0] pln_dat_data,
  output logic [31:0]  pln_dat_strb,
  input  logic         pln_bdone,
  output logic         field_done
);

  // staging row, pairs shift in from the top
  logic [127:0] staging;
  logic [2:0]   pair_count;
  logic [3:0]   write_row;
  logic [4:0]   write_block;
  logic         row_full;
  logic         row_last;
  logic [7:0]   write_addr;
  logic         write_bank;
  logic [13:0]  turn_written;
  logic         staging_clk;
  logic [3:0]   pair_age;

  mce_clock_gate u_staging_gate (
    .clk     (clk),
    .en      (pair_valid),
    .test_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= {pair_data, staging[127:16]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pair_count <= 3'd0;
      write_row <= 4'd0;
      write_block <= 5'd0;
      row_full <= 1'b0;
      row_last <= 1'b0;
      turn_written <= 14'd0;
    end else begin
      row_full <= pair_valid && pair_count == 3'd7;
      row_last <= pair_valid && pair_count == 3'd7 && write_row == 4'd15;
      if (pair_valid) begin
        pair_count <= pair_count + 3'd1;
        if (pair_count == 3'd7) begin
          write_row <= write_row + 4'd1;
          if (write_row == 4'd15)
            write_block <= write_block + 5'd1;
        end
      end
      if (row_full && row_last)
        turn_written <= turn_written + 14'd1;
    end
  end

  logic write_addr_clk;

  mce_clock_gate u_write_addr_gate (
    .clk     (clk),
    .en      (pair_valid),
    .test_en (scan_en),
    .gclk    (write_addr_clk)
  );

  always_ff @(posedge write_addr_clk) begin
    write_addr <= {write_block[3:0], write_row};
    write_bank <= write_block[4];
  end

  // ring read to staging entry, including this cycle's load
  assign pair_age = stamp - pair_tag + 4'd1;

  always_ff @(posedge clk) begin
    if (rst_n && pair_valid)
      assert (pair_age <= 4'd7);
  end

  // reader: one pass over a block's 16 words gathers two planes
  logic [13:0] read_block;
  logic [1:0]  read_pass;
  logic [3:0]  read_row;
  logic        pass_busy;
  logic        write_next;
  logic        bank_next;
  logic        read_go;
  logic        read_q;
  logic        read_bank_q;
  logic [7:0]  read_addr_q;
  logic [1:0]  read_pass_q;
  logic        pass_end;

  assign write_next = pair_valid && pair_count == 3'd7;
  assign bank_next = write_block[4];
  assign read_go = read_block != turn_written
    && (read_row != 4'd0 || !pass_busy)
    && !(write_next && bank_next == read_block[4]);
  assign turn_read_done = read_block;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_block <= 14'd0;
      read_pass <= 2'd0;
      read_row <= 4'd0;
      pass_busy <= 1'b0;
      read_q <= 1'b0;
    end else begin
      read_q <= read_go;
      if (read_go && read_row == 4'd0)
        pass_busy <= 1'b1;
      else if (pass_end)
        pass_busy <= 1'b0;
      if (read_go) begin
        read_row <= read_row + 4'd1;
        if (read_row == 4'd15) begin
          read_pass <= read_pass + 2'd1;
          if (read_pass == 2'd3)
            read_block <= read_block + 14'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_block[4];
    read_addr_q <= {read_block[3:0], read_row};
    read_pass_q <= read_pass;
  end

  // corner-turn memories
  logic [1:0][127:0] turn_data;

  mce_sram_256x128 u_turn0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (read_q && !read_bank_q),
    .rd_addr (read_addr_q),
    .wr_en   (row_full && !write_bank),
    .wr_addr (write_addr),
    .wr_data (staging),
    .rd_data (turn_data[0])
  );

  mce_sram_256x128 u_turn1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (read_q && read_bank_q),
    .rd_addr (read_addr_q),
    .wr_en   (row_full && write_bank),
    .wr_addr (write_addr),
    .wr_data (staging),
    .rd_data (turn_data[1])
  );

  // gather planes 2p and 2p + 1
  logic         read_m;
  logic         read_s;
  logic         bank_m;
  logic         bank_s;
  logic [1:0]   pass_m;
  logic [1:0]   pass_s;
  logic [127:0] word_s;
  logic [15:0]  low_bits;
  logic [15:0]  high_bits;
  logic [255:0] gather_low;
  logic [255:0] gather_high;
  logic [3:0]   gather_count;
  logic         low_pending;
  logic         high_pending;
  logic         out_free;
  logic         move_low;
  logic         move_high;
  logic         gather_clk;
  logic         out_valid;
  logic         beat_take;
  logic         burst_open;
  logic [2:0]   beat_count;
  logic [1:0]   out_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_m <= 1'b0;
      read_s <= 1'b0;
    end else begin
      read_m <= read_q;
      read_s <= read_m;
    end
  end

  always_ff @(posedge clk) begin
    bank_m <= read_bank_q;
    bank_s <= bank_m;
    pass_m <= read_pass_q;
    pass_s <= pass_m;
  end

  assign word_s = bank_s ? turn_data[1] : turn_data[0];

  for (genvar c = 0; c < 16; c++) begin : g_bit
    assign low_bits[c] = word_s[8*c + {pass_s, 1'b0}];
    assign high_bits[c] = word_s[8*c + {pass_s, 1'b1}];
  end

  mce_clock_gate u_gather_gate (
    .clk     (clk),
    .en      (read_s),
    .test_en (scan_en),
    .gclk    (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_low <= {low_bits, gather_low[255:16]};
    gather_high <= {high_bits, gather_high[255:16]};
  end

  assign beat_take = pln_dat_valid && pln_dat_ready;
  assign out_free = !out_valid || beat_take;
  assign move_low = low_pending && out_free;
  assign move_high = !low_pending && high_pending && out_free;
  assign pass_end = move_high;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      gather_count <= 4'd0;
      low_pending <= 1'b0;
      high_pending <= 1'b0;
      out_pass <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      if (read_s)
        gather_count <= gather_count + 4'd1;

      if (read_s && gather_count == 4'd15)
        low_pending <= 1'b1;
      else if (move_low)
        low_pending <= 1'b0;

      if (read_s && gather_count == 4'd15)
        high_pending <= 1'b1;
      else if (move_high)
        high_pending <= 1'b0;

      if (move_high)
        out_pass <= out_pass + 2'd1;

      if (move_low || move_high)
        out_valid <= 1'b1;
      else if (beat_take)
        out_valid <= 1'b0;
    end
  end

  logic out_clk;

  mce_clock_gate u_out_gate (
    .clk     (clk),
    .en      (move_low || move_high),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pln_dat_data <= move_low ? gather_low : gather_high;
  end

  assign pln_dat_strb = 32'hffff_ffff;
  assign pln_dat_valid = out_valid && burst_open;
  assign pln_req_len = 8'd7;

  // one burst a block, requested when its plane 0 is ready
  logic burst_request;
  logic [34:0] out_addr;
  logic addr_clk;

  assign burst_request = move_low && out_pass == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pln_req_valid <= 1'b0;
      burst_open <= 1'b0;
      beat_count <= 3'd0;
    end else begin
      if (burst_request)
        pln_req_valid <= 1'b1;
      else if (pln_req_ready)
        pln_req_valid <= 1'b0;

      if (pln_req_valid && pln_req_ready)
        burst_open <= 1'b1;
      else if (beat_take && beat_count == 3'd7)
        burst_open <= 1'b0;

      if (beat_take)
        beat_count <= beat_count + 3'd1;
    end
  end

  mce_clock_gate u_addr_gate (
    .clk     (clk),
    .en      (start || burst_request),
    .test_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (start) begin
      out_addr <= {out_base, 3'b000};
    end else begin
      pln_req_addr <= out_addr;
      out_addr <= out_addr + 35'd8;
    end
  end

  // field done after the last write response
  logic [13:0] bursts_done;
  logic        running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_done <= 14'd0;
      running <= 1'b0;
      field_done <= 1'b0;
    end else if (start) begin
      bursts_done <= 14'd0;
      running <= 1'b1;
      field_done <= 1'b0;
    end else begin
      if (pln_bdone)
        bursts_done <= bursts_done + 14'd1;
      field_done <= running && fetch_done && bursts_done == fetch_count;
      if (running && fetch_done && bursts_done == fetch_count)
        running <= 1'b0;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && read_s)
      assert (!low_pending && !high_pending);
    // the next burst may load while the last beat of the open one is taken
    if (rst_n && burst_request)
      assert (!pln_req_valid && (!burst_open || (beat_take && beat_count == 3'd7)));
  end

endmodule
