// Fault input of the reset-crossing check: reg_rst_n clears the synchronized request in clk at once
module dbf_reset_crossing_fault (
  input logic reg_rst_n,
  input logic clk
);

  always @(negedge reg_rst_n) begin
    force u_request_sync.q = 1'b0;
    @(posedge clk);
    release u_request_sync.q;
  end

endmodule

bind dbf_regport dbf_reset_crossing_fault u_reset_crossing_fault (.reg_rst_n(reg_rst_n), .clk(clk));
