// Two-port 512x32 SRAM wrapper

module vrc_sram_2p (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic        rd_en_q;
  logic [8:0]  rd_addr_q;
  logic        wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [31:0] bist_din_q;
  logic [31:0] a_dout;

  // Register enables next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
      wr_en_q <= wr_en;
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // Register address and data next to the macro
  always_ff @(posedge clk) begin
    rd_addr_q <= rd_addr;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    bist_addr_q <= bist_addr;
    bist_din_q <= bist_din;
  end

  // Register read data at the macro output
  always_ff @(posedge clk) begin
    rd_data <= a_dout;
  end

  // Port A reads and carries BIST, port B writes and is idle in BIST
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(rd_en_q),
    .A_WEN(1'b0),
    .A_REN(rd_en_q),
    .A_ADDR(rd_addr_q),
    .A_DIN(32'h0000_0000),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(32'hFFFF_FFFF),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(bist_men_q),
    .A_BIST_WEN(bist_wen_q),
    .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN(bist_din_q),
    .A_BIST_BM(32'hFFFF_FFFF),
    .B_CLK(clk),
    .B_MEN(wr_en_q),
    .B_WEN(wr_en_q),
    .B_REN(1'b0),
    .B_ADDR(wr_addr_q),
    .B_DIN(wr_data_q),
    .B_DLY(1'b1),
    // verilator lint_off PINCONNECTEMPTY
    .B_DOUT(),
    // verilator lint_on PINCONNECTEMPTY
    .B_BM(32'hFFFF_FFFF),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en_q),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'h000),
    .B_BIST_DIN(32'h0000_0000),
    .B_BIST_BM(32'hFFFF_FFFF)
  );

endmodule
