// Ingress writer. Beats pass a two-entry skid buffer into the sending core's slot of the pair
// buffer (word 64c + beat) on port A, in every cycle that the sequencer leaves the port free.
// Header beat 0 gives the slot its picture size and row, and the arrival column is counted per
// core. Credits go out once after the first enable and then one for every slot release.
module dbf_ingress (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [127:0]      in_data,
  output logic              in_ready,
  output logic [3:0]        in_credit,

  input  logic              enable,
  input  logic              restart,
  input  logic              slot_release,
  input  logic [1:0]        slot_release_core,

  input  logic              seq_a_wen,
  input  logic [7:0]        seq_a_addr,
  input  logic [127:0]      seq_a_wdata,

  output logic              pb_a_wen,
  output logic [7:0]        pb_a_addr,
  output logic [127:0]      pb_a_wdata,

  output logic [3:0]        slot_full,
  output logic [3:0][6:0]   slot_width,
  output logic [3:0][6:0]   slot_col,
  output logic [3:0][5:0]   slot_row,
  output logic [3:0][5:0]   slot_height,
  output logic              idle
);

  localparam logic [5:0] LAST_BEAT = 6'd51;

  logic [1:0][127:0] skid;
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              accept;
  logic              drain;
  logic [127:0]      head;
  logic [5:0]        beat;
  logic [1:0]        pair_core;
  logic [1:0]        beat_core;
  logic              header_beat;
  logic              last_beat;
  logic [3:0]        header_write;
  logic [3:0]        last_write;
  logic [3:0]        release_core;
  logic [3:0]        arrived;
  logic              credits_sent;

  // Skid buffer
  assign accept = in_valid && in_ready;
  assign drain = skid_count != 2'd0 && !seq_a_wen;
  assign read_slot = write_slot ^ skid_count[0];
  assign head = skid[read_slot];

  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, drain};

  always_ff @(posedge clk) begin
    if (accept) begin
      skid[write_slot] <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      skid_count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      write_slot <= write_slot ^ accept;
      skid_count <= skid_count_next;
      in_ready <= enable && skid_count_next != 2'd2;
    end
  end

  // Beat position within the pair
  assign header_beat = beat == 6'd0;
  assign last_beat = beat == LAST_BEAT;
  assign beat_core = header_beat ? head[1:0] : pair_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 6'd0;
      pair_core <= 2'd0;
    end else if (drain) begin
      beat <= last_beat ? 6'd0 : beat + 6'd1;
      pair_core <= beat_core;
    end
  end

  // Pair buffer port A, left-context writes first
  assign pb_a_wen = seq_a_wen || drain;
  assign pb_a_addr = seq_a_wen ? seq_a_addr : {beat_core, beat};
  assign pb_a_wdata = seq_a_wen ? seq_a_wdata : head;

  // Slot state per core
  always_comb begin
    for (int core = 0; core < 4; core++) begin
      header_write[core] = drain && header_beat && head[1:0] == 2'(core);
      last_write[core] = drain && last_beat && pair_core == 2'(core);
      release_core[core] = slot_release && slot_release_core == 2'(core);
    end
  end

  for (genvar core = 0; core < 4; core++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_full[core] <= 1'b0;
      end else if (last_write[core] || release_core[core]) begin
        slot_full[core] <= last_write[core];
      end
    end

    // The column wraps at the width of the core's previous pair
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_width[core] <= 7'd0;
        slot_height[core] <= 6'd0;
        slot_row[core] <= 6'd0;
        slot_col[core] <= 7'd0;
      end else if (header_write[core]) begin
        slot_width[core] <= head[12:6];
        slot_height[core] <= head[18:13];
        slot_row[core] <= head[24:19];
        if (!arrived[core] || slot_col[core] + 7'd1 == slot_width[core]) begin
          slot_col[core] <= 7'd0;
        end else begin
          slot_col[core] <= slot_col[core] + 7'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arrived[core] <= 1'b0;
      end else if (header_write[core] || restart) begin
        arrived[core] <= !restart;
      end
    end
  end

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_sent <= 1'b0;
      in_credit <= 4'b0000;
    end else begin
      credits_sent <= credits_sent || enable;
      in_credit <= (enable && !credits_sent) ? 4'b1111 : release_core;
    end
  end

  assign idle = skid_count == 2'd0 && header_beat;

endmodule
