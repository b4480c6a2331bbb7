// Single-port SRAM wrapper

module vrc_sram_1p #(
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 en,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [31:0]          wdata,
  output logic [31:0]          rdata,

  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [31:0]          bist_din
);

  logic                 men_q;
  logic                 wen_q;
  logic                 ren_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [31:0]          wdata_q;
  logic                 bist_en_q;
  logic                 bist_men_q;
  logic                 bist_wen_q;
  logic                 bist_ren_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic [31:0]          bist_din_q;
  logic [31:0]          dout;

  // Register enables next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q <= en;
      wen_q <= en & we;
      ren_q <= en & ~we;
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // Register address and data next to the macro
  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
    bist_addr_q <= bist_addr;
    bist_din_q <= bist_din;
  end

  // Register read data at the macro output
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // Select the macro by depth
  if (ADDR_BITS == 8) begin : g_256
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(men_q),
      .A_WEN(wen_q),
      .A_REN(ren_q),
      .A_ADDR(addr_q),
      .A_DIN(wdata_q),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM(32'hFFFF_FFFF),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_en_q),
      .A_BIST_MEN(bist_men_q),
      .A_BIST_WEN(bist_wen_q),
      .A_BIST_REN(bist_ren_q),
      .A_BIST_ADDR(bist_addr_q),
      .A_BIST_DIN(bist_din_q),
      .A_BIST_BM(32'hFFFF_FFFF)
    );
  end else begin : g_512
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(men_q),
      .A_WEN(wen_q),
      .A_REN(ren_q),
      .A_ADDR(addr_q),
      .A_DIN(wdata_q),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM(32'hFFFF_FFFF),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_en_q),
      .A_BIST_MEN(bist_men_q),
      .A_BIST_WEN(bist_wen_q),
      .A_BIST_REN(bist_ren_q),
      .A_BIST_ADDR(bist_addr_q),
      .A_BIST_DIN(bist_din_q),
      .A_BIST_BM(32'hFFFF_FFFF)
    );
  end

endmodule
