// Partition back end

module vrc_back (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        smp_valid,
  input  logic        smp_write,
  input  logic        smp_first,
  input  logic [8:0]  smp_ray,
  input  logic [11:0] smp_value,
  input  logic [8:0]  smp_normal,

  input  logic        drain_req,
  input  logic [8:0]  drain_ray,
  output logic        drain_valid,
  output logic [63:0] drain_data,

  input  logic        tbl_write,
  input  logic        tbl_read,
  input  logic        tbl_select,
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_rvalid,
  output logic [31:0] tbl_rdata,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic [4:0]  bist_fail,

  output logic        sm_bist_en,
  output logic        sm_bist_men,
  output logic        sm_bist_wen,
  output logic        sm_bist_ren,
  output logic [8:0]  sm_bist_addr,
  output logic [31:0] sm_bist_din,
  input  logic [31:0] sm_rd_data
);

  logic        class_live;
  logic        class_first;
  logic [8:0]  class_ray;
  logic [8:0]  class_normal;
  logic [31:0] class_word;
  logic [31:0] map_word;
  logic [23:0] shade_colour;
  logic        saturated;
  logic [31:0] red_green_word;
  logic [31:0] blue_alpha_word;
  logic        table_access;
  logic [2:0]  table_pipe;
  logic [2:0]  select_pipe;
  logic        clk_table;
  logic        mem_bist_en;
  logic        mem_men;
  logic        table_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [8:0]  mem_addr;
  logic [31:0] mem_din;

  // Share the table ports between the sample stream and the register port
  assign table_access = tbl_write | tbl_read;

  vrc_classify u_classify (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_write(smp_write),
    .smp_first(smp_first),
    .smp_ray(smp_ray),
    .smp_value(smp_value),
    .smp_normal(smp_normal),
    .table_en(table_access & ~tbl_select),
    .table_we(tbl_write),
    .table_addr(tbl_addr[7:0]),
    .table_wdata(tbl_wdata),
    .bist_en(mem_bist_en),
    .bist_men(table_men),
    .bist_wen(mem_wen),
    .bist_ren(mem_ren),
    .bist_addr(mem_addr[7:0]),
    .bist_din(mem_din),
    .class_live(class_live),
    .class_first(class_first),
    .class_ray(class_ray),
    .class_normal(class_normal),
    .class_word(class_word)
  );

  vrc_shade u_shade (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .class_live(class_live),
    .class_normal(class_normal),
    .class_colour(class_word[31:8]),
    .saturated(saturated),
    .table_en(table_access & tbl_select),
    .table_we(tbl_write),
    .table_addr(tbl_addr),
    .table_wdata(tbl_wdata),
    .bist_en(mem_bist_en),
    .bist_men(mem_men),
    .bist_wen(mem_wen),
    .bist_ren(mem_ren),
    .bist_addr(mem_addr),
    .bist_din(mem_din),
    .map_word(map_word),
    .shade_colour(shade_colour)
  );

  vrc_composite u_composite (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .class_live(class_live),
    .class_first(class_first),
    .class_ray(class_ray),
    .class_alpha(class_word[7:0]),
    .shade_colour(shade_colour),
    .saturated(saturated),
    .drain_req(drain_req),
    .drain_ray(drain_ray),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .bist_en(mem_bist_en),
    .bist_men(mem_men),
    .bist_wen(mem_wen),
    .bist_ren(mem_ren),
    .bist_addr(mem_addr),
    .bist_din(mem_din),
    .red_green_word(red_green_word),
    .blue_alpha_word(blue_alpha_word)
  );

  // Return a table word one cycle after the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pipe <= '0;
      tbl_rvalid <= 1'b0;
    end else begin
      table_pipe <= {table_pipe[1:0], tbl_read};
      tbl_rvalid <= table_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    select_pipe <= {select_pipe[1:0], tbl_select};
  end

  vrc_clock_gate u_gate_table (.clk(clk), .enable(table_pipe[2]), .scan_en(scan_en), .gated_clk(clk_table));

  always_ff @(posedge clk_table or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= select_pipe[2] ? map_word : class_word;
    end
  end

  // Test all five macros in parallel
  vrc_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail),
    .mem_bist_en(mem_bist_en),
    .mem_men(mem_men),
    .table_men(table_men),
    .mem_wen(mem_wen),
    .mem_ren(mem_ren),
    .mem_addr(mem_addr),
    .mem_din(mem_din),
    .slice_word(sm_rd_data),
    .class_word(class_word),
    .map_word(map_word),
    .red_green_word(red_green_word),
    .blue_alpha_word(blue_alpha_word)
  );

  assign sm_bist_en = mem_bist_en;
  assign sm_bist_men = mem_men;
  assign sm_bist_wen = mem_wen;
  assign sm_bist_ren = mem_ren;
  assign sm_bist_addr = mem_addr;
  assign sm_bist_din = mem_din;

endmodule
