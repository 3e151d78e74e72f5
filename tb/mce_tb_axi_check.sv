module mce_tb_axi_check (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [1:0]   rid,
  input  logic         rlast,
  input  logic         rvalid,
  input  logic         rready,

  input  logic         awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic         bid,
  input  logic         bvalid,
  input  logic         bready
);

  localparam int Beats = 65536;

  // region bits of a beat
  localparam int CurrentLuma = 0;
  localparam int ReferenceLuma = 1;
  localparam int ColorPlane = 2;
  localparam int VectorInput = 3;
  localparam int VectorOutput = 4;
  localparam int FieldOutput = 5;

  byte unsigned region [Beats];
  byte unsigned field_tag [Beats];
  byte unsigned write_count [Beats];

  bit check_regions = 1;
  bit trace = 0;
  bit check_attributes = 1;
  logic [3:0] expect_arcache = 4'h3;
  logic [2:0] expect_arprot = 3'h0;
  logic [3:0] expect_awcache = 4'h3;
  logic [2:0] expect_awprot = 3'h0;

  int errors = 0;
  int checks = 0;
  logic [18:0] high = '0;
  string first_error;

  longint ar_bursts = 0;
  longint r_beats = 0;
  longint r_expected = 0;
  longint aw_bursts = 0;
  longint w_beats = 0;
  longint b_responses = 0;
  longint tag_bursts [16] = '{default: 0};
  longint reset_cycles = 0;
  bit clocked = 0;
  realtime first_read_time = 0;
  bit read_seen = 0;

  typedef struct {
    logic        id;
    logic [15:0] beat;
    int          len;
  } burst_t;

  burst_t pending [$];
  int     beat_index = 0;
  int     read_outstanding [4] = '{default: 0};
  int     write_outstanding [2] = '{default: 0};

  logic         ar_held = 0;
  logic [56:0]  ar_payload;
  logic         aw_held = 0;
  logic [55:0]  aw_payload;
  logic         w_held = 0;
  logic [288:0] w_payload;

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 20) $display("error: %0.1f ns: axi: %s", $realtime, text);
  endfunction

  function automatic void note(bit ok, string text);
    checks++;
    if (!ok) fail(text);
  endfunction

  task automatic clear_regions();
    foreach (region[i]) region[i] = 0;
    foreach (field_tag[i]) field_tag[i] = 0;
    clear_counts();
  endtask

  task automatic clear_totals();
    ar_bursts = 0;
    r_beats = 0;
    r_expected = 0;
    aw_bursts = 0;
    w_beats = 0;
    b_responses = 0;
  endtask

  task automatic clear_counts();
    foreach (write_count[i]) write_count[i] = 0;
    foreach (tag_bursts[i]) tag_bursts[i] = 0;
    read_seen = 0;
    first_read_time = 0;
  endtask

  task automatic mark_plane(int bit_index, logic [31:0] base, int rows, int pitch_bytes, int row_beats);
    int beat;
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < row_beats; column++) begin
        beat = int'({base, 3'b000}) + row * (pitch_bytes / 32) + column;
        if (beat < Beats) region[beat] = region[beat] | byte'(1 << bit_index);
      end
    end
  endtask

  function automatic bit in_region(logic [39:0] address, int bit_index);
    if (address[39:21] != high) return 0;
    return region[address[20:5]][bit_index];
  endfunction

  function automatic bit vector_strobe(logic [31:0] strobe);
    for (int vectors = 1; vectors <= 8; vectors++) begin
      if (strobe == 32'((64'd1 << (4 * vectors)) - 1)) return 1;
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    burst_t burst;
    logic [15:0] beat;
    int reads_of_region;
    if (!rst_n) begin
      reset_cycles++;
      pending.delete();
      beat_index = 0;
      foreach (read_outstanding[i]) read_outstanding[i] = 0;
      foreach (write_outstanding[i]) write_outstanding[i] = 0;
      ar_held <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      // every edge of the reset but the power-up one, whose outputs come from the start state
      if (clocked) begin
        note(!arvalid && !rready && !awvalid && !wvalid && !bready,
             $sformatf("at edge %0d of rst_n ARVALID %0d RREADY %0d AWVALID %0d WVALID %0d BREADY %0d",
                       reset_cycles, arvalid, rready, awvalid, wvalid, bready));
      end
    end else begin
      reset_cycles = 0;

      // payload stable while valid and not ready
      if (ar_held) note(arvalid && {arid, araddr, arlen, arcache, arprot} == ar_payload,
                        $sformatf("AR id %0d address %h length %0d changed to valid %0d id %0d address %h length %0d before ARREADY",
                                  ar_payload[56:55], ar_payload[54:15], ar_payload[14:7], arvalid, arid, araddr, arlen));
      if (aw_held) note(awvalid && {awid, awaddr, awlen, awcache, awprot} == aw_payload,
                        $sformatf("AW id %0d address %h changed to valid %0d id %0d address %h before AWREADY",
                                  aw_payload[55], aw_payload[54:15], awvalid, awid, awaddr));
      if (w_held) note(wvalid && {wdata, wstrb, wlast} == w_payload,
                       "W changed or dropped before WREADY");
      ar_held <= arvalid && !arready;
      ar_payload <= {arid, araddr, arlen, arcache, arprot};
      aw_held <= awvalid && !awready;
      aw_payload <= {awid, awaddr, awlen, awcache, awprot};
      w_held <= wvalid && !wready;
      w_payload <= {wdata, wstrb, wlast};

      // read address
      if (arvalid && arready) begin
        if (trace) $display("%0.1f ns: AR %0d %h %0d", $realtime, arid, araddr, arlen);
        if (!read_seen) first_read_time = $realtime;
        read_seen = 1;
        ar_bursts++;
        r_expected += arlen + 1;
        read_outstanding[arid]++;
        note(araddr[4:0] == 0, $sformatf("ARADDR %h not 32-byte aligned", araddr));
        note(arlen[7:1] == 0, $sformatf("ARLEN %0d above 1", arlen));
        note(arid >= 2 || arlen == 0, $sformatf("ARLEN %0d on stream %0d", arlen, arid));
        note(int'(araddr[11:0]) + 32 * (int'(arlen) + 1) <= 4096,
             $sformatf("read burst at %h crosses a 4 KB page", araddr));
        if (check_attributes) begin
          note(arcache == expect_arcache && arprot == expect_arprot,
               $sformatf("ARCACHE %h ARPROT %h, expected %h %h", arcache, arprot, expect_arcache, expect_arprot));
        end
        if (check_regions) begin
          reads_of_region = arid == 0 ? CurrentLuma : arid == 1 ? ReferenceLuma : arid == 2 ? ColorPlane : VectorInput;
          for (int i = 0; i <= int'(arlen); i++) begin
            note(in_region(araddr + 40'(32 * i), reads_of_region),
                 $sformatf("stream %0d reads %h outside its planes", arid, araddr + 40'(32 * i)));
          end
        end
      end

      // read data
      if (rvalid && rready) begin
        r_beats++;
        if (read_outstanding[rid] == 0) fail($sformatf("R beat of stream %0d without a request", rid));
        if (rlast && read_outstanding[rid] > 0) read_outstanding[rid]--;
      end

      // write address
      // A burst counts as requested from the cycle in which its AW is first presented.
      if (awvalid && !aw_held) begin
        pending.push_back('{awid, awaddr[20:5], int'(awlen)});
      end
      if (awvalid && awready) begin
        aw_bursts++;
        write_outstanding[awid]++;
        note(awaddr[4:0] == 0, $sformatf("AWADDR %h not 32-byte aligned", awaddr));
        note(awid ? awlen == 7 : awlen == 0, $sformatf("AWLEN %0d on stream %0d", awlen, awid));
        note(int'(awaddr[11:0]) + 32 * (int'(awlen) + 1) <= 4096,
             $sformatf("write burst at %h crosses a 4 KB page", awaddr));
        note(awaddr[39:21] == high, $sformatf("AWADDR %h outside the image", awaddr));
        if (check_attributes) begin
          note(awcache == expect_awcache && awprot == expect_awprot,
               $sformatf("AWCACHE %h AWPROT %h, expected %h %h", awcache, awprot, expect_awcache, expect_awprot));
        end
        tag_bursts[field_tag[awaddr[20:5]]]++;
      end

      // write data
      if (wvalid && wready) begin
        w_beats++;
        if (pending.size() == 0) begin
          fail("W beat before its AW was presented");
        end else begin
          burst = pending[0];
          beat = burst.beat + 16'(beat_index);
          note(wlast == (beat_index == burst.len),
               $sformatf("WLAST %0d on beat %0d of a %0d-beat burst", wlast, beat_index, burst.len + 1));
          if (burst.id) begin
            note(wstrb == '1, $sformatf("plane word at beat %h with WSTRB %h", beat, wstrb));
          end else begin
            note(vector_strobe(wstrb), $sformatf("vector beat at %h with WSTRB %h", beat, wstrb));
          end
          if (check_regions) begin
            note(region[beat][burst.id ? FieldOutput : VectorOutput],
                 $sformatf("stream %0d writes beat %h outside its outputs", burst.id, beat));
            note(write_count[beat] == 0, $sformatf("beat %h written again", beat));
          end
          if (write_count[beat] != 255) write_count[beat]++;
          if (beat_index == burst.len) begin
            pending.pop_front();
            beat_index = 0;
          end else begin
            beat_index++;
          end
        end
      end

      // write response
      if (bvalid && bready) begin
        b_responses++;
        if (write_outstanding[bid] == 0) fail($sformatf("B response of stream %0d without a burst", bid));
        else write_outstanding[bid]--;
      end
    end
    clocked = 1;
  end

  function automatic bit quiet();
    return pending.size() == 0 && read_outstanding[0] == 0 && read_outstanding[1] == 0
           && read_outstanding[2] == 0 && read_outstanding[3] == 0
           && write_outstanding[0] == 0 && write_outstanding[1] == 0;
  endfunction

endmodule
