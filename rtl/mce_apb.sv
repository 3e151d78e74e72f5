module mce_apb (
  input  logic            pclk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [11:2]     paddr,
  input  logic            psel,
  input  logic            penable,
  input  logic            pwrite,
  input  logic [31:0]     pwdata,
  input  logic [3:0]      pstrb,
  output logic [31:0]     prdata,
  output logic            pready,
  output logic            pslverr,
  output logic            irq,

  output logic            cmd_start,
  output logic [1:0]      cmd_code,
  input  logic            cmd_done,
  input  logic            cmd_fail,
  input  logic            core_reset,

  input  logic [3:0]      event_set,
  input  logic            est_busy,
  input  logic            warp_busy,
  input  logic            frame_pending,
  input  logic [2:0]      field,
  input  logic [15:0]     overrun_count,

  output logic            warp_enable,
  output logic [6:0]      width,
  output logic [9:0]      height,
  output logic [10:0]     luma_pitch,
  output logic [10:0]     plane_pitch,
  output logic [10:0]     vec_pitch,
  output logic [13:0]     smooth_sad,
  output logic [31:0]     est_cur_base,
  output logic [31:0]     est_prev_base,
  output logic [31:0]     est_next_base,
  output logic [31:0]     est_vec_base,
  output logic [31:0]     warp_vec_base,
  output logic [31:0]     warp_r_base,
  output logic [31:0]     warp_g_base,
  output logic [31:0]     warp_b_base,
  output logic [5:0][31:0] field_base,
  output logic [5:0][7:0] field_time,
  output logic [3:0]      arcache,
  output logic [2:0]      arprot,
  output logic [3:0]      awcache,
  output logic [2:0]      awprot
);

  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CMD = 10'h002;
  localparam logic [9:0] INDEX_STATUS = 10'h003;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'h004;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] INDEX_CORE_STATUS = 10'h006;
  localparam int WORDS = 64;

  // writable bits and reset value of each word, by word index
  function automatic logic [31:0] word_mask(input int index);
    case (index)
      1: word_mask = 32'h0000_0001;
      5: word_mask = 32'h0000_000F;
      7: word_mask = 32'h0000_7F7F;
      8: word_mask = 32'h03FF_007F;
      9, 10, 11: word_mask = 32'h0000_FFE0;
      12: word_mask = 32'h0000_3FFF;
      16, 17, 18, 19, 20, 21, 22, 23: word_mask = 32'hFFFF_FFFF;
      24, 25, 26, 27, 28, 29: word_mask = 32'hFFFF_FFFF;
      32: word_mask = 32'hFFFF_FFFF;
      33: word_mask = 32'h0000_FFFF;
      default: word_mask = 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] word_reset(input int index);
    case (index)
      7: word_reset = 32'h0000_0303;
      8: word_reset = 32'h021C_0078;
      9: word_reset = 32'h0000_03C0;
      10: word_reset = 32'h0000_0780;
      11: word_reset = 32'h0000_01E0;
      12: word_reset = 32'h0000_0200;
      32: word_reset = 32'h8055_2B00;
      33: word_reset = 32'h0000_D5AB;
      default: word_reset = 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_word, input logic [31:0] new_word, input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[8*lane +: 8] = strobe[lane] ? new_word[8*lane +: 8] : old_word[8*lane +: 8];
    end
  endfunction

  // transfer phases
  // a transfer is answered from its first cycle seen out of reset, so an
  // access whose setup cycle fell inside presetn still completes
  logic        request;
  logic        complete;
  logic [5:0]  word_index;
  logic        known;
  logic        core_locked;
  logic        error_now;
  logic [1:0]  command_bits;
  logic        launch;
  logic        waiting;
  logic        write_now;
  logic [31:0] read_value;

  assign request = psel & !pready & !waiting;
  assign complete = psel & penable & pready;
  assign write_now = complete & pwrite & !pslverr;

  assign word_index = paddr[7:2];
  assign known = (paddr[11:8] == 4'd0) & ((word_index <= 6'd12) | ((word_index >= 6'd16) & (word_index <= 6'd29)) | (word_index == 6'd32) | (word_index == 6'd33));

  assign core_locked = core_reset & ((paddr == INDEX_CMD) | (paddr == INDEX_CORE_STATUS));
  assign error_now = !known | core_locked;
  assign command_bits = pwdata[1:0] & {2{pstrb[0]}};
  assign launch = request & pwrite & (paddr == INDEX_CMD) & (command_bits != 2'b00) & !core_reset;

  // read-write words
  logic [WORDS-1:0][31:0] word;

  for (genvar index = 0; index < WORDS; index++) begin : g_word
    if (word_mask(index) != 32'd0) begin : g_stored
      logic        word_clk;
      logic        word_write;
      logic [31:0] stored;

      assign word_write = write_now & (paddr == 10'(index));

      mce_clock_gate u_word_gate (
        .clk     (pclk),
        .en      (word_write | !rst_n),
        .test_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          stored <= word_reset(index);
        end else begin
          stored <= merge_bytes(stored, pwdata, pstrb) & word_mask(index);
        end
      end

      assign word[index] = stored;
    end else begin : g_empty
      assign word[index] = 32'd0;
    end
  end

  // interrupt status
  logic [3:0] irq_status;
  logic [3:0] irq_clear;

  assign irq_clear = (write_now && paddr == INDEX_IRQ_STATUS) ? (pwdata[3:0] & {4{pstrb[0]}}) : 4'd0;

  // an event in the cycle of its clear wins, so no event is lost
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_set;
      irq <= |(irq_status & word[INDEX_IRQ_ENABLE][3:0]);
    end
  end

  // read data
  always_comb begin
    case (paddr)
      INDEX_ID: read_value = 32'h4D43_4501;
      INDEX_CMD: read_value = 32'd0;
      INDEX_STATUS: read_value = {31'd0, core_reset};
      INDEX_IRQ_STATUS: read_value = {28'd0, irq_status};
      INDEX_CORE_STATUS: read_value = {overrun_count, 9'd0, field, 1'b0, frame_pending, warp_busy, est_busy};
      default: read_value = word[word_index];
    endcase
  end

  // response, held only by a command write
  logic read_clk;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      waiting <= 1'b0;
      cmd_start <= 1'b0;
    end else begin
      pready <= (request & !launch) | (waiting & (cmd_done | cmd_fail));
      pslverr <= request ? error_now : (waiting & cmd_fail);
      waiting <= launch | (waiting & !cmd_done & !cmd_fail);
      cmd_start <= launch;
    end
  end

  mce_clock_gate u_read_gate (
    .clk     (pclk),
    .en      (request | !rst_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n || pwrite || error_now) begin
      prdata <= 32'd0;
    end else begin
      prdata <= read_value;
    end
  end

  logic command_clk;

  mce_clock_gate u_command_gate (
    .clk     (pclk),
    .en      (launch | !rst_n),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      cmd_code <= 2'd0;
    end else begin
      cmd_code <= command_bits;
    end
  end

  // register fields
  assign warp_enable = word[1][0];
  assign arcache = word[7][3:0];
  assign arprot = word[7][6:4];
  assign awcache = word[7][11:8];
  assign awprot = word[7][14:12];
  assign width = word[8][6:0];
  assign height = word[8][25:16];
  assign luma_pitch = word[9][15:5];
  assign plane_pitch = word[10][15:5];
  assign vec_pitch = word[11][15:5];
  assign smooth_sad = word[12][13:0];
  assign est_cur_base = word[16];
  assign est_prev_base = word[17];
  assign est_next_base = word[18];
  assign est_vec_base = word[19];
  assign warp_vec_base = word[20];
  assign warp_r_base = word[21];
  assign warp_g_base = word[22];
  assign warp_b_base = word[23];

  for (genvar number = 0; number < 6; number++) begin : g_field
    assign field_base[number] = word[24 + number];
    assign field_time[number] = word[32 + number / 4][8 * (number % 4) +: 8];
  end

endmodule
