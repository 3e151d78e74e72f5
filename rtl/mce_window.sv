module mce_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_en,
  input  logic         read_dir,
  input  logic [2:0]   read_field,
  input  logic [2:0]   read_phase,
  input  logic [1:0]   read_slot,
  input  logic [1:0]   read_col,
  output logic [511:0] read_data,

  input  logic         refill_valid,
  output logic         refill_ready,
  input  logic [255:0] refill_data,
  input  logic         refill_dir,
  input  logic [2:0]   refill_bank,
  input  logic [2:0]   refill_field,
  input  logic [1:0]   refill_slot,
  input  logic         refill_last,
  output logic [1:0]   chunk_done
);

  // refill beat buffer
  // A beat is one row of a chunk, four words for one bank. Two beats are
  // written at once when they go to different banks, which consecutive rows
  // always do. The older entry wins a bank conflict, so the beats of one
  // reference complete in order.
  logic         entry_valid [2];
  logic [63:0]  entry_data [2];
  logic         entry_dir [2];
  logic [2:0]   entry_bank [2];
  logic [2:0]   entry_field [2];
  logic [1:0]   entry_slot [2];
  logic         entry_last [2];
  logic [1:0]   entry_word [2];
  logic         entry_write [2];
  logic         entry_take [2];
  logic         older;

  assign refill_ready = ~entry_valid[0] | ~entry_valid[1];
  assign entry_take[0] = refill_valid & ~entry_valid[0];
  assign entry_take[1] = refill_valid & entry_valid[0] & ~entry_valid[1];

  logic [1:0] entry_open;
  logic       same_bank;

  assign entry_open[0] = entry_valid[0] & ~(read_en & read_dir == entry_dir[0]);
  assign entry_open[1] = entry_valid[1] & ~(read_en & read_dir == entry_dir[1]);
  assign same_bank = entry_dir[0] == entry_dir[1] && entry_bank[0] == entry_bank[1];
  assign entry_write[0] = entry_open[0] & ~(older & entry_open[1] & same_bank);
  assign entry_write[1] = entry_open[1] & ~(~older & entry_open[0] & same_bank);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         data_clk;
    logic [255:0] data_q;
    logic         dir_q;
    logic [2:0]   bank_q;
    logic [2:0]   field_q;
    logic [1:0]   slot_q;
    logic         last_q;

    // The beat moves down one word at each write, so the word being written
    // is always the lowest. The banks' write data then come straight from
    // these flops, with no word select in front of the 16 banks.
    mce_clock_gate u_gate (.clk(clk), .en(entry_take[e] | entry_write[e]), .test_en(scan_en),
                           .gclk(data_clk));

    always_ff @(posedge data_clk) begin
      if (entry_take[e]) begin
        data_q <= refill_data;
        dir_q <= refill_dir;
        bank_q <= refill_bank;
        field_q <= refill_field;
        slot_q <= refill_slot;
        last_q <= refill_last;
      end else begin
        data_q <= {64'd0, data_q[255:64]};
      end
    end

    assign entry_data[e] = data_q[63:0];
    assign entry_dir[e] = dir_q;
    assign entry_bank[e] = bank_q;
    assign entry_field[e] = field_q;
    assign entry_slot[e] = slot_q;
    assign entry_last[e] = last_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_word[e] <= '0;
      end else if (entry_take[e]) begin
        entry_valid[e] <= 1'b1;
        entry_word[e] <= '0;
      end else if (entry_write[e]) begin
        entry_valid[e] <= entry_word[e] != 2'd3;
        entry_word[e] <= entry_word[e] + 2'd1;
      end
    end
  end

  // The entry that is still valid is the older one when a beat arrives.
  always_ff @(posedge clk) begin
    if (!rst_n)
      older <= 1'b0;
    else if (entry_take[0] & entry_valid[1])
      older <= 1'b1;
    else if (entry_take[1] & entry_valid[0])
      older <= 1'b0;
    else if (entry_take[0] | entry_take[1])
      older <= entry_take[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_done <= '0;
    end else begin
      chunk_done <= '0;
      for (int e = 0; e < 2; e++)
        if (entry_write[e] && entry_word[e] == 2'd3 && entry_last[e])
          chunk_done[entry_dir[e]] <= 1'b1;
    end
  end

  // banks
  // rows y0 to y0 + 7 wrap over the banks, so the banks below the phase
  // take the next block row
  logic [7:0] wrap_banks;
  logic [1:0] read_dir_pipe;

  assign wrap_banks = ~(8'hff << read_phase);

  logic [63:0] fwd_data [8];
  logic [63:0] bwd_data [8];

  always_ff @(posedge clk) begin
    read_dir_pipe <= {read_dir_pipe[0], read_dir};
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [6:0]  read_addr;
    logic [6:0]  fwd_addr;
    logic [6:0]  bwd_addr;
    logic [63:0] fwd_wdata;
    logic [63:0] bwd_wdata;
    logic        write_fwd;
    logic        write_bwd;
    logic [2:0]  field;

    assign field = read_field + {2'b00, wrap_banks[b]};
    assign read_addr = {field, read_slot, read_col};

    always_comb begin
      write_fwd = 1'b0;
      write_bwd = 1'b0;
      fwd_addr = '0;
      bwd_addr = '0;
      for (int e = 0; e < 2; e++) begin
        if (entry_write[e] && entry_bank[e] == 3'(b)) begin
          if (entry_dir[e]) begin
            write_bwd = 1'b1;
            bwd_addr = {entry_field[e], entry_slot[e], entry_word[e]};
          end else begin
            write_fwd = 1'b1;
            fwd_addr = {entry_field[e], entry_slot[e], entry_word[e]};
          end
        end
      end
    end

    // The write data are chosen from the entry registers alone, so that the
    // read requests stay off their path. Two entries for one bank and
    // direction are written oldest first, and a bank ignores its data when
    // it is not written.
    logic [1:0] fwd_target;
    logic [1:0] bwd_target;

    for (genvar e = 0; e < 2; e++) begin : g_target
      assign fwd_target[e] = entry_valid[e] & ~entry_dir[e] & (entry_bank[e] == 3'(b));
      assign bwd_target[e] = entry_valid[e] & entry_dir[e] & (entry_bank[e] == 3'(b));
    end

    assign fwd_wdata = fwd_target[1] & (~fwd_target[0] | older) ? entry_data[1] : entry_data[0];
    assign bwd_wdata = bwd_target[1] & (~bwd_target[0] | older) ? entry_data[1] : entry_data[0];

    mce_sram_128x64 u_fwd (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .rd_en(read_en & ~read_dir),
      .rd_addr(read_addr),
      .wr_en(write_fwd),
      .wr_addr(fwd_addr),
      .wr_data(fwd_wdata),
      .rd_data(fwd_data[b])
    );

    mce_sram_128x64 u_bwd (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .rd_en(read_en & read_dir),
      .rd_addr(read_addr),
      .wr_en(write_bwd),
      .wr_addr(bwd_addr),
      .wr_data(bwd_wdata),
      .rd_data(bwd_data[b])
    );

    assign read_data[64*b +: 64] = read_dir_pipe[1] ? bwd_data[b] : fwd_data[b];
  end

endmodule
