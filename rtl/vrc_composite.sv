// Front-to-back compositing

module vrc_composite (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        class_live,
  input  logic        class_first,
  input  logic [8:0]  class_ray,
  input  logic [7:0]  class_alpha,
  input  logic [23:0] shade_colour,
  output logic        saturated,

  input  logic        drain_req,
  input  logic [8:0]  drain_ray,
  output logic        drain_valid,
  output logic [63:0] drain_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,

  output logic [31:0] red_green_word,
  output logic [31:0] blue_alpha_word
);

  logic        live_s4;
  logic        live_s5;
  logic        live_s6;
  logic        live_s7;
  logic        live_s8;
  logic        live_s9;
  logic        clk_s4;
  logic        clk_s5;
  logic        clk_s6;
  logic        clk_s7;
  logic        clk_s8;
  logic        clk_s9;
  logic        clk_drain;
  logic        first_s4;
  logic        first_s5;
  logic        first_s6;
  logic [7:0]  alpha_s4;
  logic [7:0]  alpha_s5;
  logic [7:0]  alpha_s6;
  logic [8:0]  ray_s4;
  logic [8:0]  ray_s5;
  logic [8:0]  ray_s6;
  logic [8:0]  ray_s7;
  logic [8:0]  ray_s8;
  logic [8:0]  ray_s9;
  logic [63:0] accum;
  logic [15:0] remaining;
  logic [15:0] opacity_s7;
  logic [47:0] colour_s7;
  logic [15:0] share_high_s7;
  logic [7:0]  share_carry_s7;
  logic [15:0] share_s8;
  logic [15:0] opacity_s8;
  logic [47:0] colour_s8;
  logic [15:0] opacity_s9;
  logic [47:0] colour_s9;
  logic [15:0] blend_high_s9 [3];
  logic [7:0]  blend_carry_s9 [3];
  logic [47:0] colour_next;
  logic        write_en;
  logic [2:0]  drain_pipe;

  // Read both accumulators for a live sample after the first slice, or for the drain
  // A ray returns only after the other 511 rays of its pipeline, long after its write has landed, so the
  // read needs no forwarding from the write.
  vrc_sram_2p u_red_green (
    .clk(clk),
    .rst_n(rst_n),
    .rd_en((class_live & ~class_first) | drain_req),
    .rd_addr(drain_req ? drain_ray : class_ray),
    .rd_data(red_green_word),
    .wr_en(write_en),
    .wr_addr(ray_s9),
    .wr_data(colour_next[47:16]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  vrc_sram_2p u_blue_alpha (
    .clk(clk),
    .rst_n(rst_n),
    .rd_en((class_live & ~class_first) | drain_req),
    .rd_addr(drain_req ? drain_ray : class_ray),
    .rd_data(blue_alpha_word),
    .wr_en(write_en),
    .wr_addr(ray_s9),
    .wr_data({colour_next[15:0], opacity_s9}),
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
      live_s8 <= 1'b0;
      live_s9 <= 1'b0;
    end else begin
      live_s4 <= class_live;
      live_s5 <= live_s4;
      live_s6 <= live_s5;
      live_s7 <= live_s6 & ~saturated;
      live_s8 <= live_s7;
      live_s9 <= live_s8;
    end
  end

  // Gate every stage on its live sample, so skipped and saturated samples leave the datapath still
  vrc_clock_gate u_gate_s4 (.clk(clk), .enable(class_live), .scan_en(scan_en), .gated_clk(clk_s4));
  vrc_clock_gate u_gate_s5 (.clk(clk), .enable(live_s4), .scan_en(scan_en), .gated_clk(clk_s5));
  vrc_clock_gate u_gate_s6 (.clk(clk), .enable(live_s5), .scan_en(scan_en), .gated_clk(clk_s6));
  vrc_clock_gate u_gate_s7 (.clk(clk), .enable(live_s6 & ~saturated), .scan_en(scan_en), .gated_clk(clk_s7));
  vrc_clock_gate u_gate_s8 (.clk(clk), .enable(live_s7), .scan_en(scan_en), .gated_clk(clk_s8));
  vrc_clock_gate u_gate_s9 (.clk(clk), .enable(live_s8), .scan_en(scan_en), .gated_clk(clk_s9));

  // Hold the sample until the accumulators return
  always_ff @(posedge clk_s4) begin
    first_s4 <= class_first;
    alpha_s4 <= class_alpha;
    ray_s4 <= class_ray;
  end

  always_ff @(posedge clk_s5) begin
    first_s5 <= first_s4;
    alpha_s5 <= alpha_s4;
    ray_s5 <= ray_s4;
  end

  always_ff @(posedge clk_s6) begin
    first_s6 <= first_s5;
    alpha_s6 <= alpha_s5;
    ray_s6 <= ray_s5;
  end

  // Start each ray from zero in the first slice
  assign accum = first_s6 ? 64'd0 : {red_green_word, blue_alpha_word};
  assign saturated = ~first_s6 & (accum[15:0] >= vrc_pkg::SATURATION);

  // Multiply the remaining transparency (65535 - Ca) by alpha
  assign remaining = ~accum[15:0];

  always_ff @(posedge clk_s7) begin
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] low;
    // verilator lint_on UNUSEDSIGNAL
    low = remaining[7:0] * alpha_s6;
    share_carry_s7 <= low[15:8];
    share_high_s7 <= remaining[15:8] * alpha_s6;
    opacity_s7 <= accum[15:0];
    colour_s7 <= accum[63:16];
    ray_s7 <= ray_s6;
  end

  // Sum the opacity share
  always_ff @(posedge clk_s8) begin
    share_s8 <= share_high_s7 + {8'd0, share_carry_s7};
    opacity_s8 <= opacity_s7;
    colour_s8 <= colour_s7;
    ray_s8 <= ray_s7;
  end

  // Add the share to opacity and weight the shaded colour by it
  always_ff @(posedge clk_s9) begin
    opacity_s9 <= opacity_s8 + share_s8;
    for (int channel = 0; channel < 3; channel++) begin
      // verilator lint_off UNUSEDSIGNAL
      logic [15:0] low;
      // verilator lint_on UNUSEDSIGNAL
      low = share_s8[7:0] * shade_colour[8*channel +: 8];
      blend_carry_s9[channel] <= low[15:8];
      blend_high_s9[channel] <= share_s8[15:8] * shade_colour[8*channel +: 8];
    end
    colour_s9 <= colour_s8;
    ray_s9 <= ray_s8;
  end

  // Accumulate the colour and write back
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      colour_next[16*channel +: 16] = colour_s9[16*channel +: 16] + blend_high_s9[channel] + {8'd0, blend_carry_s9[channel]};
    end
  end

  assign write_en = live_s9;

  // Return a drained ray one cycle after the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pipe <= '0;
      drain_valid <= 1'b0;
    end else begin
      drain_pipe <= {drain_pipe[1:0], drain_req};
      drain_valid <= drain_pipe[2];
    end
  end

  vrc_clock_gate u_gate_drain (.clk(clk), .enable(drain_pipe[2]), .scan_en(scan_en), .gated_clk(clk_drain));

  always_ff @(posedge clk_drain or negedge rst_n) begin
    if (!rst_n) begin
      drain_data <= '0;
    end else begin
      drain_data <= {red_green_word, blue_alpha_word};
    end
  end

endmodule
