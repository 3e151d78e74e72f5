module mce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // the raw reset clears both stages, so the output asserts at the first edge
  // and releases two edges after the input rises
  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2;

endmodule
