module mce_tb;

  localparam int Beats = 65536;

  // register offsets
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegCmd = 12'h008;
  localparam logic [11:0] RegStatus = 12'h00C;
  localparam logic [11:0] RegIrqStatus = 12'h010;
  localparam logic [11:0] RegIrqEnable = 12'h014;
  localparam logic [11:0] RegCoreStatus = 12'h018;
  localparam logic [11:0] RegAxiAttr = 12'h01C;
  localparam logic [11:0] RegFrameSize = 12'h020;
  localparam logic [11:0] RegLumaPitch = 12'h024;
  localparam logic [11:0] RegPlanePitch = 12'h028;
  localparam logic [11:0] RegVecPitch = 12'h02C;
  localparam logic [11:0] RegSmoothSad = 12'h030;
  localparam logic [11:0] RegEstCurBase = 12'h040;
  localparam logic [11:0] RegEstPrevBase = 12'h044;
  localparam logic [11:0] RegEstNextBase = 12'h048;
  localparam logic [11:0] RegEstVecBase = 12'h04C;
  localparam logic [11:0] RegWarpVecBase = 12'h050;
  localparam logic [11:0] RegWarpRBase = 12'h054;
  localparam logic [11:0] RegFieldBase0 = 12'h060;
  localparam logic [11:0] RegFieldTimeA = 12'h080;
  localparam logic [11:0] RegFieldTimeB = 12'h084;

  localparam logic [31:0] IdValue = 32'h4D434501;
  localparam logic [31:0] StartEst = 32'h1;
  localparam logic [31:0] CommitFrame = 32'h2;
  localparam logic [3:0] EstDone = 4'h1;
  localparam logic [3:0] FieldDone = 4'h2;
  localparam logic [3:0] Overrun = 4'h4;
  localparam logic [3:0] AxiError = 4'h8;
  localparam logic [31:0] TinyFrame = 32'h0008_0001;

  // clocks and resets
  realtime period_ns = 1.0;
  realtime pclk_period_ns = 10.03;
  realtime reset_min_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    reset_min_ns = 64.0 * period_ns > 4.0 * pclk_period_ns ? 64.0 * period_ns : 4.0 * pclk_period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs 0.3% slow of 100 MHz so that its phase against clk drifts
  initial begin
    #3.7;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // design
  logic         field_start;
  logic [1:0]   arid;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [3:0]   arcache;
  logic [2:0]   arprot;
  logic         arvalid;
  logic         arready;
  logic [1:0]   rid;
  logic [255:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;
  logic         awid;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [3:0]   awcache;
  logic [2:0]   awprot;
  logic         awvalid;
  logic         awready;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic         bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [31:0]  scan_out;

  mce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .field_start    (field_start),
    .m_axi_arid     (arid),
    .m_axi_araddr   (araddr),
    .m_axi_arlen    (arlen),
    .m_axi_arcache  (arcache),
    .m_axi_arprot   (arprot),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (arready),
    .m_axi_rid      (rid),
    .m_axi_rdata    (rdata),
    .m_axi_rresp    (rresp),
    .m_axi_rlast    (rlast),
    .m_axi_rvalid   (rvalid),
    .m_axi_rready   (rready),
    .m_axi_awid     (awid),
    .m_axi_awaddr   (awaddr),
    .m_axi_awlen    (awlen),
    .m_axi_awcache  (awcache),
    .m_axi_awprot   (awprot),
    .m_axi_awvalid  (awvalid),
    .m_axi_awready  (awready),
    .m_axi_wdata    (wdata),
    .m_axi_wstrb    (wstrb),
    .m_axi_wlast    (wlast),
    .m_axi_wvalid   (wvalid),
    .m_axi_wready   (wready),
    .m_axi_bid      (bid),
    .m_axi_bresp    (bresp),
    .m_axi_bvalid   (bvalid),
    .m_axi_bready   (bready),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (32'h0),
    .scan_out       (scan_out)
  );

  mce_tb_dram u_dram (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (arid),
    .araddr  (araddr),
    .arlen   (arlen),
    .arvalid (arvalid),
    .arready (arready),
    .rid     (rid),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast),
    .rvalid  (rvalid),
    .rready  (rready),
    .awid    (awid),
    .awaddr  (awaddr),
    .awlen   (awlen),
    .awvalid (awvalid),
    .awready (awready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wlast   (wlast),
    .wvalid  (wvalid),
    .wready  (wready),
    .bid     (bid),
    .bresp   (bresp),
    .bvalid  (bvalid),
    .bready  (bready)
  );

  mce_tb_axi_check u_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (arid),
    .araddr  (araddr),
    .arlen   (arlen),
    .arcache (arcache),
    .arprot  (arprot),
    .arvalid (arvalid),
    .arready (arready),
    .rid     (rid),
    .rlast   (rlast),
    .rvalid  (rvalid),
    .rready  (rready),
    .awid    (awid),
    .awaddr  (awaddr),
    .awlen   (awlen),
    .awcache (awcache),
    .awprot  (awprot),
    .awvalid (awvalid),
    .awready (awready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wlast   (wlast),
    .wvalid  (wvalid),
    .wready  (wready),
    .bid     (bid),
    .bvalid  (bvalid),
    .bready  (bready)
  );

  mce_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr),
    .irq     (irq)
  );

  mce_tb_field u_field (
    .clk         (clk),
    .field_start (field_start)
  );

  // results
  int errors = 0;
  int checks = 0;
  int errors_shown = 40;
  bit debug = 0;
  string first_error;

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= errors_shown) $display("error: %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void expect_true(bit ok, string text);
    checks++;
    if (!ok) fail(text);
  endfunction

  task automatic finish();
    int total_errors;
    int total_checks;
    string reason;
    total_errors = errors + u_check.errors + u_apb.errors;
    total_checks = checks + u_check.checks + u_apb.checks;
    $display("checks %0d, errors %0d (bench %0d, axi %0d, apb %0d)", total_checks, total_errors,
             errors, u_check.errors, u_apb.errors);
    if (total_errors == 0 && total_checks > 0) begin
      $display("BENCH PASS");
    end else begin
      if (total_checks == 0) reason = "no check was made";
      else if (errors > 0) reason = first_error;
      else if (u_check.errors > 0) reason = u_check.first_error;
      else reason = u_apb.first_error;
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  // case data
  string cases_dir = "tests/cases";
  string case_name;
  logic [31:0] case_info [8];
  logic [43:0] regs_a [256];
  logic [43:0] regs_b [256];
  logic [31:0] frame_a [64];
  logic [31:0] frame_b [64];
  logic [255:0] expect_low [Beats];
  logic [255:0] expect_high [Beats];
  int width;
  int height;
  int block_rows;
  int blocks;
  bit has_estimation;
  int fields_a;
  int fields_b;

  function automatic logic [31:0] reset_value(logic [11:0] offset);
    case (offset)
      RegId: return IdValue;
      RegStatus: return 32'h1;
      RegAxiAttr: return 32'h0000_0303;
      RegFrameSize: return 32'h021C_0078;
      RegLumaPitch: return 32'h3C0;
      RegPlanePitch: return 32'h780;
      RegVecPitch: return 32'h1E0;
      RegSmoothSad: return 32'h200;
      RegFieldTimeA: return 32'h8055_2B00;
      RegFieldTimeB: return 32'h0000_D5AB;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(logic [11:0] offset);
    if (offset >= 12'h040 && offset <= 12'h080) return 32'hFFFF_FFFF;
    case (offset)
      RegCtrl: return 32'h1;
      RegIrqEnable: return 32'hF;
      RegAxiAttr: return 32'h0000_7F7F;
      RegFrameSize: return 32'h03FF_007F;
      RegLumaPitch, RegPlanePitch, RegVecPitch: return 32'h0000_FFE0;
      RegSmoothSad: return 32'h0000_3FFF;
      RegFieldTimeB: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit listed(logic [11:0] offset);
    logic [11:0] word;
    word = {offset[11:2], 2'b00};
    return word <= 12'h030 || (word >= 12'h040 && word <= 12'h074) || word == 12'h080 || word == 12'h084;
  endfunction

  function automatic bit read_write(logic [11:0] offset);
    return listed(offset) && write_mask(offset) != 0;
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic string case_file(string file);
    return {cases_dir, "/", case_name, "/", file};
  endfunction

  function automatic string field_file(int frame, int field);
    return case_file($sformatf("expect_%s_f%0d.hex", frame == 0 ? "a" : "b", field));
  endfunction

  // the file is loaded over zeros and over ones, and a beat is listed where the two agree
  task automatic load_expect(string path, output bit found);
    found = file_exists(path);
    if (!found) begin
      fail($sformatf("missing file %s", path));
      return;
    end
    foreach (expect_low[i]) expect_low[i] = '0;
    foreach (expect_high[i]) expect_high[i] = '1;
    $readmemh(path, expect_low);
    $readmemh(path, expect_high);
  endtask

  task automatic mark_outputs(string path, int region_bit, int tag);
    bit found;
    int count;
    load_expect(path, found);
    if (!found) return;
    count = 0;
    for (int beat = 0; beat < Beats; beat++) begin
      if (expect_low[beat] == expect_high[beat]) begin
        u_check.region[beat] = u_check.region[beat] | byte'(1 << region_bit);
        u_check.field_tag[beat] = byte'(tag);
        count++;
      end
    end
    expect_true(count > 0, $sformatf("%s lists no beat", path));
  endtask

  task automatic compare_outputs(string path);
    bit found;
    int wrong;
    int count;
    load_expect(path, found);
    if (!found) return;
    wrong = 0;
    count = 0;
    for (int beat = 0; beat < Beats; beat++) begin
      if (expect_low[beat] == expect_high[beat]) begin
        count++;
        checks++;
        if (u_dram.memory[beat] != expect_low[beat] || u_check.write_count[beat] != 1) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("%s beat %h written %0d times: got %h expected %h", path, beat,
                           u_check.write_count[beat], u_dram.memory[beat], expect_low[beat]));
          end
        end
      end
    end
    if (wrong > 4) fail($sformatf("%s: %0d of %0d beats wrong", path, wrong, count));
    $display("compared %s: %0d beats, %0d wrong", path, count, wrong);
  endtask

  function automatic logic [43:0] reg_line(bit second, int index);
    return second ? regs_b[index] : regs_a[index];
  endfunction

  function automatic int ceil_div(int value, int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  task automatic load_case(string name);
    string path;
    case_name = name;
    $display("case %s", name);
    foreach (case_info[i]) case_info[i] = '0;
    foreach (regs_a[i]) regs_a[i] = {12'hFFF, 32'h0};
    foreach (regs_b[i]) regs_b[i] = {12'hFFF, 32'h0};
    foreach (frame_a[i]) frame_a[i] = reset_value(12'(4 * i));
    path = case_file("case.hex");
    if (!file_exists(path)) begin
      fail($sformatf("missing file %s", path));
      finish();
    end
    $readmemh(path, case_info);
    path = case_file("regs_a.hex");
    if (file_exists(path)) $readmemh(path, regs_a);
    else fail($sformatf("missing file %s", path));
    path = case_file("regs_b.hex");
    if (file_exists(path)) $readmemh(path, regs_b);
    else fail($sformatf("missing file %s", path));
    width = int'(case_info[0]);
    height = int'(case_info[1]);
    has_estimation = case_info[2] != 0;
    fields_a = int'(case_info[3]);
    fields_b = int'(case_info[4]);
    blocks = int'(case_info[5]);
    block_rows = ceil_div(height, 8);
    expect_true(width >= 1 && width <= 120 && height >= 1 && height <= 544 && blocks == width * block_rows,
                $sformatf("case.hex of %s is inconsistent", name));
    for (int i = 0; i < 256 && regs_a[i][43:32] != 12'hFFF; i++) frame_a[regs_a[i][43:34]] = regs_a[i][31:0];
    frame_b = frame_a;
    for (int i = 0; i < 256 && regs_b[i][43:32] != 12'hFFF; i++) frame_b[regs_b[i][43:34]] = regs_b[i][31:0];
    expect_true(frame_a[RegFrameSize >> 2] == {6'b0, 10'(height), 9'b0, 7'(width)},
                "FRAME_SIZE of regs_a.hex disagrees with case.hex");

    path = case_file("dram.hex");
    if (file_exists(path)) u_dram.load(path);
    else fail($sformatf("missing file %s", path));

    // reads must stay inside the planes, writes inside the expected outputs
    u_check.clear_regions();
    u_check.clear_totals();
    if (has_estimation) begin
      u_check.mark_plane(0, frame_a[RegEstCurBase >> 2], height, int'(frame_a[RegLumaPitch >> 2]), ceil_div(8 * width, 32));
      u_check.mark_plane(1, frame_a[RegEstPrevBase >> 2], height, int'(frame_a[RegLumaPitch >> 2]), ceil_div(8 * width, 32));
      u_check.mark_plane(1, frame_a[RegEstNextBase >> 2], height, int'(frame_a[RegLumaPitch >> 2]), ceil_div(8 * width, 32));
      mark_outputs(case_file("expect_est.hex"), 4, 0);
    end
    for (int plane = 0; plane < 3; plane++) begin
      u_check.mark_plane(2, frame_a[(RegWarpRBase >> 2) + plane], 2 * height, int'(frame_a[RegPlanePitch >> 2]), ceil_div(16 * width, 32));
      u_check.mark_plane(2, frame_b[(RegWarpRBase >> 2) + plane], 2 * height, int'(frame_b[RegPlanePitch >> 2]), ceil_div(16 * width, 32));
    end
    u_check.mark_plane(3, frame_a[RegWarpVecBase >> 2], block_rows, int'(frame_a[RegVecPitch >> 2]), ceil_div(4 * width, 32));
    u_check.mark_plane(3, frame_b[RegWarpVecBase >> 2], block_rows, int'(frame_b[RegVecPitch >> 2]), ceil_div(4 * width, 32));
  endtask

  task automatic mark_field(int frame, int field);
    mark_outputs(field_file(frame, field), 5, 1 + 6 * frame + field);
  endtask

  // register access
  task automatic reg_write(logic [11:0] offset, logic [31:0] value);
    logic error;
    u_apb.write(offset, value, error);
    expect_true(!error, $sformatf("write of %h to %h failed", value, offset));
  endtask

  task automatic reg_read(logic [11:0] offset, output logic [31:0] value);
    logic error;
    u_apb.read(offset, value, error);
    expect_true(!error, $sformatf("read of %h failed", offset));
  endtask

  task automatic reg_check(logic [11:0] offset, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    logic error;
    u_apb.read(offset, value, error);
    expect_true(!error && (value & mask) == (expected & mask),
                $sformatf("register %h reads %h (error %0d), expected %h", offset, value, error, expected & mask));
  endtask

  // address bits 39:21 that every base register gets on top of the case's
  // address, so the high bits of the address adders are exercised
  logic [18:0] high_part = '0;

  function automatic logic [31:0] placed(logic [11:0] offset, logic [31:0] value);
    if (offset >= 12'h040 && offset <= 12'h074) return value + {high_part, 13'd0};
    return value;
  endfunction

  task automatic program_regs(bit second);
    logic [43:0] line;
    for (int i = 0; i < 256; i++) begin
      line = reg_line(second, i);
      if (line[43:32] == 12'hFFF) break;
      reg_write(line[43:32], placed(line[43:32], line[31:0]));
    end
  endtask

  task automatic command(logic [31:0] bits, output logic error);
    u_apb.write(RegCmd, bits, error);
  endtask

  task automatic command_ok(logic [31:0] bits);
    logic error;
    command(bits, error);
    expect_true(!error, $sformatf("command %h failed", bits));
  endtask

  // events
  int est_done = 0;
  int field_done = 0;
  int overruns = 0;
  int axi_errors = 0;
  realtime est_done_time = 0;
  realtime field_done_time = 0;
  realtime irq_rise_time = 0;
  bit irq_rose = 0;
  bit polling = 0;

  always @(posedge irq) begin
    irq_rise_time = $realtime;
    irq_rose = 1;
  end

  task automatic clear_events();
    est_done = 0;
    field_done = 0;
    overruns = 0;
    axi_errors = 0;
  endtask

  // reads IRQ_STATUS when irq is high, or always while polling
  task automatic service();
    logic [31:0] status;
    logic error;
    realtime stamp;
    if (!irq && !polling) return;
    stamp = irq_rose ? irq_rise_time : $realtime;
    irq_rose = 0;
    u_apb.read(RegIrqStatus, status, error);
    if (error) begin
      fail("IRQ_STATUS read failed");
      return;
    end
    expect_true(status[31:4] == 0, $sformatf("IRQ_STATUS %h has unused bits set", status));
    if (status[3:0] == 0) return;
    if (status[0]) begin
      est_done++;
      est_done_time = stamp;
    end
    if (status[1]) begin
      field_done++;
      field_done_time = stamp;
    end
    if (status[2]) overruns++;
    if (status[3]) axi_errors++;
    u_apb.write(RegIrqStatus, {28'h0, status[3:0]}, error);
    if (error) fail("IRQ_STATUS clear failed");
  endtask

  task automatic wait_estimation(int target, realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (est_done < target && $realtime < deadline) begin
      service();
      @(posedge pclk);
    end
    expect_true(est_done >= target, "estimation done never came");
  endtask

  task automatic wait_field(int target, realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (field_done < target && $realtime < deadline) begin
      service();
      @(posedge pclk);
    end
    expect_true(field_done >= target, "field done never came");
  endtask

  task automatic settle(realtime span_ns);
    realtime deadline;
    deadline = $realtime + span_ns;
    while ($realtime < deadline) begin
      service();
      @(posedge pclk);
    end
  endtask

  task automatic reset_both(realtime span_ns);
    #(0.37);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(span_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    irq_rose = 0;
    repeat (8) @(posedge pclk);
  endtask

  task automatic core_ready(realtime limit_ns);
    logic [31:0] status;
    logic error;
    realtime deadline;
    deadline = $realtime + limit_ns;
    do begin
      u_apb.read(RegStatus, status, error);
    end while ((error || status[0]) && $realtime < deadline);
    expect_true(!error && !status[0], "STATUS.CORE_RESET did not clear after the core reset");
  endtask

  // vectors
  function automatic logic [31:0] word_at(logic [31:0] base_register, int byte_offset);
    logic [20:0] address;
    address = 21'({base_register, 8'h00} + 40'(byte_offset));
    return {u_dram.read_byte(address + 3), u_dram.read_byte(address + 2),
            u_dram.read_byte(address + 1), u_dram.read_byte(address)};
  endfunction

  task automatic check_vectors(logic [31:0] base, int pitch, bit require_zero, string what);
    logic [31:0] word;
    int mx;
    int my;
    int wrong;
    wrong = 0;
    for (int by = 0; by < block_rows; by++) begin
      for (int bx = 0; bx < width; bx++) begin
        word = word_at(base, by * pitch + 4 * bx);
        mx = int'($signed(word[6:0]));
        my = int'($signed(word[12:7]));
        checks++;
        if (word[31:28] != 0 || mx < -32 || mx > 32 || my < -16 || my > 16 || (require_zero && (mx != 0 || my != 0))) begin
          wrong++;
          if (wrong <= 4) fail($sformatf("%s vector of block (%0d, %0d) is %h", what, bx, by, word));
        end
      end
    end
  endtask

  // plane words of an unmoved field, straight from the color plane
  task automatic check_unmoved(int field);
    logic [31:0] plane;
    logic [31:0] output_base;
    logic [255:0] word;
    logic [15:0] bits;
    logic [7:0] pixel;
    int pitch;
    int wrong;
    int beat;
    int row;
    plane = frame_a[(RegWarpRBase >> 2) + field % 3];
    output_base = frame_a[(RegFieldBase0 >> 2) + field];
    pitch = int'(frame_a[RegPlanePitch >> 2]);
    wrong = 0;
    for (int by = 0; by < block_rows; by++) begin
      for (int bx = 0; bx < width; bx++) begin
        for (int k = 0; k < planes; k++) begin
          for (int r = 0; r < block_size; r++) begin
            row = 16 * by + r < 2 * height ? 16 * by + r : 2 * height - 1;
            for (int c = 0; c < block_size; c++) begin
              pixel = u_dram.read_byte(21'({plane, 8'h00} + 40'(row * pitch + 16 * bx + c)));
              bits = {pixel[k], bits[15:1]};
            end
            word = {bits, word[255:16]};
          end
          beat = int'({output_base, 3'b000}) + 8 * (by * width + bx) + k;
          checks++;
          if (u_dram.memory[beat] != word) begin
            wrong++;
            if (wrong <= 2) fail($sformatf("field %0d block (%0d, %0d) plane %0d differs from the unmoved field", field, bx, by, k));
          end
        end
      end
    end
  endtask

  // loop bounds held in variables keep Verilator from unrolling the loops around inlined calls
  int planes = 8;
  int block_size = 16;
  int tiny_size = 8;
  logic [31:0] tiny_expected;

  // the only valid candidate of a one-block frame is the zero vector
  function automatic logic [31:0] tiny_vector();
    int pitch;
    int forward;
    int backward;
    int current;
    logic [20:0] row;
    pitch = int'(frame_a[RegLumaPitch >> 2]);
    forward = 0;
    backward = 0;
    for (int y = 0; y < tiny_size; y++) begin
      for (int x = 0; x < tiny_size; x++) begin
        row = 21'(y * pitch + x);
        current = int'(u_dram.read_byte(21'({frame_a[RegEstCurBase >> 2], 8'h00}) + row));
        forward += abs_difference(current, int'(u_dram.read_byte(21'({frame_a[RegEstPrevBase >> 2], 8'h00}) + row)));
        backward += abs_difference(current, int'(u_dram.read_byte(21'({frame_a[RegEstNextBase >> 2], 8'h00}) + row)));
      end
    end
    if (backward < forward) return {4'h0, 1'b1, 14'(backward), 13'h0};
    return {4'h0, 1'b0, 14'(forward), 13'h0};
  endfunction

  function automatic int abs_difference(int a, int b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic int vector_beat();
    return int'({frame_a[RegEstVecBase >> 2], 3'b000});
  endfunction

  // case runs

  int schedule_tag [16];
  bit schedule_late [16];
  int schedule_count = 0;

  task automatic plan_fields(bit late_starts);
    schedule_count = 0;
    for (int field = 0; field < fields_a; field++) begin
      schedule_tag[schedule_count] = 1 + field;
      schedule_late[schedule_count] = 0;
      schedule_count++;
    end
    for (int field = 0; field < fields_b; field++) begin
      schedule_tag[schedule_count] = 7 + field;
      schedule_late[schedule_count] = late_starts && (field == 0 || field == 3);
      schedule_count++;
    end
  endtask

  task automatic run_case(string name, bit late_starts, bit measure, bit attributes);
    realtime est_start;
    realtime field_start_time;
    realtime deadline;
    realtime warp_total;
    logic [31:0] status;
    int index;
    int running_tag;
    int field_number;
    int fields_run;
    int late_issued;
    int done_before;
    bit running;
    logic [31:0] attribute;

    load_case(name);
    if (fields_b > 0 && fields_a != 6) begin
      fail("a second frame needs six fields of the first");
      return;
    end
    plan_fields(late_starts);
    for (int i = 0; i < schedule_count; i++) begin
      if (!schedule_late[i]) mark_field(schedule_tag[i] > 6, (schedule_tag[i] - 1) % 6);
    end

    reset_both(100.0);
    clear_events();
    polling = 0;
    program_regs(0);
    reg_write(RegIrqEnable, 32'hF);
    attribute = attributes ? 32'h0000_5B2E : 32'h0000_0303;
    reg_write(RegAxiAttr, attribute);
    u_check.expect_arcache = attribute[3:0];
    u_check.expect_arprot = attribute[6:4];
    u_check.expect_awcache = attribute[11:8];
    u_check.expect_awprot = attribute[14:12];
    core_ready(2000.0);

    if (has_estimation) begin
      command_ok(StartEst);
      est_start = u_apb.setup_time;
    end
    if (schedule_count > 0) begin
      reg_write(RegCtrl, 32'h1);
      command_ok(CommitFrame);
    end

    index = 0;
    running = 0;
    fields_run = 0;
    late_issued = 0;
    warp_total = 0;
    deadline = $realtime + 4000.0 * (blocks + 10) * period_ns + 400.0 * (blocks + 10) * schedule_count * period_ns;
    forever begin
      service();

      if (running && field_done > done_before) begin
        running = 0;
        fields_run++;
        warp_total += field_done_time - field_start_time;
        reg_read(RegCoreStatus, status);
        expect_true(int'(status[6:4]) == field_number && int'(status[31:16]) == late_issued,
                    $sformatf("CORE_STATUS %h after field %0d with %0d late starts", status, field_number, late_issued));
        if (fields_b > 0 && running_tag == 1) begin
          expect_true(status[2] == 0, "FRAME_PENDING still set after field 0 took the frame");
          program_regs(1);
          command_ok(CommitFrame);
          repeat (5) @(posedge pclk);
          reg_read(RegCoreStatus, status);
          expect_true(status[2] == 1, "FRAME_PENDING not set by COMMIT_FRAME");
        end
        if (running_tag > 6) expect_true(status[2] == 0, "FRAME_PENDING still set during frame B");
      end

      if (index < schedule_count && schedule_late[index]) begin
        if (!running) begin
          fail("the field ended before its late start could be given");
          index++;
        end else if (u_check.tag_bursts[running_tag] > 0) begin
          u_field.pulse();
          late_issued++;
          index++;
        end
      end else if (index < schedule_count && !running) begin
        done_before = field_done;
        u_field.pulse();
        field_start_time = u_field.rise_time;
        running_tag = schedule_tag[index];
        field_number = (running_tag - 1) % 6;
        running = 1;
        index++;
      end

      if (index == schedule_count && !running && (!has_estimation || est_done > 0)) break;
      if ($realtime > deadline) begin
        fail($sformatf("case %s timed out: estimation done %0d, fields %0d of %0d", name, est_done, fields_run, schedule_count));
        break;
      end
      @(posedge pclk);
    end

    // drain and compare
    settle(500.0);
    expect_true(u_check.quiet(), "AXI bursts still outstanding at the end of the case");
    expect_true(u_check.r_beats == u_check.r_expected, $sformatf("%0d R beats for %0d requested",
                                                                 u_check.r_beats, u_check.r_expected));
    expect_true(u_check.b_responses == u_check.aw_bursts, "B responses and AW bursts differ");
    expect_true(est_done == (has_estimation ? 1 : 0), $sformatf("%0d estimation done events", est_done));
    expect_true(field_done == fields_run, $sformatf("%0d field done events for %0d fields", field_done, fields_run));
    expect_true(overruns == late_issued,
                $sformatf("%0d overrun events for %0d late starts", overruns, late_issued));
    if (u_dram.read_errors + u_dram.write_errors > 0) begin
      expect_true(axi_errors > 0, "IRQ_STATUS.AXI_ERROR not set after error responses");
    end else begin
      expect_true(axi_errors == 0, "IRQ_STATUS.AXI_ERROR set without an error response");
    end
    reg_read(RegCoreStatus, status);
    expect_true(status[1:0] == 0, $sformatf("CORE_STATUS %h busy after the case", status));

    if (has_estimation) begin
      compare_outputs(case_file("expect_est.hex"));
      check_vectors(frame_a[RegEstVecBase >> 2], int'(frame_a[RegVecPitch >> 2]), name == "flat", "estimated");
    end
    for (int i = 0; i < schedule_count; i++) begin
      if (!schedule_late[i]) compare_outputs(field_file(schedule_tag[i] > 6, (schedule_tag[i] - 1) % 6));
    end
    if (name == "flat") begin
      check_vectors(frame_a[RegWarpVecBase >> 2], int'(frame_a[RegVecPitch >> 2]), 1, "stored");
      for (int field = 0; field < fields_a; field++) check_unmoved(field);
    end

    if (has_estimation && est_done > 0) begin
      $display("%0sblock_cycles %0d", measure ? "FIGURE " : "case ", int'((est_done_time - est_start) / period_ns / blocks));
    end
    if (fields_run > 0) begin
      $display("%0swarp_block_cycles %0d", measure ? "FIGURE " : "case ", int'(warp_total / period_ns / (fields_run * blocks)));
    end
  endtask

  // one-block estimation, checked against the bench's own sums
  realtime command_span = 0;

  task automatic tiny_estimation(string what);
    logic [31:0] expected;
    int previous;
    u_check.clear_counts();
    previous = est_done;
    if (debug) $display("%0.1f ns: START_EST for %s", $realtime, what);
    command_ok(StartEst);
    command_span = u_apb.end_time - u_apb.setup_time;
    wait_estimation(previous + 1, 6000.0 * period_ns + 3000.0);
    expected = tiny_expected;
    expect_true(u_check.write_count[vector_beat()] == 1,
                $sformatf("%s: vector beat written %0d times", what, u_check.write_count[vector_beat()]));
    expect_true(u_dram.memory[vector_beat()][31:0] == expected,
                $sformatf("%s: vector %h, expected %h", what, u_dram.memory[vector_beat()][31:0], expected));
  endtask

  task automatic tiny_program();
    program_regs(0);
    reg_write(RegFrameSize, TinyFrame);
    frame_a[RegFrameSize >> 2] = TinyFrame;
    tiny_expected = tiny_vector();
    reg_write(RegIrqEnable, 32'hF);
  endtask

  task automatic quiet_window(realtime span_ns, string what);
    longint reads;
    longint writes;
    int events;
    bit saved;
    logic [31:0] status;
    saved = polling;
    polling = 1;
    service();
    reads = u_check.ar_bursts;
    writes = u_check.aw_bursts;
    events = est_done + field_done + overruns + axi_errors;
    settle(span_ns);
    service();
    reg_read(RegCoreStatus, status);
    expect_true(status[1:0] == 0, $sformatf("%s: CORE_STATUS %h shows an engine busy", what, status));
    expect_true(u_check.ar_bursts == reads && u_check.aw_bursts == writes,
                $sformatf("%s: AXI traffic without a command", what));
    expect_true(est_done + field_done + overruns + axi_errors == events,
                $sformatf("%s: an event without a command", what));
    polling = saved;
  endtask

  task automatic check_reset_values(string what);
    logic [31:0] value;
    logic error;
    for (int offset = 0; offset <= 'h84; offset += 4) begin
      if (!listed(12'(offset)) || offset == RegStatus || offset == RegCoreStatus) continue;
      u_apb.read(12'(offset), value, error);
      expect_true(!error && value == reset_value(12'(offset)),
                  $sformatf("%s: register %h reads %h (error %0d), reset value %h", what, offset, value, error,
                            reset_value(12'(offset))));
    end
  endtask

  task automatic check_programmed(string what);
    logic [31:0] value;
    logic [11:0] offset;
    for (int i = 0; i < 256 && regs_a[i][43:32] != 12'hFFF; i++) begin
      offset = regs_a[i][43:32];
      reg_read(offset, value);
      expect_true(value == (placed(offset, frame_a[offset >> 2]) & write_mask(offset)),
                  $sformatf("%s: register %h reads %h, programmed %h", what, offset, value, frame_a[offset >> 2]));
    end
  endtask

  task automatic mark_fields_a();
    for (int field = 0; field < 6; field++) mark_field(0, field);
  endtask

  // each reset alone while both engines run
  task automatic test_reset_alone();
    logic [31:0] value;
    logic error;
    bit done;
    int attempts;
    realtime released;

    load_case("edges");
    mark_field(0, 0);
    reset_both(100.0);
    clear_events();
    program_regs(0);
    reg_write(RegIrqEnable, 32'hF);
    core_ready(2000.0);
    command_ok(StartEst);
    reg_write(RegCtrl, 32'h1);
    command_ok(CommitFrame);
    u_field.pulse();
    while (u_check.tag_bursts[1] == 0) @(posedge clk);
    repeat (200) @(posedge clk);

    #(0.41);
    rst_n = 1'b0;
    #(50.0);
    u_apb.read(RegStatus, value, error);
    expect_true(!error && value == 32'h1, $sformatf("STATUS %h during rst_n", value));
    u_apb.read(RegCoreStatus, value, error);
    expect_true(error, "CORE_STATUS read during rst_n completed without PSLVERR");
    command(StartEst, error);
    expect_true(error, "START_EST during rst_n completed without PSLVERR");
    command(CommitFrame, error);
    expect_true(error, "COMMIT_FRAME during rst_n completed without PSLVERR");
    check_programmed("during rst_n");
    reg_check(RegCtrl, 32'h1);
    #(100.0);
    rst_n = 1'b1;
    released = $realtime;
    u_check.clear_counts();
    clear_events();

    // a command from the first pclk edge after the core reset
    attempts = 0;
    do begin
      u_apb.access(1'b1, RegCmd, StartEst, 4'hF, value, error, done);
      attempts++;
    end while (error && attempts < 20);
    expect_true(!error, "START_EST never accepted after rst_n");
    expect_true(!u_check.read_seen || u_check.first_read_time > u_apb.setup_time,
                "AXI read after rst_n before START_EST was accepted");
    $display("START_EST after rst_n: %0d attempts, accepted %0.1f ns after release", attempts,
             u_apb.setup_time - released);

    // nothing left of the pending frame or of the stopped field
    reg_read(RegCoreStatus, value);
    expect_true(value[2] == 0, "FRAME_PENDING survived rst_n");
    settle(300.0);
    expect_true(field_done == 0, "a field done event from the field that rst_n stopped");
    command_ok(CommitFrame);
    u_field.pulse();
    while (u_check.tag_bursts[1] == 0) @(posedge clk);
    repeat (100) @(posedge clk);

    // apb reset alone, both engines running
    #(0.23);
    presetn = 1'b0;
    #(200.0);
    presetn = 1'b1;
    u_apb.read(RegId, value, error);
    expect_true(!error && value == IdValue, $sformatf("first access after presetn read %h (error %0d)", value, error));
    check_reset_values("after presetn");
    expect_true(!irq, "irq high after presetn");

    // IRQ_ENABLE is clear now, so the events are polled
    polling = 1;
    wait_estimation(1, 1500.0 * blocks * period_ns + 5000.0);
    wait_field(1, 300.0 * blocks * period_ns + 5000.0);
    compare_outputs(case_file("expect_est.hex"));
    compare_outputs(field_file(0, 0));

    // the warp is disabled now, so a strobe starts nothing
    u_field.pulse();
    quiet_window(3000.0, "strobe with the warp disabled");
    polling = 0;
    expect_true(est_done == 1 && field_done == 1, $sformatf("%0d estimation and %0d field events", est_done, field_done));

    // rst_n at five phases of clk while a read and a write wait
    program_regs(0);
    reg_write(RegCtrl, 32'h1);
    for (int phase = 1; phase < 10; phase += 2) reset_in_flight(0.1 * phase);

    // presetn in the access phase of a read
    for (int phase = 0; phase < 3; phase++) begin
      fork
        u_apb.access(1'b0, RegId, 32'h0, 4'h0, value, error, done);
        begin
          @(posedge pready);
          #(1.0 + 3.0 * phase);
          presetn = 1'b0;
        end
      join
      expect_true(!done, $sformatf("read completed although presetn fell %0.1f ns into its access phase", 1.0 + 3.0 * phase));
      #(reset_min_ns);
      presetn = 1'b1;
    end

    for (int variant = 0; variant < 2; variant++) strobe_through_reset(variant);
  endtask

  // rst_n while a read waits for ARREADY, a write waits and RREADY and BREADY are high
  task automatic reset_in_flight(real fraction);
    int waited;
    bit waiting;

    core_ready(2000.0);
    u_check.clear_counts();
    command_ok(StartEst);
    command_ok(CommitFrame);
    u_field.pulse();

    // stalls on every channel until a cycle has both waiting
    u_dram.ar_stall = 50;
    u_dram.aw_stall = 50;
    u_dram.w_stall = 50;
    waited = 0;
    do begin
      @(posedge clk);
      #(period_ns * fraction);
      waiting = arvalid && !arready && rready && bready && (awvalid && !awready || wvalid && !wready);
      waited++;
    end while (!waiting && waited < 20000);
    expect_true(waiting, $sformatf("no read and write waiting before rst_n: ARVALID %0d ARREADY %0d RREADY %0d BREADY %0d AWVALID %0d WVALID %0d",
                                   arvalid, arready, rready, bready, awvalid, wvalid));
    rst_n = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    u_dram.ar_stall = 0;
    u_dram.aw_stall = 0;
    u_dram.w_stall = 0;
    $display("rst_n %0.1f ns after a clk edge, %0d cycles into the traffic, with a read and a write waiting",
             period_ns * fraction, waited);
  endtask

  // field_start high when rst_n ends, having started field 0 before it or risen during it
  task automatic strobe_through_reset(int variant);
    logic [31:0] status;
    string what;

    what = variant == 0 ? "strobe held high through rst_n" : "strobe risen during rst_n";
    u_check.clear_counts();
    tiny_program();
    reg_write(RegCtrl, 32'h1);
    core_ready(2000.0);
    clear_events();
    command_ok(CommitFrame);
    if (variant == 0) begin
      u_field.rise();
      wait_field(1, 4000.0 * period_ns + 3000.0);
      #(0.37);
      rst_n = 1'b0;
      #(reset_min_ns);
    end else begin
      #(0.37);
      rst_n = 1'b0;
      #(20.0);
      u_field.rise();
      #(reset_min_ns);
    end
    rst_n = 1'b1;

    // no field until the strobe falls and rises again
    core_ready(2000.0);
    command_ok(CommitFrame);
    u_check.clear_counts();
    clear_events();
    quiet_window(3000.0, what);
    reg_read(RegCoreStatus, status);
    expect_true(status[6:0] == 7'h04, $sformatf("%s: CORE_STATUS %h, expected FIELD 0 and FRAME_PENDING", what, status));
    u_field.fall();
    u_field.rise();
    wait_field(1, 4000.0 * period_ns + 3000.0);
    expect_true(u_check.tag_bursts[1] == 1, $sformatf("%s: field 0 wrote %0d bursts after the next rising edge, expected 1",
                                                      what, u_check.tag_bursts[1]));
    reg_read(RegCoreStatus, status);
    expect_true(status[6:0] == 7'h00, $sformatf("%s: CORE_STATUS %h after field 0", what, status));
    u_field.fall();
  endtask

  // a reset of one or both domains at a given clk cycle of a START_EST handshake
  int outcome_error = 0;
  int outcome_okay = 0;
  int outcome_cut = 0;

  task automatic reset_during_command(int kind, int offset);
    logic [31:0] value;
    logic error;
    bit done;
    longint reads_before;
    int events;
    bit started;

    u_check.clear_counts();
    reads_before = u_check.ar_bursts;
    events = est_done;
    fork
      u_apb.access(1'b1, RegCmd, StartEst, 4'hF, value, error, done);
      begin
        @(posedge psel);
        repeat (offset) @(posedge clk);
        #(period_ns * 0.3);
        if (kind != 1) rst_n = 1'b0;
        if (kind != 0) presetn = 1'b0;
        #(reset_min_ns);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join
    started = u_check.ar_bursts > reads_before;
    if (!done) outcome_cut++;
    else if (error) outcome_error++;
    else outcome_okay++;

    // a core reset from the setup cycle on must fail the command
    if (kind == 0 && offset == 0) expect_true(done && error, "START_EST completed without PSLVERR under rst_n from its setup cycle");

    // a core reset stops the estimation, and with presetn alone it either runs to its end or never starts
    polling = 1;
    if (kind != 1) core_ready(2000.0);
    if (kind == 1 && started) begin
      wait_estimation(events + 1, 6000.0 * period_ns + 3000.0);
      expect_true(u_check.write_count[vector_beat()] == 1 && u_dram.memory[vector_beat()][31:0] == tiny_expected,
                  $sformatf("presetn at cycle %0d: the started estimation did not write its vector once", offset));
    end
    quiet_window(300.0, $sformatf("reset kind %0d at cycle %0d of a command", kind, offset));
    if (kind != 1) begin
      expect_true(u_check.write_count[vector_beat()] == 0,
                  $sformatf("reset kind %0d at cycle %0d: a vector was written", kind, offset));
    end
    polling = 0;
    if (kind != 0) begin
      check_reset_values($sformatf("reset kind %0d at cycle %0d", kind, offset));
      tiny_program();
      reg_write(RegCtrl, 32'h1);
    end
    tiny_estimation($sformatf("command after reset kind %0d at cycle %0d", kind, offset));
  endtask

  // random traffic, stopped by a reset of minimum length at a random time
  task automatic random_traffic_reset(int iteration);
    int kind;
    realtime stop_at;
    logic [31:0] value;
    logic error;
    bit done;
    bit stop;

    kind = iteration % 3;
    stop_at = $realtime + 100.0 + $urandom_range(3000);
    stop = 0;
    u_dram.ar_stall = $urandom_range(40);
    u_dram.r_gap = $urandom_range(40);
    u_dram.aw_stall = $urandom_range(40);
    u_dram.w_stall = $urandom_range(40);
    u_dram.b_gap = $urandom_range(40);
    u_dram.latency_spread = $urandom_range(60);
    u_check.clear_counts();
    u_check.check_regions = 0;
    u_check.trace = debug;
    u_apb.trace = u_apb.trace || debug;
    if (debug) $display("%0.1f ns: random traffic %0d", $realtime, iteration);
    fork
      begin
        while (!stop) begin
          case ($urandom_range(7))
            0: u_apb.access(1'b1, RegCmd, StartEst, 4'hF, value, error, done);
            1: u_apb.access(1'b1, RegCmd, CommitFrame, 4'hF, value, error, done);
            2: u_field.pulse();
            3: u_apb.access(1'b0, RegCoreStatus, 0, 4'h0, value, error, done);
            4: u_apb.access(1'b1, RegIrqStatus, 32'hF, 4'hF, value, error, done);
            5: u_apb.access(1'b0, 12'($urandom_range(33) * 4), 0, 4'h0, value, error, done);
            default: repeat ($urandom_range(200)) @(posedge clk);
          endcase
        end
      end
      begin
        while ($realtime < stop_at) @(posedge clk);
        stop = 1;
        u_apb.cancel = 1;
        #(period_ns * 0.01 * (1 + $urandom_range(98)));
        if (debug) $display("%0.1f ns: reset asserted", $realtime);
        if (kind != 1) rst_n = 1'b0;
        if (kind != 0) presetn = 1'b0;
        #(reset_min_ns);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join
    u_apb.cancel = 0;
    u_dram.ar_stall = 0;
    u_dram.r_gap = 0;
    u_dram.aw_stall = 0;
    u_dram.w_stall = 0;
    u_dram.b_gap = 0;
    u_dram.latency_spread = 0;
    $display("random reset %0d: %s", iteration, kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both");

    // whatever survived the reset finishes, then nothing more may happen
    if (kind != 1) core_ready(2000.0);
    polling = 1;
    settle(4000.0 * period_ns);
    quiet_window(500.0, $sformatf("random reset %0d", iteration));
    polling = 0;
    expect_true(u_check.quiet(), $sformatf("random reset %0d: AXI bursts left outstanding", iteration));
    if (kind == 0) check_programmed($sformatf("random reset %0d", iteration));
    else check_reset_values($sformatf("random reset %0d", iteration));
    if (u_check.write_count[vector_beat()] > 0) begin
      expect_true(u_dram.memory[vector_beat()][31:0] == tiny_expected, "a vector written during random traffic is wrong");
    end

    u_check.check_regions = 1;
    clear_events();
    if (debug) $display("%0.1f ns: programming after random reset %0d", $realtime, iteration);
    tiny_program();
    reg_write(RegCtrl, 32'h1);
    tiny_estimation($sformatf("command after random reset %0d", iteration));
    command_ok(CommitFrame);
    u_check.clear_counts();
    u_field.pulse();
    wait_field(1, 4000.0 * period_ns + 3000.0);
    expect_true(u_check.tag_bursts[1] == 1, $sformatf("random reset %0d: field 0 wrote %0d bursts, expected 1",
                                                      iteration, u_check.tag_bursts[1]));
    settle(200.0);
  endtask

  task automatic test_reset_min();
    int iterations;
    int span_cycles;
    int step;

    load_case("edges");
    mark_fields_a();
    reset_both(reset_min_ns);
    clear_events();
    core_ready(2000.0);
    tiny_program();
    reg_write(RegCtrl, 32'h1);
    tiny_estimation("reference");
    span_cycles = int'(command_span / period_ns) + 4;
    $display("START_EST handshake takes %0.1f ns", command_span);

    // rst_n at each clk cycle of the handshake, presetn at every second and both at every third
    if (!$value$plusargs("step=%d", step)) step = 3;
    for (int kind = 0; kind < 3; kind++) begin
      outcome_error = 0;
      outcome_okay = 0;
      outcome_cut = 0;
      for (int offset = 0; offset < span_cycles; offset += (kind == 0 ? 1 : kind == 1 ? 2 : step)) begin
        reset_during_command(kind, offset);
      end
      $display("reset %s across the handshake: %0d PSLVERR, %0d OKAY, %0d cut short, at %0.0f ns",
               kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both", outcome_error, outcome_okay, outcome_cut, $realtime);
      if (kind == 0) expect_true(outcome_error > 0, "rst_n never met a held command");
    end

    if (!$value$plusargs("iterations=%d", iterations)) iterations = 6;
    for (int i = 0; i < iterations; i++) random_traffic_reset(i);
  endtask

  // register file
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] byte_mask;
    logic error;
    bit done;
    int outcome;
    logic [11:0] unlisted [10] = '{12'h034, 12'h038, 12'h03C, 12'h078, 12'h07C, 12'h088, 12'h08C, 12'h100, 12'h800, 12'hFFC};

    load_case("edges");
    mark_fields_a();

    // core held in reset, apb side released
    #(0.37);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.0);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    reg_check(RegStatus, 32'h1);
    u_apb.read(RegCoreStatus, value, error);
    expect_true(error, "CORE_STATUS read during the core reset without PSLVERR");
    u_apb.read(RegCmd, value, error);
    expect_true(error, "CMD read during the core reset without PSLVERR");
    command(StartEst, error);
    expect_true(error, "START_EST during the core reset without PSLVERR");
    reg_write(RegEstCurBase, 32'h1234_5678);
    reg_check(RegEstCurBase, 32'h1234_5678);
    #(0.52);
    rst_n = 1'b1;
    core_ready(2000.0);
    quiet_window(500.0, "START_EST written during the core reset");

    // reset values
    reset_both(100.0);
    core_ready(2000.0);
    reg_check(RegStatus, 32'h0);
    reg_check(RegCoreStatus, 32'h0);
    reg_check(RegCmd, 32'h0);
    check_reset_values("after reset");

    // frames with no block, the first from the frame register as reset
    reg_write(RegCtrl, 32'h1);
    empty_frame(1, "field from the frame register after reset");
    reg_write(RegFrameSize, 32'h0008_0000);
    empty_frame(0, "START_EST with WIDTH 0");
    reg_write(RegFrameSize, 32'h0000_0001);
    empty_frame(0, "START_EST with HEIGHT 0");
    reg_write(RegCtrl, 32'h0);
    reg_write(RegCtrl, 32'h1);
    command_ok(CommitFrame);
    empty_frame(1, "field 0 of a committed frame with HEIGHT 0");
    reg_check(RegCoreStatus, 32'h0, 32'h4);
    reg_write(RegCtrl, 32'h0);
    reg_write(RegFrameSize, reset_value(RegFrameSize));

    // masks and byte strobes
    for (int offset = 0; offset <= 'h84; offset += 4) begin
      if (!read_write(12'(offset))) continue;
      reg_write(12'(offset), 32'hFFFF_FFFF);
      reg_check(12'(offset), write_mask(12'(offset)));
      reg_write(12'(offset), 32'hA5C3_3C5A);
      reg_check(12'(offset), 32'hA5C3_3C5A & write_mask(12'(offset)));
      for (int strobe = 1; strobe < 16; strobe += 3) begin
        reg_write(12'(offset), 32'h0);
        u_apb.access(1'b1, 12'(offset), 32'hFFFF_FFFF, 4'(strobe), value, error, done);
        expect_true(done && !error, "strobed write failed");
        byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        reg_check(12'(offset), byte_mask & write_mask(12'(offset)));
      end
      reg_write(12'(offset), reset_value(12'(offset)));
    end

    // read-only registers ignore writes without error
    reg_write(RegId, 32'h0);
    reg_check(RegId, IdValue);
    reg_write(RegStatus, 32'hFFFF_FFFF);
    reg_check(RegStatus, 32'h0);
    reg_write(RegCoreStatus, 32'hFFFF_FFFF);
    reg_check(RegCoreStatus, 32'h0);

    // unlisted addresses
    foreach (unlisted[i]) begin
      u_apb.read(unlisted[i], value, error);
      expect_true(error, $sformatf("read of unlisted %h without PSLVERR", unlisted[i]));
      u_apb.write(unlisted[i], 32'hFFFF_FFFF, error);
      expect_true(error, $sformatf("write of unlisted %h without PSLVERR", unlisted[i]));
    end
    check_reset_values("after unlisted writes");

    // address bits 1:0 are ignored
    reg_check(12'h001, IdValue);
    reg_check(12'h003, IdValue);
    reg_write(12'h016, 32'h5);
    reg_check(RegIrqEnable, 32'h5);
    reg_write(RegIrqEnable, 32'h0);

    // a command without bits completes and does nothing
    command_ok(32'h0);
    quiet_window(500.0, "CMD write of zero");

    // AXI_ATTR is taken by the command
    tiny_program();
    reg_write(RegIrqEnable, 32'h0);
    reg_write(RegAxiAttr, 32'h0000_1D6A);
    u_check.expect_arcache = 4'hA;
    u_check.expect_arprot = 3'h6;
    u_check.expect_awcache = 4'hD;
    u_check.expect_awprot = 3'h1;

    // a second start while busy is acknowledged and ignored
    u_check.clear_counts();
    command_ok(StartEst);
    repeat (10) @(posedge pclk);
    reg_read(RegCoreStatus, value);
    expect_true(value[0] == 1, $sformatf("CORE_STATUS %h without EST_BUSY during an estimation", value));
    command_ok(StartEst);
    repeat (300) @(posedge pclk);
    reg_check(RegIrqStatus, {28'h0, EstDone});
    reg_check(RegCoreStatus, 32'h0, 32'h3);
    expect_true(!irq, "irq high with IRQ_ENABLE clear");
    expect_true(u_check.write_count[vector_beat()] == 1, "START_EST while busy started a second estimation");
    expect_true(u_dram.memory[vector_beat()][31:0] == tiny_expected, "vector of the one-block frame is wrong");

    // interrupt level and W1C
    reg_write(RegIrqEnable, {28'h0, EstDone});
    repeat (3) @(posedge pclk);
    expect_true(irq, "irq low with EST_DONE enabled and set");
    reg_write(RegIrqEnable, {28'h0, FieldDone});
    repeat (3) @(posedge pclk);
    expect_true(!irq, "irq high with only FIELD_DONE enabled");
    reg_write(RegIrqStatus, 32'h0);
    reg_check(RegIrqStatus, {28'h0, EstDone});
    u_apb.access(1'b1, RegIrqStatus, 32'hF, 4'h0, value, error, done);
    reg_check(RegIrqStatus, {28'h0, EstDone});
    u_apb.access(1'b1, RegIrqStatus, 32'hFFFF_FF0E, 4'hF, value, error, done);
    reg_check(RegIrqStatus, {28'h0, EstDone});
    reg_write(RegIrqStatus, {28'h0, EstDone});
    reg_check(RegIrqStatus, 32'h0);

    // field done, pending frame and field number
    reg_write(RegCtrl, 32'h1);
    command_ok(CommitFrame);
    repeat (5) @(posedge pclk);
    reg_check(RegCoreStatus, 32'h4, 32'h7);
    u_field.pulse();
    repeat (300) @(posedge pclk);
    reg_check(RegIrqStatus, {28'h0, FieldDone});
    reg_check(RegCoreStatus, 32'h0, 32'h0000_0077);
    reg_write(RegIrqStatus, 32'hF);

    // a late start is counted, flagged and skipped
    // Slow B responses keep field 1 running until the late start has arrived.
    u_dram.b_latency = 200;
    u_check.clear_counts();
    u_field.pulse();
    while (u_check.tag_bursts[2] == 0) @(posedge clk);
    u_field.pulse();
    repeat (300) @(posedge pclk);
    u_dram.b_latency = 2;
    reg_check(RegIrqStatus, {28'h0, FieldDone | Overrun});
    reg_check(RegCoreStatus, 32'h0001_0010, 32'hFFFF_0077);
    expect_true(u_check.tag_bursts[3] == 0, "the late field 2 was written");
    reg_write(RegIrqStatus, 32'hF);

    // a second commit replaces the pending frame
    reg_write(RegFieldBase0, frame_a[(RegFieldBase0 >> 2) + 5]);
    command_ok(CommitFrame);
    reg_write(RegFieldBase0, frame_a[(RegFieldBase0 >> 2) + 4]);
    command_ok(CommitFrame);
    reg_write(RegFieldBase0, frame_a[RegFieldBase0 >> 2]);
    reg_write(RegCtrl, 32'h0);
    reg_write(RegCtrl, 32'h1);
    u_check.clear_counts();
    u_field.pulse();
    repeat (300) @(posedge pclk);
    expect_true(u_check.tag_bursts[5] == 1 && u_check.tag_bursts[6] == 0,
                "field 0 did not use the descriptor of the last commit");
    reg_check(RegIrqStatus, {28'h0, FieldDone});
    reg_write(RegIrqStatus, 32'hF);

    // error responses set AXI_ERROR and the engine still completes
    u_dram.r_error = 100;
    u_check.clear_counts();
    command_ok(StartEst);
    repeat (300) @(posedge pclk);
    u_dram.r_error = 0;
    reg_check(RegIrqStatus, {28'h0, EstDone | AxiError});
    expect_true(u_dram.memory[vector_beat()][31:0] == tiny_expected, "vector wrong after error responses");
    for (int enable = 0; enable < 16; enable++) begin
      reg_write(RegIrqEnable, 32'(enable));
      repeat (3) @(posedge pclk);
      expected = 32'(enable) & {28'h0, EstDone | AxiError};
      expect_true(irq == (expected != 0), $sformatf("irq %0d with IRQ_ENABLE %h", irq, enable));
    end
    reg_write(RegIrqStatus, 32'hF);
    reg_write(RegIrqEnable, 32'h0);
    reg_write(RegAxiAttr, 32'h303);
    u_check.expect_arcache = 4'h3;
    u_check.expect_arprot = 3'h0;
    u_check.expect_awcache = 4'h3;
    u_check.expect_awprot = 3'h0;

    // start during a core reset, then in each of the first pclk cycles after it
    for (int delay = 0; delay < 10; delay++) begin
      #(0.29);
      rst_n = 1'b0;
      #(reset_min_ns);
      command(StartEst, error);
      expect_true(error, "START_EST during the core reset without PSLVERR");
      reg_check(RegStatus, 32'h1);
      rst_n = 1'b1;
      repeat (delay) @(posedge pclk);
      u_check.clear_counts();
      clear_events();
      polling = 1;
      command(StartEst, error);
      outcome = error;
      if (error) begin
        quiet_window(3000.0, $sformatf("START_EST refused %0d cycles after rst_n", delay));
        core_ready(2000.0);
        tiny_estimation($sformatf("retry %0d cycles after rst_n", delay));
      end else begin
        wait_estimation(1, 6000.0 * period_ns + 3000.0);
        expect_true(u_check.write_count[vector_beat()] == 1 && u_dram.memory[vector_beat()][31:0] == tiny_expected,
                    $sformatf("START_EST accepted %0d cycles after rst_n did not write its vector", delay));
      end
      settle(300.0);
      expect_true(est_done == 1, $sformatf("%0d estimation events for one start %0d cycles after rst_n", est_done, delay));
      polling = 0;
      $display("START_EST %0d pclk cycles after rst_n: %s", delay, outcome ? "PSLVERR" : "accepted");
    end

    // an access held across presetn waits for the apb side
    reg_write(RegIrqEnable, 32'h3);
    #(0.61);
    presetn = 1'b0;
    u_apb.hold_through_reset = 1;
    fork
      begin
        #(reset_min_ns + 20.0);
        presetn = 1'b1;
      end
      u_apb.access(1'b0, RegIrqEnable, 0, 4'h0, value, error, done);
    join
    u_apb.hold_through_reset = 0;
    expect_true(done && !error && value == 32'h0, $sformatf("access held across presetn read %h (error %0d)", value, error));
  endtask

  // an estimation or field of an empty frame ends at its start with its event and no AXI transfer
  task automatic empty_frame(bit field, string what);
    logic [31:0] value;
    longint reads;
    longint writes;

    reads = u_check.ar_bursts;
    writes = u_check.aw_bursts;
    if (field) u_field.pulse();
    else command_ok(StartEst);
    repeat (4) @(posedge pclk);
    reg_read(RegCoreStatus, value);
    expect_true(value[1:0] == 0, $sformatf("%s: CORE_STATUS %h still busy", what, value));
    reg_read(RegIrqStatus, value);
    expect_true(value == {28'h0, field ? FieldDone : EstDone}, $sformatf("%s: IRQ_STATUS %h", what, value));
    reg_write(RegIrqStatus, 32'hF);
    quiet_window(2000.0, what);
    expect_true(u_check.ar_bursts == reads && u_check.aw_bursts == writes,
                $sformatf("%s: %0d read and %0d write bursts", what, u_check.ar_bursts - reads, u_check.aw_bursts - writes));
  endtask

  // field done events, polled through resets; an access that presetn cuts short is dropped
  int field_events = 0;
  bit event_polling = 0;
  realtime event_time = 0;
  realtime response_time = 0;

  task automatic poll_field_events();
    logic [31:0] status;
    logic error;
    bit done;
    while (event_polling) begin
      u_apb.access(1'b0, RegIrqStatus, 0, 4'h0, status, error, done);
      if (done && !error && status[1]) begin
        field_events++;
        event_time = $realtime;
        u_apb.access(1'b1, RegIrqStatus, {28'h0, FieldDone}, 4'hF, status, error, done);
      end
    end
  endtask

  function automatic string reset_name(int kind);
    return kind == 0 ? "rst_n" : kind == 1 ? "presetn" : kind == 2 ? "both" : "no reset";
  endfunction

  // the raw resets at minimum length, from a moment between clk edges
  task automatic pulse_reset(int kind);
    #(period_ns * 0.3);
    if (kind != 1) rst_n = 1'b0;
    if (kind != 0) presetn = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // COMMIT_FRAME from a given pclk cycle after a reset ends, with no frame pending before it
  task automatic commit_after_reset(int kind, int delay);
    logic [31:0] value;
    logic error;
    repeat (delay) @(posedge pclk);
    command(CommitFrame, error);
    core_ready(2000.0);
    repeat (5) @(posedge pclk);
    reg_read(RegCoreStatus, value);
    expect_true(value[2] == !error, $sformatf("COMMIT_FRAME %0d pclk cycles after %s %s, FRAME_PENDING %0d", delay,
                                              reset_name(kind), error ? "failed" : "completed", value[2]));
    $display("COMMIT_FRAME %0d pclk cycles after %s: %s", delay, reset_name(kind), error ? "PSLVERR" : "accepted");
  endtask

  // one-block field, cut by a reset at a given clk cycle after its write response
  task automatic reset_during_event(int kind, int offset, output bit delivered);
    logic [31:0] status;
    longint reads;
    longint writes;
    int events_before;
    int waited;
    bit answered;

    u_check.clear_counts();
    command_ok(CommitFrame);
    events_before = field_events;
    reads = 0;
    writes = 0;
    event_polling = 1;
    fork
      poll_field_events();
      begin
        u_field.pulse();
        answered = 0;
        waited = 0;
        while (!answered && waited < 4000) begin
          @(posedge clk);
          answered = bvalid && bready && bid;
          waited++;
        end
        response_time = $realtime;
        expect_true(answered, $sformatf("%s at cycle %0d: the field's write response never came", reset_name(kind), offset));
        repeat (offset) @(posedge clk);
        reads = u_check.ar_bursts;
        writes = u_check.aw_bursts;
        if (kind >= 0) pulse_reset(kind);
        // long enough for a handshake left in flight to end
        repeat (20) @(posedge pclk);
        event_polling = 0;
      end
    join
    delivered = field_events > events_before;
    expect_true(field_events - events_before <= 1, $sformatf("%s at cycle %0d: %0d field done events for one field",
                                                      reset_name(kind), offset, field_events - events_before));
    expect_true(u_check.ar_bursts == reads && u_check.aw_bursts == writes,
                $sformatf("%s at cycle %0d: AXI traffic after the field ended", reset_name(kind), offset));
    expect_true(u_check.tag_bursts[1] == 1, $sformatf("%s at cycle %0d: field 0 wrote %0d bursts, expected 1",
                                                      reset_name(kind), offset, u_check.tag_bursts[1]));
    core_ready(2000.0);
    if (kind > 0) begin
      tiny_program();
    end else if (kind < 0) begin
      // the field counter returns to 0 while the warp is disabled
      reg_write(RegCtrl, 32'h0);
    end
    if (kind != 0) reg_write(RegCtrl, 32'h1);
    reg_read(RegCoreStatus, status);
    expect_true(status[2:0] == 0, $sformatf("%s at cycle %0d: CORE_STATUS %h", reset_name(kind), offset, status));
  endtask

  task automatic test_reset_cross();
    bit delivered;
    int span;
    int lost;
    int taken;

    load_case("edges");
    mark_fields_a();

    // both resets at minimum length from the start state; they are low from time 0
    #(reset_min_ns - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;
    commit_after_reset(2, 0);
    reg_check(RegIrqStatus, 32'h0);
    check_reset_values("after the first reset");
    quiet_window(500.0, "after the first reset");
    pulse_reset(0);
    core_ready(2000.0);
    tiny_program();
    reg_write(RegCtrl, 32'h1);
    tiny_estimation("first start after the first reset");

    // an access in each of the first pclk cycles after each reset
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 4; delay++) begin
        // a core reset first clears the frame that the last step left pending
        if (kind == 1) begin
          pulse_reset(0);
          core_ready(2000.0);
        end
        pulse_reset(kind);
        commit_after_reset(kind, delay);
      end
    end

    // both resets in each clk cycle of a command handshake; run reset_min takes every third
    pulse_reset(0);
    core_ready(2000.0);
    tiny_program();
    reg_write(RegCtrl, 32'h1);
    tiny_estimation("reference");
    span = int'(command_span / period_ns) + 4;
    outcome_error = 0;
    outcome_okay = 0;
    outcome_cut = 0;
    for (int offset = 0; offset < span; offset++) reset_during_command(2, offset);
    $display("reset both in each cycle of the handshake: %0d PSLVERR, %0d OKAY, %0d cut short, at %0.0f ns",
             outcome_error, outcome_okay, outcome_cut, $realtime);

    // a reset in each clk cycle of the field done handshake
    reset_during_event(-1, 0, delivered);
    expect_true(delivered, "no field done event without a reset");
    // about four pclk cycles past the reference event, by when the handshake is idle again
    span = int'((event_time - response_time) / period_ns) + 40;
    $display("field done read %0.1f ns after the last write response; resets swept over %0d clk cycles",
             event_time - response_time, span + 1);
    for (int kind = 0; kind < 3; kind++) begin
      lost = 0;
      taken = 0;
      for (int offset = 0; offset <= span; offset++) begin
        reset_during_event(kind, offset, delivered);
        if (delivered) taken++;
        else lost++;
      end
      expect_true(delivered, $sformatf("%s after the field done handshake: the event was lost", reset_name(kind)));
      $display("reset %s across the field done handshake: %0d delivered, %0d dropped, at %0.0f ns",
               reset_name(kind), taken, lost, $realtime);
    end
    reset_during_event(-1, 0, delivered);
    expect_true(delivered, "no field done event after the last reset");

    // rst_n swept over the crossing of the field number and of the overrun count
    for (int overrun_case = 0; overrun_case < 2; overrun_case++) begin
      taken = 0;
      for (int offset = 0; offset <= 44; offset++) begin
        copy_under_reset(overrun_case != 0, offset, delivered);
        if (delivered) taken++;
      end
      if (overrun_case) begin
        expect_true(taken > 0, "the new OVERRUN_COUNT never reached CORE_STATUS before the core reset");
        $display("rst_n 0 to 44 ns after a late start: the new count read in %0d of 45 steps, at %0.0f ns", taken, $realtime);
      end else begin
        expect_true(taken > 0, "the new FIELD never reached CORE_STATUS before the core reset");
        $display("rst_n 0 to 44 ns after a field start: the new field read in %0d of 45 steps, at %0.0f ns", taken, $realtime);
      end
    end
    u_dram.b_latency = 2;
  endtask

  // CORE_STATUS read every third pclk cycle until the core reset shows; each read answered
  // OKAY holds FIELD and OVERRUN_COUNT at their values before or after the start
  task automatic watch_core_status(int lead, logic [2:0] field_before, logic [15:0] count_before,
                                   logic [2:0] field_after, logic [15:0] count_after, string what,
                                   output bit changed);
    logic [31:0] value;
    logic error;
    bit done;
    int reads;

    changed = 0;
    reads = 0;
    repeat (lead) @(posedge pclk);
    do begin
      u_apb.access(1'b0, RegCoreStatus, 32'h0, 4'h0, value, error, done);
      reads++;
      if (!error) begin
        expect_true((value[6:4] == field_before || value[6:4] == field_after)
                    && (value[31:16] == count_before || value[31:16] == count_after),
                    $sformatf("%s: CORE_STATUS %h, FIELD %0d or %0d and OVERRUN_COUNT %0d or %0d expected", what, value,
                              field_before, field_after, count_before, count_after));
        if (value[6:4] == field_after && value[31:16] == count_after) changed = 1;
      end
    end while (!error && reads < 40);
    expect_true(error, $sformatf("%s: CORE_STATUS never refused during the core reset", what));
  endtask

  // field 2 started, or field 0 overrun for the second time, with rst_n falling offset ns after the strobe
  task automatic copy_under_reset(bit overrun_case, int offset, output bit changed);
    logic [31:0] status;
    string what;

    if (overrun_case) what = $sformatf("rst_n %0d ns after the second late start", offset);
    else what = $sformatf("rst_n %0d ns after the start of field 2", offset);
    core_ready(2000.0);
    clear_events();
    u_check.clear_counts();
    command_ok(CommitFrame);
    polling = 1;
    if (overrun_case) begin
      u_dram.b_latency = 600;
      u_field.pulse();
      u_field.pulse();
      settle(150.0);
    end else begin
      u_field.pulse();
      wait_field(1, 4000.0 * period_ns + 3000.0);
      u_field.pulse();
      wait_field(2, 4000.0 * period_ns + 3000.0);
    end
    polling = 0;
    reg_read(RegCoreStatus, status);
    expect_true(status[31:16] == 16'(overrun_case) && status[6:4] == (overrun_case ? 3'd0 : 3'd1),
                $sformatf("%s: CORE_STATUS %h before the start", what, status));

    // The reads begin offset mod 3 pclk cycles late, so that over the sweep
    // every pclk edge around the copy of the new value is sampled.
    @(posedge pclk);
    fork
      if (overrun_case) watch_core_status(offset % 3, 3'd0, 16'd1, 3'd0, 16'd2, what, changed);
      else watch_core_status(offset % 3, 3'd1, 16'd0, 3'd2, 16'd0, what, changed);
      begin
        repeat (2) @(posedge pclk);
        u_field.pulse();
      end
      begin
        @(posedge field_start);
        #(1.0 * offset);
        rst_n = 1'b0;
        #(reset_min_ns);
        rst_n = 1'b1;
      end
    join
  endtask

  // run selection

  string test;
  string case_list;
  int seed;
  realtime watchdog_ns;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_list)) case_list = "";
    void'($value$plusargs("case_dir=%s", cases_dir));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    void'($value$plusargs("high=%h", high_part));
    u_check.high = high_part;
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    u_field.period_ns = period_ns;
    if (!$value$plusargs("watchdog_us=%f", watchdog_ns)) watchdog_ns = 2000.0;
    watchdog_ns = watchdog_ns * 1000.0;
  end

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish();
  end

  initial begin
    string name;
    int start;
    #1;
    u_field.period_ns = period_ns;
    u_apb.wait_limit = 200;
    case (test)
      "workload": begin
        u_dram.read_latency = 10;
        run_case("workload", 0, 1, 0);
      end
      "stalls": begin
        u_dram.read_latency = 5;
        u_dram.latency_spread = 80;
        u_dram.ar_stall = 30;
        u_dram.r_gap = 30;
        u_dram.aw_stall = 30;
        u_dram.w_stall = 30;
        u_dram.b_gap = 30;
        u_dram.r_error = 3;
        u_dram.b_error = 5;
        u_dram.interleave = 1;
        u_dram.w_hold = 90;
        u_dram.w_hold_percent = 25;
        run_case(case_list == "" ? "stress" : case_list, 0, 0, 1);
        expect_true(u_dram.read_errors > 0 && u_dram.write_errors > 0, "no error response was given");
        expect_true(u_dram.w_holds > 0, "WREADY was never held after a fifth beat");
        $display("WREADY held %0d times", u_dram.w_holds);
      end
      "latency": begin
        u_dram.read_latency = 500;
        run_case(case_list == "" ? "stress" : case_list, 0, 0, 0);
      end
      "cases": begin
        u_dram.read_latency = 20;
        start = 0;
        for (int i = 0; i <= case_list.len(); i++) begin
          if (i == case_list.len() || case_list.getc(i) == ":") begin
            name = case_list.substr(start, i - 1);
            start = i + 1;
            run_case(name, name == "frames", 0, 0);
          end
        end
      end
      "reset_alone": begin
        u_dram.read_latency = 20;
        test_reset_alone();
      end
      "reset_min": begin
        u_dram.read_latency = 10;
        test_reset_min();
      end
      "registers": begin
        u_dram.read_latency = 10;
        test_registers();
      end
      "reset_cross": begin
        u_dram.read_latency = 10;
        test_reset_cross();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
