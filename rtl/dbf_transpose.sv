// Block store between the vertical and the horizontal edge unit, and the operand selection of both.
// The vertical unit's results of one macroblock are kept as 24 blocks in their own line numbering;
// the horizontal unit reads them as whole blocks, or gathers the lines of one field from two blocks
// for the two passes of a mixed top edge and writes the filtered field lines back for the edge at
// line 4. Block row 3 of MB 0 of a frame pair waits in the partial-block register for MB 1's top edge.
module dbf_transpose (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step,

  input  logic [127:0]     pb_data,
  input  logic [127:0]     left_view,
  input  logic             v_p_left,
  output logic [127:0]     vf_p_block,
  output logic [127:0]     vf_q_block,
  input  logic [127:0]     vf_p_result,
  input  logic [127:0]     vf_q_result,

  input  logic             v_store_p,
  input  logic [4:0]       v_store_p_block,
  input  logic             v_store_q,
  input  logic [4:0]       v_store_q_block,

  input  logic             h_issue,
  input  logic [4:0]       h_q_block,
  input  logic             h_q_gather,
  input  logic             h_q_parity,
  input  logic             h_q_last,
  input  logic [1:0]       h_p_source,
  input  logic [4:0]       h_p_block,
  input  logic             h_p_last,
  input  logic [127:0]     top_view,
  output logic [127:0]     hf_p_block,
  output logic [127:0]     hf_q_block,
  input  logic [127:0]     hf_q_result,

  input  logic             h_store_gather,
  input  logic             h_store_parity,
  input  logic [4:0]       h_store_block,
  input  logic             h_partial_we,
  input  logic [2:0]       h_partial_index
);

  localparam logic [1:0] P_FORWARD = 2'd0;
  localparam logic [1:0] P_TOP     = 2'd1;
  localparam logic [1:0] P_PARTIAL = 2'd2;
  localparam logic [1:0] P_STORE   = 2'd3;

  logic [23:0][127:0] store;
  logic [7:0][127:0]  partial;
  logic [127:0]       vertical_forward;
  logic [127:0]       horizontal_forward;
  logic [4:0]         q_lower_block;
  logic [4:0]         store_lower_block;
  logic [127:0]       q_upper;
  logic [127:0]       q_lower;
  logic [127:0]       gathered;
  logic [127:0]       joined_p;

  // Block (1, i) below block (0, i): four on for luma, two for chroma
  function automatic logic [4:0] lower_block(input logic [4:0] block);
    return block | (block[4] ? 5'b00010 : 5'b00100);
  endfunction

  // Blocks that a vertical q result, a field write-back or a joined p read can reach
  function automatic logic last_column(input int block);
    return block < 16 ? block % 4 == 3 : block % 2 == 1;
  endfunction

  function automatic logic upper_row(input int block);
    return block < 4 || (block >= 16 && block % 4 < 2);
  endfunction

  function automatic logic lower_row(input int block);
    return (block >= 4 && block < 8) || (block >= 16 && block % 4 >= 2);
  endfunction

  // Vertical operands
  assign vf_q_block = pb_data;
  assign vf_p_block = v_p_left ? left_view : vertical_forward;

  // Horizontal operands
  assign q_lower_block = lower_block(h_q_block);
  assign q_upper = store[h_q_block];
  assign q_lower = h_q_block[4] ? store[{2'b10, h_q_block[2], 1'b1, h_q_block[0]}]
                                : store[{3'b001, h_q_block[1:0]}];
  assign joined_p = h_p_block[4] ? store[{2'b10, h_p_block[2], 1'b0, h_p_block[0]}]
                                 : store[{3'b000, h_p_block[1:0]}];

  // Lines 0, 2, 4, 6 (or 1, 3, 5, 7) of a block column as one block
  always_comb begin
    gathered[31:0]   = h_q_parity ? q_upper[63:32]  : q_upper[31:0];
    gathered[63:32]  = h_q_parity ? q_upper[127:96] : q_upper[95:64];
    gathered[95:64]  = h_q_parity ? q_lower[63:32]  : q_lower[31:0];
    gathered[127:96] = h_q_parity ? q_lower[127:96] : q_lower[95:64];
  end

  assign hf_q_block = h_q_gather ? gathered : q_upper;

  always_comb begin
    case (h_p_source)
      P_FORWARD: hf_p_block = horizontal_forward;
      P_TOP:     hf_p_block = top_view;
      P_PARTIAL: hf_p_block = partial[h_p_block[2:0]];
      default:   hf_p_block = joined_p;
    endcase
  end

  // Forwarded results
  always_ff @(posedge clk) begin
    if (step) begin
      vertical_forward <= vf_q_result;
      horizontal_forward <= hf_q_result;
    end
  end

  // Block store writes
  // Vertical results and field write-backs never meet on one block in a step.
  assign store_lower_block = lower_block(h_store_block);

  always_ff @(posedge clk) begin
    if (step) begin
      for (int block = 0; block < 24; block++) begin
        if (!last_column(block) && v_store_p && v_store_p_block == 5'(block)) begin
          store[block] <= vf_p_result;
        end
        if (last_column(block) && v_store_q && v_store_q_block == 5'(block)) begin
          store[block] <= vf_q_result;
        end
        if (upper_row(block) && h_store_gather && h_store_block == 5'(block)) begin
          if (h_store_parity) begin
            store[block][63:32] <= hf_q_result[31:0];
            store[block][127:96] <= hf_q_result[63:32];
          end else begin
            store[block][31:0] <= hf_q_result[31:0];
            store[block][95:64] <= hf_q_result[63:32];
          end
        end
        if (lower_row(block) && h_store_gather && store_lower_block == 5'(block)) begin
          if (h_store_parity) begin
            store[block][63:32] <= hf_q_result[95:64];
            store[block][127:96] <= hf_q_result[127:96];
          end else begin
            store[block][31:0] <= hf_q_result[95:64];
            store[block][95:64] <= hf_q_result[127:96];
          end
        end
      end
    end
  end

  // Partial-block register
  always_ff @(posedge clk) begin
    if (step && h_partial_we) begin
      partial[h_partial_index] <= hf_q_result;
    end
  end

  // Store order checks
  // A block that the vertical unit writes must have had its last horizontal read, at the latest in the same
  // step, and the horizontal unit reads only blocks written since their last read.
  logic [23:0] unread;
  logic [23:0] written;
  logic [23:0] read;
  logic [23:0] last_read;

  always_comb begin
    for (int block = 0; block < 24; block++) begin
      written[block] = (v_store_p && v_store_p_block == 5'(block)) || (v_store_q && v_store_q_block == 5'(block));
      read[block] = h_issue && (h_q_block == 5'(block) || (h_q_gather && q_lower_block == 5'(block))
                                || (h_p_source == P_STORE && h_p_block == 5'(block)));
      last_read[block] = (h_q_last && h_q_block == 5'(block))
                      || (h_q_last && h_q_gather && q_lower_block == 5'(block))
                      || (h_p_last && h_p_block == 5'(block));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread <= '0;
    end else if (step) begin
      unread <= written | (unread & ~last_read);
    end
  end

  store_lead: assert property (@(posedge clk) !step || (written & unread & ~last_read) == '0);
  store_delay: assert property (@(posedge clk) !step || (read & ~unread) == '0);

endmodule
