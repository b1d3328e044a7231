// Fault input of the reset-crossing check: reg_rst_n clears the synchronized requests in clk at once
// The fault is planted only while the checkers are on. It stalls the handshake, and a stall in an earlier test
// of the run would end the run before the checkers could see it.
module dbf_reset_crossing_fault (
  input logic reg_rst_n,
  input logic clk
);

  always @(negedge reg_rst_n) begin
    if (dbf_tb.next_state_checks_on) begin
      force u_request_sync.q = 2'b00;
      @(posedge clk);
      release u_request_sync.q;
    end
  end

endmodule

bind dbf_regport dbf_reset_crossing_fault u_reset_crossing_fault (.reg_rst_n(reg_rst_n), .clk(clk));
