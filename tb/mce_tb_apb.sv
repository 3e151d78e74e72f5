module mce_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  input  logic        irq
);

  int errors = 0;
  int checks = 0;
  string first_error;

  // setup phase and completion of the latest access
  realtime setup_time = 0;
  realtime end_time = 0;
  int wait_limit = 200;
  int reset_edges = 0;
  bit hold_through_reset = 0;
  bit cancel = 0;
  bit trace = 0;

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 20) $display("error: %0.1f ns: apb: %s", $realtime, text);
  endfunction

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
  end

  // +apb_settle=N holds back the first access after presetn by N edges, for diagnosis only
  int active_edges = 0;
  int settle_edges = 0;

  initial begin
    if (!$value$plusargs("apb_settle=%d", settle_edges)) settle_edges = 0;
    trace = $test$plusargs("trace_apb");
  end

  // no transfer while the apb side is in reset
  // PREADY is judged from the first edge of every reset except the power-up
  // one, when its value comes from the start state. irq falls through the
  // synchronized reset, so it is judged from the fourth edge.
  bit clocked = 0;

  always @(posedge pclk) begin
    if (presetn) active_edges++;
    else active_edges = 0;
    if (!presetn) begin
      reset_edges++;
      if (clocked) begin
        checks++;
        if (pready) fail($sformatf("PREADY high at edge %0d of presetn", reset_edges));
      end
      if (reset_edges > 3) begin
        checks++;
        if (irq) fail("irq high during presetn");
      end
    end else begin
      reset_edges = 0;
    end
    clocked = 1;
  end

  // One process performs every access, so that a call inlines to a few lines. Outputs change
  // 1 ns after a rising edge and PREADY is sampled at the falling edge before the completing one,
  // because assignments in an initial block are not deferred.
  bit request = 0;
  bit request_write = 0;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic [31:0] result_data;
  logic result_error = 0;
  bit result_done = 0;

  initial begin
    int waited;
    forever begin
      wait (request);
      result_data = '0;
      result_error = 1'b0;
      result_done = 1'b0;
      @(posedge pclk);
      while ((!presetn || active_edges < settle_edges) && !hold_through_reset) @(posedge pclk);
      if (cancel) begin
        request = 0;
        continue;
      end
      #1;
      setup_time = $realtime;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_write ? request_data : 32'h0;
      pstrb = request_write ? request_strobe : 4'h0;
      @(posedge pclk);
      #1;
      if (presetn || hold_through_reset) begin
        penable = 1'b1;
        waited = 0;
        forever begin
          @(negedge pclk);
          if (!presetn && !hold_through_reset) break;
          if (pready) begin
            result_data = prdata;
            result_error = pslverr;
            @(posedge pclk);
            result_done = presetn || hold_through_reset;
            end_time = $realtime;
            #1;
            break;
          end
          waited++;
          if (waited > wait_limit) begin
            fail($sformatf("access to %h never completed", request_address));
            break;
          end
        end
      end
      if (trace) $display("%0.1f ns: APB %s %h %h done %0d error %0d", $realtime, request_write ? "write" : "read",
                          request_address, request_write ? request_data : result_data, result_done, result_error);
      psel = 1'b0;
      penable = 1'b0;
      request = 0;
    end
  end

  // done is 0 when presetn cut the access short
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data,
                        output logic error, output bit done);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request = 1;
    wait (!request);
    read_data = result_data;
    error = result_error;
    done = result_done;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    bit done;
    access(1'b1, address, data, 4'hF, unused, error, done);
    if (!done) error = 1'b1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    bit done;
    access(1'b0, address, 32'h0, 4'h0, data, error, done);
    if (!done) error = 1'b1;
  endtask

endmodule
