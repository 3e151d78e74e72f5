`timescale 1ns/1ps

module mce_xprop_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 64.0;
  localparam real RUN_LENGTH = 300.0;
  localparam logic [31:0] ID_VALUE = 32'h4D434501;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  // handshake inputs are driven, payloads stay unknown
  logic         m_axi_arready = 1'b0;
  logic         m_axi_awready = 1'b0;
  logic         m_axi_wready = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'bx;
  logic [11:0]  paddr = 'x;

  wire  [1:0]   m_axi_arid;
  wire  [7:0]   m_axi_arlen;
  wire          m_axi_arvalid;
  wire          m_axi_rready;
  wire          m_axi_awid;
  wire  [7:0]   m_axi_awlen;
  wire          m_axi_awvalid;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  wire          m_axi_bready;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;

  mce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .field_start   (1'b0),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (2'bx),
    .m_axi_rdata   (256'bx),
    .m_axi_rresp   (2'bx),
    .m_axi_rlast   (1'bx),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awcache (),
    .m_axi_awprot  (),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (1'bx),
    .m_axi_bresp   (2'bx),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (32'bx),
    .pstrb         (4'bx),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (32'bx),
    .scan_out      ()
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // control outputs
  localparam int OUTPUTS = 13;
  string      names [OUTPUTS] = '{"m_axi_arid", "m_axi_arlen", "m_axi_arvalid", "m_axi_rready",
                                  "m_axi_awid", "m_axi_awlen", "m_axi_awvalid", "m_axi_wlast",
                                  "m_axi_wvalid", "m_axi_bready", "pready", "pslverr", "irq"};
  int         widths [OUTPUTS] = '{2, 8, 1, 1, 1, 8, 1, 1, 1, 1, 1, 1, 1};
  realtime    first_unknown [OUTPUTS];
  logic [7:0] last [OUTPUTS];
  bit         checking = 1'b0;

  function automatic logic [7:0] control(int index);
    case (index)
      0: return {6'b0, m_axi_arid};
      1: return m_axi_arlen;
      2: return {7'b0, m_axi_arvalid};
      3: return {7'b0, m_axi_rready};
      4: return {7'b0, m_axi_awid};
      5: return m_axi_awlen;
      6: return {7'b0, m_axi_awvalid};
      7: return {7'b0, m_axi_wlast};
      8: return {7'b0, m_axi_wvalid};
      9: return {7'b0, m_axi_bready};
      10: return {7'b0, pready};
      11: return {7'b0, pslverr};
      default: return {7'b0, irq};
    endcase
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1.0;
    end
  end

  // sampled on both clock edges, before the flops switch
  always @(clk) begin
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        last[index] = control(index);
        if ($isunknown(last[index]) && first_unknown[index] < 0.0) begin
          first_unknown[index] = $realtime;
        end
      end
    end
  end

  logic [31:0] id_read;
  int          passed = 0;
  int          failed = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 16);
    data = prdata;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'bx;
    paddr <= 'x;
  endtask

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    m_axi_arready = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;

    // one register read keeps the APB outputs moving under the check
    #(4 * PCLK_PERIOD);
    apb_read(12'h000, id_read);
    #(RUN_LENGTH - $realtime);
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      string bits;
      bits = $sformatf("%b", last[index]);
      bits = bits.substr(8 - widths[index], 7);
      if (first_unknown[index] < 0.0) begin
        passed++;
        $display("pass: %s known from %0.1f ns to %0.1f ns, last %s", names[index], RESET_LENGTH, RUN_LENGTH, bits);
      end else begin
        failed++;
        $display("FAIL: %s unknown at %0.1f ns, last %s", names[index], first_unknown[index], bits);
      end
    end

    // pslverr of the read has its own verdict above
    if (id_read === ID_VALUE) begin
      passed++;
      $display("pass: prdata reads ID as %h", id_read);
    end else begin
      failed++;
      $display("FAIL: prdata reads ID as %h", id_read);
    end
    $display("xprop-sim: %0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
