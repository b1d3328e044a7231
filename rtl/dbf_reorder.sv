// Line stores of the datapath, all indexed by pair line, so a field or frame view is a choice of index.
// The left store holds the left neighbour's columns for the vertical unit, the top store the upper pair's
// bottom lines for the horizontal unit; the right store, the bottom staging and the chroma middle store
// collect final results that leave later. Line-buffer words cross 32 bits a step between the capture and
// write registers at the macros and the stores.
module dbf_reorder (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  step,

  output logic                  lb_men,
  output logic                  lb_wen,
  output logic                  lb_ren,
  output logic [7:0]            lb_addr,
  output logic [11:0][63:0]     lb_wdata,
  output logic [11:0][1:0]      lb_half_we,
  input  logic [11:0][63:0]     lb_rdata,

  input  logic                  lb_request_read,
  input  logic                  lb_request_write,
  input  logic [7:0]            lb_request_addr,
  input  logic                  lb_request_left,
  input  logic                  lb_transfer,
  input  logic                  lb_transfer_half,
  input  logic                  lb_transfer_top,
  input  logic                  lb_transfer_word,
  input  logic                  lb_assemble,
  input  logic                  lb_assemble_half,
  input  logic                  lb_assemble_bottom,
  input  logic                  lb_assemble_word,

  input  logic [127:0]          pb_data,
  input  logic                  context_we,
  input  logic [3:0]            context_word,

  input  logic                  v_left_chroma,
  input  logic                  v_left_comp,
  input  logic [2:0]            v_left_group,
  input  logic                  v_left_field,
  output logic [127:0]          left_view,
  input  logic                  v_left_we,
  input  logic                  v_left_we_chroma,
  input  logic                  v_left_we_comp,
  input  logic [2:0]            v_left_we_group,
  input  logic                  v_left_we_field,
  input  logic [127:0]          vf_p_result,

  input  logic                  h_top_chroma,
  input  logic                  h_top_comp,
  input  logic [1:0]            h_top_col,
  input  logic                  h_top_field,
  input  logic                  h_top_parity,
  output logic [127:0]          top_view,
  input  logic                  h_top_we,
  input  logic                  h_top_we_chroma,
  input  logic                  h_top_we_comp,
  input  logic [1:0]            h_top_we_col,
  input  logic                  h_top_we_field,
  input  logic                  h_top_we_parity,
  input  logic [127:0]          hf_p_result,
  input  logic [127:0]          hf_q_result,

  input  logic [1:0][3:0]       final_right_rows,
  input  logic [1:0][3:0]       final_middle_rows,
  input  logic [1:0][3:0]       final_bottom_rows,
  input  logic [1:0]            final_chroma,
  input  logic [1:0]            final_comp,
  input  logic [1:0][1:0]       final_col,
  input  logic [1:0][2:0]       final_group,
  input  logic [1:0]            final_field,

  input  logic [1:0]            flush_source,
  input  logic                  flush_chroma,
  input  logic                  flush_comp,
  input  logic [1:0]            flush_col,
  input  logic [2:0]            flush_group,
  output logic [127:0]          flush_block,

  input  logic [3:0]            right_word,
  output logic [127:0]          seq_a_wdata
);

  localparam logic [1:0] F_LEFT   = 2'd0;
  localparam logic [1:0] F_TOP    = 2'd1;
  localparam logic [1:0] F_MIDDLE = 2'd2;

  logic [31:0][31:0]       left_luma;
  logic [1:0][15:0][31:0]  left_chroma;
  logic [23:0][31:0]       right_luma;
  logic [1:0][11:0][31:0]  right_chroma;
  logic [7:0][127:0]       top_luma;
  logic [1:0][3:0][63:0]   top_chroma;
  logic [7:0][127:0]       bottom_luma;
  logic [1:0][3:0][63:0]   bottom_chroma;
  logic [1:0][3:0][31:0]   middle_chroma;

  logic [11:0][63:0]       capture;
  logic                    capture_pending;
  logic [11:0][31:0]       read_channel;
  logic [11:0][31:0]       write_channel;
  logic [1:0][127:0]       final_data;
  logic [3:0][2:0]         top_index;
  logic [3:0][1:0]         top_chroma_index;

  // A line group is the four lines of a block: lines 4g to 4g + 3 of a frame block, or lines
  // 8 g[2:1] + g[0] + 2r of a field block. Per pair line we decode whether a group holds it and in which row.
  logic [31:0]       left_hit;
  logic [31:0][1:0]  left_row;
  logic [1:0][31:0]  final_hit;
  logic [1:0][31:0][1:0] final_row;

  always_comb begin
    for (int line = 0; line < 32; line++) begin
      left_hit[line] = v_left_we_group == (v_left_we_field ? {2'(line / 8), 1'(line % 2)} : 3'(line / 4));
      left_row[line] = v_left_we_field ? 2'(line / 2 % 4) : 2'(line % 4);
      for (int port = 0; port < 2; port++) begin
        final_hit[port][line] = final_group[port] == (final_field[port] ? {2'(line / 8), 1'(line % 2)} : 3'(line / 4));
        final_row[port][line] = final_field[port] ? 2'(line / 2 % 4) : 2'(line % 4);
      end
    end
  end

  function automatic logic [31:0] block_row(input logic [127:0] block, input logic [1:0] row);
    return block[32 * row +: 32];
  endfunction

  // Line-buffer requests
  // Each request is a one-cycle pulse after the step that issued it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_men <= 1'b0;
      lb_ren <= 1'b0;
      lb_wen <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      lb_men <= step && (lb_request_read || lb_request_write);
      lb_ren <= step && lb_request_read;
      lb_wen <= step && lb_request_write;
      capture_pending <= lb_men && lb_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (step && (lb_request_read || lb_request_write)) begin
      lb_addr <= lb_request_addr;
      for (int macro = 0; macro < 12; macro++) begin
        lb_half_we[macro] <= (lb_request_left && macro < 8) ? 2'b10 : 2'b11;
      end
    end
  end

  // Capture at the macros, regardless of hold
  always_ff @(posedge clk) begin
    if (capture_pending) begin
      capture <= lb_rdata;
    end
  end

  // Channels
  always_comb begin
    for (int macro = 0; macro < 12; macro++) begin
      read_channel[macro] = lb_transfer_half ? capture[macro][63:32] : capture[macro][31:0];
    end
    for (int macro = 0; macro < 8; macro++) begin
      if (lb_assemble_bottom) begin
        write_channel[macro] = bottom_luma[macro][32 * {lb_assemble_word, lb_assemble_half} +: 32];
      end else begin
        write_channel[macro] = left_luma[24 + macro];
      end
    end
    for (int macro = 0; macro < 4; macro++) begin
      if (lb_assemble_bottom) begin
        write_channel[8 + macro] = bottom_chroma[lb_assemble_half][macro][32 * lb_assemble_word +: 32];
      end else begin
        write_channel[8 + macro] = left_chroma[lb_assemble_half][12 + macro];
      end
    end
  end

  // Write registers at the macros
  always_ff @(posedge clk) begin
    if (step && lb_assemble) begin
      for (int macro = 0; macro < 12; macro++) begin
        for (int half = 0; half < 2; half++) begin
          if (lb_assemble_half == 1'(half)) begin
            lb_wdata[macro][32 * half +: 32] <= write_channel[macro];
          end
        end
      end
    end
  end

  // Left store
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      if (v_left_chroma && v_left_field) begin
        left_view[32 * row +: 32] = left_chroma[v_left_comp][{v_left_group[1], 2'(row), v_left_group[0]}];
      end else if (v_left_chroma) begin
        left_view[32 * row +: 32] = left_chroma[v_left_comp][{v_left_group[1:0], 2'(row)}];
      end else if (v_left_field) begin
        left_view[32 * row +: 32] = left_luma[{v_left_group[2:1], 2'(row), v_left_group[0]}];
      end else begin
        left_view[32 * row +: 32] = left_luma[{v_left_group, 2'(row)}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      for (int line = 0; line < 32; line++) begin
        if (context_we && context_word == 4'(line / 4) && line < 24) begin
          left_luma[line] <= pb_data[32 * (line % 4) +: 32];
        end
        if (lb_transfer && !lb_transfer_top && lb_transfer_half && line >= 24) begin
          left_luma[line] <= read_channel[line - 24];
        end
        if (v_left_we && !v_left_we_chroma && left_hit[line]) begin
          left_luma[line] <= block_row(vf_p_result, left_row[line]);
        end
      end
      for (int comp = 0; comp < 2; comp++) begin
        for (int line = 0; line < 16; line++) begin
          if (context_we && context_word == 4'(6 + 3 * comp + line / 4) && line < 12) begin
            left_chroma[comp][line] <= pb_data[32 * (line % 4) +: 32];
          end
          if (lb_transfer && !lb_transfer_top && lb_transfer_half == 1'(comp) && line >= 12) begin
            left_chroma[comp][line] <= read_channel[line - 4];
          end
          if (v_left_we && v_left_we_chroma && v_left_we_comp == 1'(comp) && left_hit[line]) begin
            left_chroma[comp][line] <= block_row(vf_p_result, left_row[line]);
          end
        end
      end
    end
  end

  // Top store
  // A field view takes every other line from the parity line up, p0 last; chroma only needs p0 and p1.
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      top_index[row] = h_top_field ? {2'(row), h_top_parity} : 3'(4 + row);
      top_chroma_index[row] = h_top_field ? {1'(row), h_top_parity} : 2'(row);
      if (h_top_chroma) begin
        top_view[32 * row +: 32] = top_chroma[h_top_comp][top_chroma_index[row]][32 * h_top_col[0] +: 32];
      end else begin
        top_view[32 * row +: 32] = top_luma[top_index[row]][32 * h_top_col +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      for (int line = 0; line < 8; line++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          if (lb_transfer && lb_transfer_top && {lb_transfer_word, lb_transfer_half} == 2'(quarter)) begin
            top_luma[line][32 * quarter +: 32] <= read_channel[line];
          end
        end
        for (int col = 0; col < 4; col++) begin
          if (h_top_we && !h_top_we_chroma && h_top_we_col == 2'(col)
              && (h_top_we_field ? h_top_we_parity == 1'(line) : line >= 4)) begin
            top_luma[line][32 * col +: 32] <= block_row(hf_p_result, h_top_we_field ? 2'(line / 2) : 2'(line));
          end
        end
      end
      for (int comp = 0; comp < 2; comp++) begin
        for (int line = 0; line < 4; line++) begin
          for (int half = 0; half < 2; half++) begin
            if (lb_transfer && lb_transfer_top && lb_transfer_half == 1'(comp) && lb_transfer_word == 1'(half)) begin
              top_chroma[comp][line][32 * half +: 32] <= read_channel[8 + line];
            end
          end
          // A field pass changes p0 and p1 only, rows 3 and 2
          for (int col = 0; col < 2; col++) begin
            if (h_top_we && h_top_we_chroma && h_top_we_comp == 1'(comp) && h_top_we_col[0] == 1'(col)
                && (!h_top_we_field || h_top_we_parity == 1'(line))) begin
              top_chroma[comp][line][32 * col +: 32]
                <= block_row(hf_p_result, h_top_we_field ? 2'(2 + line / 2) : 2'(line));
            end
          end
        end
      end
    end
  end

  // Final blocks into the right, middle and bottom stores
  assign final_data[0] = hf_p_result;
  assign final_data[1] = hf_q_result;

  // Each store line takes its row of the block on either port; the two ports never share a line
  always_ff @(posedge clk) begin
    if (step) begin
      for (int port = 0; port < 2; port++) begin
        for (int line = 0; line < 24; line++) begin
          if (!final_chroma[port] && final_hit[port][line] && final_right_rows[port][final_row[port][line]]) begin
            right_luma[line] <= block_row(final_data[port], final_row[port][line]);
          end
        end
        for (int line = 0; line < 8; line++) begin
          for (int col = 0; col < 4; col++) begin
            if (!final_chroma[port] && final_col[port] == 2'(col) && final_hit[port][24 + line]
                && final_bottom_rows[port][final_row[port][24 + line]]) begin
              bottom_luma[line][32 * col +: 32] <= block_row(final_data[port], final_row[port][24 + line]);
            end
          end
        end
        for (int comp = 0; comp < 2; comp++) begin
          for (int line = 0; line < 12; line++) begin
            if (final_chroma[port] && final_comp[port] == 1'(comp) && final_hit[port][line]
                && final_right_rows[port][final_row[port][line]]) begin
              right_chroma[comp][line] <= block_row(final_data[port], final_row[port][line]);
            end
          end
          for (int line = 0; line < 4; line++) begin
            for (int col = 0; col < 2; col++) begin
              if (final_chroma[port] && final_comp[port] == 1'(comp) && final_col[port][0] == 1'(col)
                  && final_hit[port][12 + line] && final_bottom_rows[port][final_row[port][12 + line]]) begin
                bottom_chroma[comp][line][32 * col +: 32] <= block_row(final_data[port], final_row[port][12 + line]);
              end
            end
            if (final_chroma[port] && final_comp[port] == 1'(comp) && final_hit[port][8 + line]
                && final_middle_rows[port][final_row[port][8 + line]]) begin
              middle_chroma[comp][line] <= block_row(final_data[port], final_row[port][8 + line]);
            end
          end
        end
      end
    end
  end

  // Flush reads
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      case (flush_source)
        F_LEFT: begin
          if (flush_chroma) begin
            flush_block[32 * row +: 32] = left_chroma[flush_comp][{flush_group[1:0], 2'(row)}];
          end else begin
            flush_block[32 * row +: 32] = left_luma[{flush_group, 2'(row)}];
          end
        end
        F_TOP: begin
          if (flush_chroma) begin
            flush_block[32 * row +: 32] = top_chroma[flush_comp][row][32 * flush_col[0] +: 32];
          end else begin
            flush_block[32 * row +: 32] = top_luma[{flush_group[0], 2'(row)}][32 * flush_col +: 32];
          end
        end
        F_MIDDLE: flush_block[32 * row +: 32] = middle_chroma[flush_comp][row];
        default:  flush_block[32 * row +: 32] = right_chroma[flush_comp][8 + row];
      endcase
    end
  end

  // Left-context words from the right store
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      if (right_word < 4'd6) begin
        seq_a_wdata[32 * row +: 32] = right_luma[{right_word[2:0], 2'(row)}];
      end else if (right_word < 4'd9) begin
        seq_a_wdata[32 * row +: 32] = right_chroma[0][4'({right_word - 4'd6, 2'(row)})];
      end else begin
        seq_a_wdata[32 * row +: 32] = right_chroma[1][4'({right_word - 4'd9, 2'(row)})];
      end
    end
  end

endmodule
