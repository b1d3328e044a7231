// Row scheduler. Per core it counts the column of the next pair to start and the fully filtered
// pairs of the current row, and a pointer marks the leading core, the one with the lowest row.
// A waiting pair starts once its core's previous pair is done, if the core leads or its
// predecessor is two pairs ahead and the pair is not the last of its row.
module dbf_sched (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic            restart,
  input  logic [1:0]      cores,

  input  logic [3:0]      slot_full,
  input  logic [3:0][6:0] slot_width,

  input  logic            seq_ready,
  output logic            start_valid,
  output logic [1:0]      start_core,

  input  logic            pair_done,
  input  logic [1:0]      pair_done_core,

  output logic [1:0]      lead,
  output logic            busy
);

  logic [3:0][6:0] column;
  logic [3:0][6:0] row_width;
  logic [3:0][6:0] done_count;
  logic [3:0]      in_flight;
  logic [3:0]      lag_ok;
  logic [3:0]      column_last;
  logic [3:0]      row_last;
  logic [3:0][6:0] predecessor_count;
  logic [3:0]      leading;
  logic [3:0]      ready;
  logic [7:0]      ready_twice;
  logic [3:0]      rotated;
  logic [3:0]      first_after;
  logic [3:0]      pick;
  logic [1:0]      pick_core;
  logic            pick_any;
  logic [3:0]      done;
  logic            lead_row_end;

  // Precomputed compares
  // A flag turns false only through the core's own start, a row end that also moves the pointer,
  // a new header in an empty slot or a restart while idle, so its one cycle of lag never lets a
  // pair start early and the pick stays a decode of flops.
  assign predecessor_count[0] = done_count[cores];
  assign predecessor_count[1] = done_count[0];
  assign predecessor_count[2] = done_count[1];
  assign predecessor_count[3] = done_count[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_ok <= 4'b0000;
      column_last <= 4'b0000;
      row_last <= 4'b0000;
    end else begin
      for (int core = 0; core < 4; core++) begin
        column_last[core] <= column[core] + 7'd1 == slot_width[core];
        row_last[core] <= done_count[core] + 7'd1 == row_width[core];
        lag_ok[core] <= {1'b0, predecessor_count[core]} >= {1'b0, column[core]} + 8'd2
                     && column[core] + 7'd1 != slot_width[core];
      end
    end
  end

  // Ready cores
  always_comb begin
    for (int core = 0; core < 4; core++) begin
      leading[core] = lead == 2'(core);
      ready[core] = slot_full[core] && !in_flight[core] && (leading[core] || lag_ok[core]);
    end
  end

  // Round-robin pick, starting after the core picked last
  assign ready_twice = {ready, ready};
  assign rotated = 4'(ready_twice >> (start_core + 2'd1));

  always_comb begin
    first_after = 4'b0000;
    if (rotated[0]) begin
      first_after = 4'b0001;
    end else if (rotated[1]) begin
      first_after = 4'b0010;
    end else if (rotated[2]) begin
      first_after = 4'b0100;
    end else if (rotated[3]) begin
      first_after = 4'b1000;
    end
  end

  assign pick_any = enable && !start_valid && ready != 4'b0000;

  always_comb begin
    pick = 4'b0000;
    pick_core = 2'd0;
    for (int offset = 0; offset < 4; offset++) begin
      if (first_after[offset]) begin
        pick_core = start_core + 2'd1 + 2'(offset);
      end
    end
    for (int core = 0; core < 4; core++) begin
      pick[core] = pick_any && pick_core == 2'(core);
    end
  end

  // Start handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else if (pick_any || seq_ready) begin
      start_valid <= pick_any;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_core <= 2'd0;
    end else if (pick_any) begin
      start_core <= pick_core;
    end
  end

  // Per-core counters
  always_comb begin
    for (int core = 0; core < 4; core++) begin
      done[core] = pair_done && pair_done_core == 2'(core);
    end
  end

  for (genvar core = 0; core < 4; core++) begin : g_core
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column[core] <= 7'd0;
        row_width[core] <= 7'd0;
      end else if (pick[core] || restart) begin
        column[core] <= (restart || column_last[core]) ? 7'd0 : column[core] + 7'd1;
        row_width[core] <= slot_width[core];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done_count[core] <= 7'd0;
      end else if (done[core] || restart) begin
        done_count[core] <= (restart || row_last[core]) ? 7'd0 : done_count[core] + 7'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_flight[core] <= 1'b0;
      end else if (pick[core] || done[core]) begin
        in_flight[core] <= pick[core];
      end
    end
  end

  // Leading-core pointer, steps when the leading core completes its row
  assign lead_row_end = |(done & leading & row_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= 2'd0;
    end else if (lead_row_end || restart) begin
      if (restart || lead == cores) begin
        lead <= 2'd0;
      end else begin
        lead <= lead + 2'd1;
      end
    end
  end

  assign busy = slot_full != 4'b0000 || in_flight != 4'b0000;

endmodule
