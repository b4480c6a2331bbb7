// Frame configuration registers

module vrc_frame_regs
  import vrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   reg_write,
  input  logic                   reg_read,
  input  logic [2:0]             tbl_addr,
  input  logic [15:0]            tbl_wdata,
  output logic                   read_valid,
  output logic [31:0]            read_data,

  output logic                   counts_ok,
  output logic [10:0]            section_count,
  output logic [9:0]             slice_count,
  output logic [15:0]            shear_x,
  output logic [15:0]            shear_y,
  output logic [WEIGHT_BITS-1:0] weight_z
);

  // Registers in address order from SECTION_COUNT
  localparam int REG_SECTION_COUNT = 0;
  localparam int REG_SLICE_COUNT = 1;
  localparam int REG_SHEAR_X = 2;
  localparam int REG_SHEAR_Y = 3;
  localparam int REG_WEIGHT_Z = 4;
  localparam int REGS = 5;

  logic [REGS-1:0] reg_enable;
  logic [REGS-1:0] reg_clk;
  logic [31:0]     register_value;

  // Open one clock gate per write
  //
  // The gates are also open during reset. The registers reset asynchronously, but a simulation that starts
  // with rst_n already low gives them no reset edge, and a clock edge is then needed to reset them.
  for (genvar k = 0; k < REGS; k++) begin : g_reg_gate
    assign reg_enable[k] = (reg_write & (tbl_addr == 3'(k))) | !rst_n;

    vrc_clock_gate u_gate (
      .clk(clk),
      .enable(reg_enable[k]),
      .scan_en(scan_en),
      .gated_clk(reg_clk[k])
    );
  end

  // Load the registers from the table write data
  always_ff @(posedge reg_clk[REG_SECTION_COUNT] or negedge rst_n) begin
    if (!rst_n) begin
      section_count <= 11'd0;
    end else begin
      section_count <= tbl_wdata[10:0];
    end
  end

  always_ff @(posedge reg_clk[REG_SLICE_COUNT] or negedge rst_n) begin
    if (!rst_n) begin
      slice_count <= 10'd0;
    end else begin
      slice_count <= tbl_wdata[9:0];
    end
  end

  always_ff @(posedge reg_clk[REG_SHEAR_X] or negedge rst_n) begin
    if (!rst_n) begin
      shear_x <= 16'd0;
    end else begin
      shear_x <= tbl_wdata[15:0];
    end
  end

  always_ff @(posedge reg_clk[REG_SHEAR_Y] or negedge rst_n) begin
    if (!rst_n) begin
      shear_y <= 16'd0;
    end else begin
      shear_y <= tbl_wdata[15:0];
    end
  end

  always_ff @(posedge reg_clk[REG_WEIGHT_Z] or negedge rst_n) begin
    if (!rst_n) begin
      weight_z <= '0;
    end else begin
      weight_z <= tbl_wdata[WEIGHT_BITS-1:0];
    end
  end

  // Check the counts for a frame start
  assign counts_ok = (section_count != 11'd0) & (slice_count != 10'd0);

  // Answer a read on the chained table return
  //
  // The word is zero whenever no read is asked for, because the return merges it with the partitions' answers
  // by OR.
  always_comb begin
    case (tbl_addr)
      3'(REG_SECTION_COUNT): register_value = {21'd0, section_count};
      3'(REG_SLICE_COUNT): register_value = {22'd0, slice_count};
      3'(REG_SHEAR_X): register_value = {16'd0, shear_x};
      3'(REG_SHEAR_Y): register_value = {16'd0, shear_y};
      3'(REG_WEIGHT_Z): register_value = {24'd0, weight_z};
      default: register_value = 32'd0;
    endcase
  end

  assign read_valid = reg_read;
  assign read_data = reg_read ? register_value : 32'd0;

endmodule
