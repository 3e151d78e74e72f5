module mce_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        scan_en,

  input  logic        cmd_start,
  output logic        cmd_done,
  output logic        cmd_fail,
  output logic        core_reset,
  input  logic        warp_enable,
  output logic [3:0]  event_set,
  output logic        est_busy,
  output logic        warp_busy,
  output logic        frame_pending,
  output logic [2:0]  field,
  output logic [15:0] overrun_count,

  output logic        core_cmd_valid,
  output logic        core_warp_enable,
  input  logic [4:0]  core_events,
  input  logic [2:0]  core_field,
  input  logic [15:0] core_overrun_count,
  input  logic        core_est_busy,
  input  logic        core_warp_busy,
  input  logic        core_frame_pending
);

  localparam int EVENTS = 5;
  localparam int OVERRUN_EVENT = 2;
  localparam int FIELD_EVENT = 4;

  // reset-state exchange
  logic core_running;
  logic apb_running;

  mce_sync u_core_running_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  mce_sync u_apb_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (prst_n),
    .q     (apb_running)
  );

  assign core_reset = !core_running;

  // status bits
  mce_sync u_warp_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (warp_enable),
    .q     (core_warp_enable)
  );

  mce_sync u_est_busy_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_est_busy),
    .q     (est_busy)
  );

  mce_sync u_warp_busy_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_warp_busy),
    .q     (warp_busy)
  );

  mce_sync u_frame_pending_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_frame_pending),
    .q     (frame_pending)
  );

  // command handshake, pclk half
  logic command_pending;
  logic command_request;
  logic command_ack;
  logic command_ack_sync;

  mce_sync u_command_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (command_ack),
    .q     (command_ack_sync)
  );

  // a core reset withdraws the request and fails the waiting write
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      command_pending <= 1'b0;
      command_request <= 1'b0;
      cmd_done <= 1'b0;
      cmd_fail <= 1'b0;
    end else if (core_reset) begin
      command_pending <= 1'b0;
      command_request <= 1'b0;
      cmd_done <= 1'b0;
      cmd_fail <= command_pending | cmd_start;
    end else begin
      command_pending <= cmd_start | (command_pending & !(command_request & command_ack_sync));
      command_request <= command_pending & !command_ack_sync;
      cmd_done <= command_request & command_ack_sync;
      cmd_fail <= 1'b0;
    end
  end

  // command handshake, clk half
  logic command_sync;

  mce_sync u_command_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_request),
    .q     (command_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !apb_running) begin
      command_ack <= 1'b0;
      core_cmd_valid <= 1'b0;
    end else begin
      command_ack <= command_sync;
      core_cmd_valid <= command_sync & !command_ack;
    end
  end

  // event handshakes
  logic [EVENTS-1:0] event_request;
  logic [EVENTS-1:0] event_launch;

  for (genvar channel = 0; channel < EVENTS; channel++) begin : g_event
    logic pending;
    logic request;
    logic request_sync;
    logic ack;
    logic ack_sync;

    mce_sync u_ack_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (ack),
      .q     (ack_sync)
    );

    // events that meet a handshake in flight merge into the next one
    assign event_launch[channel] = (pending | core_events[channel]) & !request & !ack_sync;

    always_ff @(posedge clk) begin
      if (!rst_n || !apb_running) begin
        pending <= 1'b0;
        request <= 1'b0;
      end else begin
        pending <= (pending | core_events[channel]) & !event_launch[channel];
        request <= event_launch[channel] | (request & !ack_sync);
      end
    end

    mce_sync u_request_sync (
      .clk   (pclk),
      .rst_n (prst_n),
      .d     (request),
      .q     (request_sync)
    );

    always_ff @(posedge pclk) begin
      if (!prst_n || core_reset) begin
        ack <= 1'b0;
      end else begin
        ack <= request_sync;
      end
    end

    assign event_request[channel] = request_sync & !ack & !core_reset;

    // the field channel carries its number only and sets no interrupt
    if (channel < 4) begin : g_interrupt
      always_ff @(posedge pclk) begin
        if (!prst_n) begin
          event_set[channel] <= 1'b0;
        end else begin
          event_set[channel] <= event_request[channel];
        end
      end
    end
  end

  // data under the overrun and field handshakes
  // No reset: a core reset must not change the data while pclk may copy it,
  // and the copy is taken only after a launch has loaded it.
  logic [15:0] overrun_hold;
  logic [2:0]  field_hold;
  logic        overrun_hold_clk;
  logic        field_hold_clk;

  mce_clock_gate u_overrun_hold_gate (
    .clk     (clk),
    .en      (event_launch[OVERRUN_EVENT]),
    .test_en (scan_en),
    .gclk    (overrun_hold_clk)
  );

  always_ff @(posedge overrun_hold_clk) begin
    overrun_hold <= core_overrun_count;
  end

  mce_clock_gate u_field_hold_gate (
    .clk     (clk),
    .en      (event_launch[FIELD_EVENT]),
    .test_en (scan_en),
    .gclk    (field_hold_clk)
  );

  always_ff @(posedge field_hold_clk) begin
    field_hold <= core_field;
  end

  logic overrun_copy_clk;
  logic field_copy_clk;

  mce_clock_gate u_overrun_copy_gate (
    .clk     (pclk),
    .en      (event_request[OVERRUN_EVENT] | core_reset | !prst_n),
    .test_en (scan_en),
    .gclk    (overrun_copy_clk)
  );

  always_ff @(posedge overrun_copy_clk) begin
    if (!prst_n || core_reset) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_hold;
    end
  end

  mce_clock_gate u_field_copy_gate (
    .clk     (pclk),
    .en      (event_request[FIELD_EVENT] | core_reset | !prst_n),
    .test_en (scan_en),
    .gclk    (field_copy_clk)
  );

  always_ff @(posedge field_copy_clk) begin
    if (!prst_n || core_reset) begin
      field <= '0;
    end else begin
      field <= field_hold;
    end
  end

endmodule
