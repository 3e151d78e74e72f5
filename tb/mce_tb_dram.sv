module mce_tb_dram (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [1:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic         awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic         bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int Beats = 65536;
  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] Slverr = 2'b10;

  logic [255:0] memory [Beats];

  // behaviour, set by the test between runs
  int read_latency = 10;
  int latency_spread = 0;
  int ar_stall = 0;
  int r_gap = 0;
  int aw_stall = 0;
  int w_stall = 0;
  int b_gap = 0;
  int r_error = 0;
  int b_error = 0;
  int b_latency = 2;
  bit interleave = 0;

  // WREADY held low for w_hold cycles after beat w_hold_beat of a burst, in
  // w_hold_percent of the bursts, and high from then to the burst's end
  int w_hold = 0;
  int w_hold_beat = 5;
  int w_hold_percent = 0;
  int w_holds = 0;

  int read_errors = 0;
  int write_errors = 0;

  typedef struct {
    logic [1:0]  id;
    logic [15:0] beat;
    int          len;
    longint      due;
  } read_burst_t;

  typedef struct {
    logic        id;
    logic [15:0] beat;
    int          len;
  } write_burst_t;

  typedef struct {
    logic        id;
    logic [1:0]  resp;
    longint      due;
  } response_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
  } write_beat_t;

  read_burst_t  reads [$];
  write_burst_t writes [$];
  write_beat_t  write_beats [$];
  response_t    responses [$];
  int           read_progress [4] = '{default: 0};
  int           write_progress = 0;
  int           burst_beats = 0;
  int           hold_left = 0;
  bit           hold_open = 0;
  longint       now = 0;

  function automatic bit chance(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  // a variable part-select of a 256-bit word expands into very large code in Verilator, so shift instead
  function automatic logic [7:0] read_byte(logic [20:0] address);
    logic [255:0] word;
    word = memory[address[20:5]] >> {address[4:0], 3'b000};
    return word[7:0];
  endfunction

  task automatic load(string path);
    foreach (memory[i]) memory[i] = '0;
    $readmemh(path, memory);
  endtask

  // read channel
  always @(posedge clk) begin
    int chosen;
    int candidates [$];
    logic [15:0] beat;
    if (!rst_n) begin
      reads.delete();
      foreach (read_progress[i]) read_progress[i] = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rid <= '0;
      rresp <= Okay;
      rdata <= '0;
      now <= 0;
    end else begin
      now <= now + 1;
      if (arvalid && arready) begin
        reads.push_back('{arid, araddr[20:5], int'(arlen),
                          now + read_latency + (latency_spread > 0 ? $urandom_range(latency_spread) : 0)});
      end
      arready <= !chance(ar_stall);

      if (rvalid && rready) begin
        read_progress[rid] = read_progress[rid] + 1;
        if (rlast) begin
          read_progress[rid] = 0;
          foreach (reads[i]) begin
            if (reads[i].id == rid) begin
              reads.delete(i);
              break;
            end
          end
        end
      end

      if (!rvalid || rready) begin
        // oldest burst of each id is the only one that may return data
        candidates.delete();
        for (int id = 0; id < 4; id++) begin
          foreach (reads[i]) begin
            if (reads[i].id == id) begin
              if (reads[i].due <= now) candidates.push_back(i);
              break;
            end
          end
        end
        if (candidates.size() > 0 && !chance(r_gap)) begin
          chosen = candidates[0];
          if (interleave) begin
            chosen = candidates[$urandom_range(candidates.size() - 1)];
          end else begin
            foreach (candidates[i]) if (candidates[i] < chosen) chosen = candidates[i];
          end
          beat = reads[chosen].beat + 16'(read_progress[reads[chosen].id]);
          rvalid <= 1'b1;
          rid <= reads[chosen].id;
          rdata <= memory[beat];
          rlast <= read_progress[reads[chosen].id] == reads[chosen].len;
          if (chance(r_error)) begin
            rresp <= Slverr;
            read_errors++;
          end else begin
            rresp <= Okay;
          end
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
    end
  end

  // write channels
  // W beats may arrive before their AW is accepted, so they wait in a queue.
  always @(posedge clk) begin
    logic [15:0] beat;
    logic [255:0] word;
    write_beat_t data;
    if (!rst_n) begin
      writes.delete();
      write_beats.delete();
      responses.delete();
      write_progress = 0;
      burst_beats = 0;
      hold_left = 0;
      hold_open = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bid <= 1'b0;
      bresp <= Okay;
    end else begin
      if (awvalid && awready) begin
        writes.push_back('{awid, awaddr[20:5], int'(awlen)});
      end
      awready <= !chance(aw_stall);
      if (wvalid && wready) begin
        write_beats.push_back('{wdata, wstrb});
        burst_beats = wlast ? 0 : burst_beats + 1;
        if (wlast) hold_open = 0;
        if (w_hold > 0 && burst_beats == w_hold_beat && chance(w_hold_percent)) begin
          hold_left = w_hold;
          hold_open = 1;
          w_holds++;
        end
      end
      if (hold_left > 0) begin
        hold_left--;
        wready <= 1'b0;
      end else begin
        wready <= hold_open || !chance(w_stall);
      end

      while (writes.size() > 0 && write_beats.size() > 0) begin
        data = write_beats.pop_front();
        beat = writes[0].beat + 16'(write_progress);
        word = memory[beat];
        for (int i = 0; i < 32; i++) begin
          if (data.strobe[i]) word[8 * i +: 8] = data.data[8 * i +: 8];
        end
        memory[beat] = word;
        if (write_progress == writes[0].len) begin
          if (chance(b_error)) begin
            responses.push_back('{writes[0].id, Slverr, now + b_latency});
            write_errors++;
          end else begin
            responses.push_back('{writes[0].id, Okay, now + b_latency});
          end
          writes.pop_front();
          write_progress = 0;
        end else begin
          write_progress++;
        end
      end

      if (bvalid && bready) begin
        responses.pop_front();
      end
      if (!bvalid || bready) begin
        if (responses.size() > 0 && responses[0].due <= now && !chance(b_gap)) begin
          bvalid <= 1'b1;
          bid <= responses[0].id;
          bresp <= responses[0].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
