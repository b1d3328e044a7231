// Two-flop synchronizer without a reset, for a level that it must follow while every reset is low
module dbf_sync_free (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
