// Egress FIFO of 16 blocks with two push ports and a registered output stage.
// Entries are kept in an even and an odd bank, so the two pushes of a cycle always
// land in different banks and each bank needs only one input multiplexer.
// The datapath is told to hold while fewer than 8 entries are free.
module dbf_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push0_valid,
  input  logic [127:0] push0_data,
  input  logic [8:0]   push0_x,
  input  logic [10:0]  push0_y,
  input  logic [1:0]   push0_comp,
  input  logic         push0_field,
  input  logic [3:0]   push0_pic,

  input  logic         push1_valid,
  input  logic [127:0] push1_data,
  input  logic [8:0]   push1_x,
  input  logic [10:0]  push1_y,
  input  logic [1:0]   push1_comp,
  input  logic         push1_field,
  input  logic [3:0]   push1_pic,

  output logic         hold,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [8:0]   out_x,
  output logic [10:0]  out_y,
  output logic [1:0]   out_comp,
  output logic         out_field,
  output logic [3:0]   out_pic,
  input  logic         out_ready,

  output logic         empty
);

  localparam int DEPTH = 16;
  localparam int HOLD_LEVEL = 8;
  localparam int ENTRY_BITS = 155;

  logic [ENTRY_BITS-1:0] push0_entry;
  logic [ENTRY_BITS-1:0] push1_entry;
  logic [ENTRY_BITS-1:0] even_entry;
  logic [ENTRY_BITS-1:0] odd_entry;
  logic [ENTRY_BITS-1:0] storage [DEPTH];
  logic [ENTRY_BITS-1:0] head_entry;
  logic [DEPTH-1:0]      write_enable;
  logic [3:0]            write_pointer;
  logic [3:0]            second_pointer;
  logic [3:0]            read_pointer;
  logic [4:0]            count;
  logic [5:0]            count_next;
  logic [1:0]            push_count;
  logic                  load;
  logic                  pop;

  // Push side
  assign push0_entry = {push0_pic, push0_field, push0_comp, push0_y, push0_x, push0_data};
  assign push1_entry = {push1_pic, push1_field, push1_comp, push1_y, push1_x, push1_data};

  assign push_count = {1'b0, push0_valid} + {1'b0, push1_valid};
  assign second_pointer = write_pointer + 4'd1;

  // A lone push goes to the write pointer, a pair goes there and to the next entry
  assign even_entry = (!write_pointer[0] && push0_valid) ? push0_entry : push1_entry;
  assign odd_entry = (write_pointer[0] && push0_valid) ? push0_entry : push1_entry;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      write_enable[entry] = (push_count != 2'd0 && write_pointer == 4'(entry))
                          || (push_count == 2'd2 && second_pointer == 4'(entry));
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_enable[entry]) begin
        storage[entry] <= (entry % 2 == 0) ? even_entry : odd_entry;
      end
    end
  end

  // Pop side
  assign load = !out_valid || out_ready;
  assign pop = load && count != 5'd0;
  assign head_entry = storage[read_pointer];

  assign count_next = {1'b0, count} + {4'd0, push_count} - {5'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      hold <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push_count};
      read_pointer <= read_pointer + {3'd0, pop};
      count <= count_next[4:0];
      hold <= count_next > 6'(DEPTH - HOLD_LEVEL);
    end
  end

  // Output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= count != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {out_pic, out_field, out_comp, out_y, out_x, out_data} <= head_entry;
    end
  end

  assign empty = count == 5'd0 && !out_valid;

  overflow: assert property (@(posedge clk) count_next <= 6'(DEPTH));

endmodule
