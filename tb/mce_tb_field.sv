module mce_tb_field (
  input  logic clk,
  output logic field_start
);

  realtime period_ns = 1.0;
  realtime rise_time = 0;
  int pulses = 0;

  initial field_start = 1'b0;

  // the strobe is asynchronous, so its edges fall between clock edges
  task automatic rise();
    #(period_ns * (0.1 + 0.8 * $urandom_range(1000) / 1000.0));
    field_start = 1'b1;
    rise_time = $realtime;
    pulses++;
    repeat (5) @(posedge clk);
  endtask

  task automatic fall();
    #(period_ns * (0.1 + 0.8 * $urandom_range(1000) / 1000.0));
    field_start = 1'b0;
    repeat (5) @(posedge clk);
  endtask

  task automatic pulse();
    rise();
    fall();
  endtask

endmodule
