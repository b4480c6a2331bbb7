// Classification

module vrc_classify (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_write,
  input  logic        smp_first,
  input  logic [8:0]  smp_ray,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] smp_value,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [8:0]  smp_normal,

  input  logic        table_en,
  input  logic        table_we,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,

  output logic        class_live,
  output logic        class_first,
  output logic [8:0]  class_ray,
  output logic [8:0]  class_normal,
  output logic [31:0] class_word
);

  logic [2:0] valid_pipe;
  logic [2:0] write_pipe;
  logic [2:0] first_pipe;
  logic [8:0] ray_pipe [3];
  logic [8:0] normal_pipe [3];

  // Look up every valid beat, table accesses take the port when no frame runs
  vrc_sram_1p #(.ADDR_BITS(8)) u_table (
    .clk(clk),
    .rst_n(rst_n),
    .en(smp_valid | table_en),
    .we(table_we),
    .addr(table_en ? table_addr : smp_value[11:4]),
    .wdata(table_wdata),
    .rdata(class_word),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  // Carry the beat alongside the table read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], smp_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_pipe <= {write_pipe[1:0], smp_write};
    first_pipe <= {first_pipe[1:0], smp_first};
    ray_pipe[0] <= smp_ray;
    ray_pipe[1] <= ray_pipe[0];
    ray_pipe[2] <= ray_pipe[1];
    normal_pipe[0] <= smp_normal;
    normal_pipe[1] <= normal_pipe[0];
    normal_pipe[2] <= normal_pipe[1];
  end

  // Skip a transparent sample unless it opens the section
  assign class_live = valid_pipe[2] & write_pipe[2] & (first_pipe[2] | (class_word[7:0] != 8'd0));
  assign class_first = first_pipe[2];
  assign class_ray = ray_pipe[2];
  assign class_normal = normal_pipe[2];

endmodule
