`timescale 1ns/1ps

module mce_scan_tb;

  localparam int CHAINS = 32;
  localparam int SEARCH = 520;
  localparam int WINDOW = 100;
  localparam int EDGES = SEARCH + WINDOW;
  localparam real PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_en = 1'b1;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;

  mce dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .field_start   (1'b0),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rid     (2'b0),
    .m_axi_rdata   (256'b0),
    .m_axi_rresp   (2'b0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_awid    (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awcache (),
    .m_axi_awprot  (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_bid     (1'b0),
    .m_axi_bresp   (2'b0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .pclk          (pclk),
    .presetn       (1'b0),
    .paddr         (12'b0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'b0),
    .pstrb         (4'b0),
    .prdata        (),
    .pready        (),
    .pslverr       (),
    .irq           (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bit i of sent is on scan_in before edge i + 1, bit j of seen is on
  // scan_out after edge j
  logic [EDGES:0] sent [CHAINS];
  logic [EDGES:0] seen [CHAINS];
  logic [15:0]    expected [CHAINS];
  string          lengths_file;

  // one pseudo-random sequence per chain
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ 32'h1;
      sent[chain] = '0;
      for (int index = 0; index < EDGES; index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[chain][index] = state[31];
      end
    end
  endtask

  // offset at which scan_out repeats scan_in, with its inversion
  function automatic bit repeats_at(int chain, int offset, bit inverted);
    logic [EDGES:0] model;
    logic [EDGES:0] window;
    model = (sent[chain] << offset) ^ {(EDGES + 1){inverted}};
    window = {(EDGES + 1){1'b1}} << offset;
    return ((seen[chain] ^ model) & window) === '0;
  endfunction

  int passed = 0;
  int failed = 0;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan_tb: no +lengths file");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 'x;
    end
    $readmemh(lengths_file, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain]) || expected[chain] == 0 || expected[chain] >= SEARCH) begin
        $fatal(1, "scan_tb: no usable length for chain %0d in %s", chain, lengths_file);
      end
    end
    make_patterns();

    // shift
    for (int index = 0; index < EDGES; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][index];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][index + 1] = scan_out[chain];
      end
      clk = 1'b0;
      pclk = 1'b0;
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    found;
      bit    inverted;
      bit    parity;
      string measured_output;
      string expected_output;
      length = 0;
      found = 0;
      inverted = 1'b0;
      for (int offset = 1; offset <= SEARCH; offset++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (repeats_at(chain, offset, polarity[0])) begin
            if (found == 0) begin
              length = offset;
              inverted = polarity[0];
            end
            found++;
          end
        end
      end

      // every flop inverts, so an odd chain returns the pattern inverted
      parity = expected[chain][0];
      measured_output = inverted ? "inverted" : "true";
      expected_output = parity ? "inverted" : "true";
      if (found == 1 && length == expected[chain] && inverted == parity) begin
        passed++;
        $display("pass: chain %0d shifts through %0d flops, output %s", chain, length, measured_output);
      end else if (found == 0) begin
        failed++;
        $display("FAIL: chain %0d expected %0d flops, scan_out never repeats scan_in", chain, expected[chain]);
      end else if (found > 1) begin
        failed++;
        $display("FAIL: chain %0d expected %0d flops, scan_out repeats scan_in at %0d offsets", chain, expected[chain], found);
      end else begin
        failed++;
        $display("FAIL: chain %0d expected %0d flops with output %s, measured %0d flops with output %s",
                 chain, expected[chain], expected_output, length, measured_output);
      end
    end
    $display("scan-sim: %0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
