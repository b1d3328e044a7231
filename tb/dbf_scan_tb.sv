// Scan shift of the layout netlist through all eight chains
module dbf_scan_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;
  localparam int RUN = 64;
  localparam int REPORT_LIMIT = 10;

  // ports
  logic shift_clock;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic in_ready;
  logic [3:0] in_credit;
  logic out_valid;
  logic [127:0] out_data;
  logic [8:0] out_x;
  logic [10:0] out_y;
  logic [1:0] out_comp;
  logic out_field;
  logic [3:0] out_pic;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  // Both clock ports carry the shift clock, as the tester drives them
  dbf dut (
    .clk       (shift_clock),
    .rst_n     (1'b1),
    .reg_clk   (shift_clock),
    .reg_rst_n (1'b1),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (128'b0),
    .in_credit (in_credit),
    .out_valid (out_valid),
    .out_ready (1'b0),
    .out_data  (out_data),
    .out_x     (out_x),
    .out_y     (out_y),
    .out_comp  (out_comp),
    .out_field (out_field),
    .out_pic   (out_pic),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (6'b0),
    .reg_wdata (32'b0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int stream_length;
  logic [CHAINS-1:0] sent [$];
  logic [30:0] lfsr [CHAINS];

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int total_compared;
  int total_mismatches;
  int reported;

  // Bit t of a chain's stream: a run of zeros, a run of ones, then PRBS31 from the chain's own seed
  function automatic logic stream_bit(int chain, int t);
    logic bit_value;
    if (t < RUN) begin
      return 1'b0;
    end
    if (t < 2 * RUN) begin
      return 1'b1;
    end
    bit_value = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], bit_value};
    return bit_value;
  endfunction

  initial begin
    shift_clock = 1'b0;
    scan_in = '0;
    longest = 0;
    total_compared = 0;
    total_mismatches = 0;
    reported = 0;

    // Chain lengths from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan-shift FAIL: no +scan_length%0d", chain);
      end
      if (!$value$plusargs($sformatf("scan_invert%0d=%%d", chain), value)) begin
        $fatal(1, "scan-shift FAIL: no +scan_invert%0d", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "scan-shift FAIL: chain %0d has length %0d", chain, length[chain]);
      end
      invert[chain] = value[0];
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 31'h2a5c_3e17 + 31'(chain * 32'h0101_0f3b);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Zeros, ones, and enough random bits to fill the longest chain at once
    stream_length = 2 * RUN + longest;

    // Shift
    // scan_in changes a quarter period after the falling edge. After rising edge k, the last flop of a chain of length L
    // holds the bit that entered at edge k - L + 1; it is read a quarter period after the next falling
    // edge, because chain 4 ends on a lockup latch that passes its tail only while the clock is low.
    for (int t = 0; t < stream_length + longest; t++) begin
      logic [CHAINS-1:0] entering;
      for (int chain = 0; chain < CHAINS; chain++) begin
        entering[chain] = t < stream_length ? stream_bit(chain, t) : 1'b0;
      end
      sent.push_back(entering);
      scan_in = entering;

      #(HALF_PERIOD);
      shift_clock = 1'b1;
      #(HALF_PERIOD);
      shift_clock = 1'b0;
      #(HALF_PERIOD / 2);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = t - length[chain] + 1;
        if (index >= 0 && index < stream_length) begin
          expected = sent[index][chain] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = index;
            end
            if (reported < REPORT_LIMIT) begin
              $display("scan-shift: chain %0d, cycle %0d: scan_out %b, expected bit %0d of the stream (%b)",
                       chain, t, scan_out[chain], index, expected);
              reported++;
            end
          end
        end
      end
    end

    // Results
    // Full scan in eight chains is the specification's target: every bit must come out of its chain
    // after exactly the traced length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %0d length %0d, %0d bits compared, %0d mismatches%s", chain, length[chain],
               compared[chain], mismatches[chain],
               mismatches[chain] != 0 ? $sformatf(", first at stream bit %0d", first_mismatch[chain]) : "");
      total_compared += compared[chain];
      total_mismatches += mismatches[chain];
    end
    if (total_mismatches != 0 || total_compared != CHAINS * stream_length) begin
      $error("scan-shift FAIL: %0d of %0d shifted bits wrong over %0d cycles (limit 0)", total_mismatches,
             total_compared, stream_length + longest);
    end else begin
      $display("scan-shift PASS: 0 of %0d shifted bits wrong (limit 0), %0d bits through each of %0d chains in %0d cycles",
               total_compared, stream_length, CHAINS, stream_length + longest);
    end
    $finish;
  end
endmodule
