// Register block in the clk domain. An access arrives as a one-cycle pulse with address and data
// that the register port holds stable; the read value and the CORE_RESET clear request are
// captured with it and stay unchanged until the next access, and done pulses one cycle later.
module dbf_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [2:0]  wdata,
  output logic [31:0] rdata,
  output logic        done,

  output logic        enable,
  output logic [1:0]  cores,
  output logic        restart,
  input  logic        idle,
  input  logic        pair_done,

  output logic [2:1]  irq_enable,
  input  logic        core_reset_status,
  output logic        core_reset_clear
);

  localparam logic [5:0] ADDR_CTRL = 6'd0;
  localparam logic [5:0] ADDR_STATUS = 6'd1;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'd2;
  localparam logic [5:0] ADDR_PAIR_COUNT = 6'd3;
  localparam logic [5:0] ADDR_VERSION = 6'd4;
  localparam logic [31:0] VERSION = 32'h0DBF_0100;

  logic        ctrl_write;
  logic        irq_enable_write;
  logic        cores_change;
  logic [31:0] pair_count;
  logic [31:0] read_value;

  // Write decode
  assign ctrl_write = access && we && addr == ADDR_CTRL;
  assign irq_enable_write = access && we && addr == ADDR_IRQ_ENABLE;
  assign cores_change = ctrl_write && idle && wdata[2:1] != cores;

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      cores <= 2'd0;
    end else if (ctrl_write) begin
      enable <= wdata[0];
      if (cores_change) begin
        cores <= wdata[2:1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      done <= 1'b0;
    end else begin
      restart <= cores_change;
      done <= access;
    end
  end

  // IRQ_ENABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 2'b00;
    end else if (irq_enable_write) begin
      irq_enable <= wdata[2:1];
    end
  end

  // PAIR_COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 32'd0;
    end else if (pair_done) begin
      pair_count <= pair_count + 32'd1;
    end
  end

  // Read select, ROW_ERR reads 0
  always_comb begin
    case (addr)
      ADDR_CTRL: read_value = {29'd0, cores, enable};
      ADDR_STATUS: read_value = {29'd0, 1'b0, core_reset_status, idle};
      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable, 1'b0};
      ADDR_PAIR_COUNT: read_value = pair_count;
      ADDR_VERSION: read_value = VERSION;
      default: read_value = 32'd0;
    endcase
  end

  // Capture for the register port, cleared by rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else if (access) begin
      rdata <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_clear <= 1'b0;
    end else if (access) begin
      core_reset_clear <= we && addr == ADDR_STATUS && wdata[1];
    end
  end

endmodule
