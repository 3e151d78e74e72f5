module mce_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic [63:0] macro_data;
  logic        read_valid;
  logic        data_clk;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .we_in   (wr_en),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (rd_en | wr_en)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_en;
    end
  end

  // output register
  mce_clock_gate u_data_gate (
    .clk     (clk),
    .en      (read_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= macro_data;
  end

  // single-port macro
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && wr_en));
    end
  end

endmodule
