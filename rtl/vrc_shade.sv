// Shading

module vrc_shade (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        class_live,
  input  logic [8:0]  class_normal,
  input  logic [23:0] class_colour,
  input  logic        saturated,

  input  logic        table_en,
  input  logic        table_we,
  input  logic [8:0]  table_addr,
  input  logic [31:0] table_wdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,

  output logic [31:0] map_word,
  output logic [23:0] shade_colour
);

  logic        live_s4;
  logic        live_s5;
  logic        live_s6;
  logic        live_s7;
  logic        clk_s4;
  logic        clk_s5;
  logic        clk_s6;
  logic        clk_s7;
  logic        clk_s8;
  logic [23:0] colour_s4;
  logic [23:0] colour_s5;
  logic [23:0] colour_s6;
  logic [15:0] diffuse;
  logic [7:0]  carry_s7 [3];
  logic [15:0] product_high_s7 [3];
  logic [7:0]  specular_s7;

  // Read the map at the normal of every live sample
  vrc_sram_1p #(.ADDR_BITS(9)) u_map (
    .clk(clk),
    .rst_n(rst_n),
    .en(class_live | table_en),
    .we(table_we),
    .addr(table_en ? table_addr : class_normal),
    .wdata(table_wdata),
    .rdata(map_word),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  // Track live samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_s4 <= 1'b0;
      live_s5 <= 1'b0;
      live_s6 <= 1'b0;
      live_s7 <= 1'b0;
    end else begin
      live_s4 <= class_live;
      live_s5 <= live_s4;
      live_s6 <= live_s5;
      live_s7 <= live_s6 & ~saturated;
    end
  end

  // Gate every stage on its live sample
  vrc_clock_gate u_gate_s4 (.clk(clk), .enable(class_live), .scan_en(scan_en), .gated_clk(clk_s4));
  vrc_clock_gate u_gate_s5 (.clk(clk), .enable(live_s4), .scan_en(scan_en), .gated_clk(clk_s5));
  vrc_clock_gate u_gate_s6 (.clk(clk), .enable(live_s5), .scan_en(scan_en), .gated_clk(clk_s6));
  vrc_clock_gate u_gate_s7 (.clk(clk), .enable(live_s6 & ~saturated), .scan_en(scan_en), .gated_clk(clk_s7));
  vrc_clock_gate u_gate_s8 (.clk(clk), .enable(live_s7), .scan_en(scan_en), .gated_clk(clk_s8));

  // Hold the colour until the map word returns
  always_ff @(posedge clk_s4) colour_s4 <= class_colour;
  always_ff @(posedge clk_s5) colour_s5 <= colour_s4;
  always_ff @(posedge clk_s6) colour_s6 <= colour_s5;

  // Multiply each channel by the two diffuse bytes
  assign diffuse = map_word[31:16];

  always_ff @(posedge clk_s7) begin
    for (int channel = 0; channel < 3; channel++) begin
      // verilator lint_off UNUSEDSIGNAL
      logic [15:0] low;
      // verilator lint_on UNUSEDSIGNAL
      low = colour_s6[8*channel +: 8] * diffuse[7:0];
      carry_s7[channel] <= low[15:8];
      product_high_s7[channel] <= colour_s6[8*channel +: 8] * diffuse[15:8];
    end
    specular_s7 <= map_word[15:8];
  end

  // Add the specular term and saturate
  always_ff @(posedge clk_s8) begin
    for (int channel = 0; channel < 3; channel++) begin
      // verilator lint_off UNUSEDSIGNAL
      logic [15:0] scaled;
      // verilator lint_on UNUSEDSIGNAL
      logic [8:0]  sum;
      scaled = product_high_s7[channel] + {8'd0, carry_s7[channel]};
      sum = {1'b0, scaled[15:8]} + {1'b0, specular_s7};
      shade_colour[8*channel +: 8] <= sum[8] ? 8'd255 : sum[7:0];
    end
  end

endmodule
