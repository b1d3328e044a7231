// Logic that change B adds to the frozen netlist. The change's stage synthesizes this module alone and joins
// its ports to the nets of the routed database (eco/eco/netlist_change.tcl), so no existing cell is
// resynthesized. The equivalence proofs hold it to the patched RTL of dbf_ingress, dbf_regs and dbf_regport.
module dbf_change_b (
  input  logic            clk,
  input  logic            reg_clk,
  input  logic            rst_n,
  input  logic            reg_side_rst_n,

  input  logic [5:0]      beat,
  input  logic [1:0]      pair_core,
  input  logic [27:0]     slot_col,
  input  logic [5:0]      header_row,
  input  logic [5:0]      header_height,
  input  logic [1:0]      cores,
  input  logic            restart,

  input  logic            access,
  input  logic            turn,
  input  logic [1:0]      held_we,
  input  logic [1:0][5:0] held_addr,
  input  logic            held_clear_0,
  input  logic            held_clear_1,
  input  logic            irq_enable,
  input  logic            status_read_bit,
  output logic            status_read_bit_changed,
  input  logic            reg_irq_next,
  output logic            reg_irq_next_changed
);

  localparam logic [5:0] ADDR_STATUS = 6'd1;

  logic              header_beat;
  logic              previous_header_beat;
  logic              check;
  logic [3:0]        column_zero;
  logic              row_start;
  logic [6:0]        row_sum;
  logic [5:0]        row_after;
  logic [3:0][5:0]   row_after_kept;
  logic [5:0]        row_after_cleared;
  logic [3:0]        row_after_load;
  logic [3:0][5:0]   row_after_next;
  logic [5:0]        expected;
  logic              first;
  logic              bounded;
  logic [1:0]        bound;
  logic [5:0]        compared;
  logic              row_mismatch;
  logic              row_error;
  logic              we;
  logic [5:0]        addr;
  logic              status_clear;
  logic              row_err;
  logic              row_error_irq;
  logic              row_error_irq_seen;

  // Row-order check
  assign header_beat = beat == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_header_beat <= 1'b0;
    end else begin
      previous_header_beat <= header_beat;
    end
  end

  assign check = previous_header_beat && beat == 6'd1;

  always_comb begin
    for (int core = 0; core < 4; core++) begin
      column_zero[core] = slot_col[7 * core +: 7] == 7'd0;
    end
  end

  assign row_start = column_zero[pair_core];
  assign row_sum = {1'b0, header_row} + {5'd0, cores} + 7'd1;
  assign row_after = row_sum < {1'b0, header_height}
                   ? row_sum[5:0] : {4'b1111, 2'(row_sum - {1'b0, header_height})};
  assign expected = row_after_kept[pair_core];
  assign first = expected == 6'd0;
  assign bounded = first || expected[5:2] == 4'b1111;
  assign bound = first ? pair_core : expected[1:0];
  assign compared = row_start ? header_row : row_after;
  assign row_mismatch = row_start && bounded ? header_row > {4'd0, bound} : compared != expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_error <= 1'b0;
    end else begin
      row_error <= check && row_mismatch;
    end
  end

  // The hold path of each kept bit is one multiplexer cell, where synthesis would build two.
  assign row_after_cleared = restart ? 6'd0 : row_after;

  for (genvar core = 0; core < 4; core++) begin : g_row_after
    assign row_after_load[core] = restart || (check && pair_core == 2'(core));

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_bit
      sg13g2_mux2_1 u_hold (
        .A0(row_after_kept[core][bit_index]),
        .A1(row_after_cleared[bit_index]),
        .S(row_after_load[core]),
        .X(row_after_next[core][bit_index])
      );
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_after_kept[core] <= 6'd0;
      end else begin
        row_after_kept[core] <= row_after_next[core];
      end
    end
  end

  // ROW_ERR and its interrupt level
  // The register port's access fields come from the slot that clk takes, as in its own multiplexer.
  assign we = held_we[turn];
  assign addr = held_addr[turn];
  assign status_clear = turn ? held_clear_1 : held_clear_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_err <= 1'b0;
    end else if (row_error || (access && we && addr == ADDR_STATUS && status_clear)) begin
      row_err <= row_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_error_irq <= 1'b0;
    end else begin
      row_error_irq <= row_err && irq_enable;
    end
  end

  // STATUS bit 2 joins the read value where the read data register takes it
  assign status_read_bit_changed = status_read_bit || (access && addr == ADDR_STATUS && row_err);

  // Interrupt into reg_clk
  dbf_sync u_row_error_irq_sync (
    .clk(reg_clk),
    .rst_n(reg_side_rst_n),
    .d(row_error_irq),
    .q(row_error_irq_seen)
  );

  assign reg_irq_next_changed = reg_irq_next || row_error_irq_seen;

endmodule
