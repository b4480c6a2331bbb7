// Central-difference gradient

module vrc_gradient
  import vrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        first_pipe,
  input  logic        last_pipe,

  input  logic        in_valid,
  input  logic        in_flush,
  input  logic        in_first_slice,
  input  logic        in_first_column,
  input  logic        in_last_column,
  input  logic        in_first_group,
  input  logic        in_last_group,
  input  logic [11:0] in_value,
  input  logic [11:0] in_previous,
  input  logic [11:0] in_older,
  input  logic [11:0] in_sample,

  output logic [11:0] ring_west_out,
  input  logic [11:0] ring_west_in,
  output logic [11:0] ring_east_out,
  input  logic [11:0] ring_east_in,

  output logic        smp_valid,
  output logic        smp_write,
  output logic        smp_first,
  output logic [8:0]  smp_ray,
  output logic [11:0] smp_value,
  output logic [8:0]  smp_normal
);

  localparam int W = SECTION_WIDTH;

  typedef struct packed {
    logic        first_slice;
    logic        first_column;
    logic        last_column;
    logic        first_group;
    logic        last_group;
    logic [11:0] previous;
    logic [11:0] sample;
    logic [2:0]  normal_z;
  } beam_t;

  // Quantize the z difference b(z) - B(z-2)
  logic [12:0] z_sum;
  beam_t       beam_14;

  assign z_sum = {1'b0, in_value} + 13'd4096 - {1'b0, in_older};

  assign beam_14.first_slice = in_first_slice;
  assign beam_14.first_column = in_first_column;
  assign beam_14.last_column = in_last_column;
  assign beam_14.first_group = in_first_group;
  assign beam_14.last_group = in_last_group;
  assign beam_14.previous = in_previous;
  assign beam_14.sample = in_sample;
  assign beam_14.normal_z = z_sum[12:10];

  // Delay B(z-1), the sample and the z code by one row group
  logic         line_clk;
  logic [W-1:0] line_flush;
  beam_t        line_beam [W];
  beam_t        line_out;
  logic [11:0]  line_previous [W];

  vrc_clock_gate u_line_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  // Keep the reset flops on the free-running clock
  // The gate stays closed in reset, so a simulation that starts with rst_n low would never reset them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_flush <= '1;
    end else if (in_valid) begin
      line_flush <= {line_flush[W-2:0], in_flush};
    end
  end

  always_ff @(posedge line_clk) begin
    line_beam[0] <= beam_14;
    for (int i = 1; i < W; i++) begin
      line_beam[i] <= line_beam[i-1];
    end
  end

  assign line_out = line_beam[W-1];

  // Delay B(z-1) by a second row group for the wrap to the first pipeline
  always_ff @(posedge line_clk) begin
    line_previous[0] <= line_out.previous;
    for (int i = 1; i < W; i++) begin
      line_previous[i] <= line_previous[i-1];
    end
  end

  // Send B(z-1) to both neighbours
  // The first pipeline sends its current value west and the fourth sends the value two groups back east,
  // because they reach rows of the next and previous row groups.
  always_ff @(posedge line_clk) begin
    ring_west_out <= first_pipe ? in_previous : line_out.previous;
    ring_east_out <= last_pipe ? line_previous[W-1] : line_out.previous;
  end

  // Align own values with the ring hop
  logic  valid_15;
  logic  valid_16;
  logic  valid_17;
  logic  flush_15;
  logic  flush_16;
  logic  flush_17;
  beam_t beam_15;
  beam_t beam_16;
  beam_t beam_17;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_15 <= 1'b0;
      valid_16 <= 1'b0;
      valid_17 <= 1'b0;
      flush_15 <= 1'b1;
      flush_16 <= 1'b1;
      flush_17 <= 1'b1;
    end else begin
      valid_15 <= in_valid;
      valid_16 <= valid_15;
      valid_17 <= valid_16;
      flush_15 <= line_flush[W-1];
      flush_16 <= flush_15;
      flush_17 <= flush_16;
    end
  end

  always_ff @(posedge clk) begin
    beam_15 <= line_out;
    beam_16 <= beam_15;
    beam_17 <= beam_16;
  end

  // Capture the rows below and above from the ring
  logic [11:0] below_17;
  logic [11:0] above_17;

  always_ff @(posedge clk) begin
    below_17 <= ring_west_in;
    above_17 <= ring_east_in;
  end

  // Hold the centre and left columns
  logic        window_clk;
  logic        centre_flush;
  beam_t       centre;
  logic [11:0] left_previous;
  logic [11:0] centre_below;
  logic [11:0] centre_above;
  logic [8:0]  centre_ray;

  vrc_clock_gate u_window_gate (
    .clk(clk),
    .enable(valid_17),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  // Count the ray address of the centre beam
  logic slice_start_17;

  assign slice_start_17 = valid_17 & !flush_17 & beam_17.first_column & beam_17.first_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_flush <= 1'b1;
      centre_ray <= '0;
    end else begin
      if (valid_17) begin
        centre_flush <= flush_17;
      end
      if (slice_start_17) begin
        centre_ray <= '0;
      end else if (valid_17) begin
        centre_ray <= centre_ray + 9'd1;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    centre <= beam_17;
    left_previous <= centre.previous;
    centre_below <= below_17;
    centre_above <= above_17;
  end

  // Apply the edge rule to the four neighbours
  logic [11:0] left;
  logic [11:0] right;
  logic [11:0] below;
  logic [11:0] above;
  logic [12:0] x_sum;
  logic [12:0] y_sum;

  assign left = centre.first_column ? centre.previous : left_previous;
  assign right = centre.last_column ? centre.previous : beam_17.previous;
  assign below = (last_pipe & centre.last_group) ? centre.previous : centre_below;
  assign above = (first_pipe & centre.first_group) ? centre.previous : centre_above;
  assign x_sum = {1'b0, right} + 13'd4096 - {1'b0, left};
  assign y_sum = {1'b0, below} + 13'd4096 - {1'b0, above};

  // Only the top three bits of each offset difference form the code
  logic unused_bits;

  assign unused_bits = ^{z_sum[9:0], x_sum[9:0], y_sum[9:0]};

  // Register the sample beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_write <= 1'b0;
      smp_first <= 1'b0;
    end else begin
      smp_valid <= valid_17;
      smp_write <= valid_17 & !centre_flush;
      smp_first <= valid_17 & !centre_flush & centre.first_slice;
    end
  end

  always_ff @(posedge window_clk) begin
    smp_ray <= centre_ray;
    smp_value <= centre.sample;
    smp_normal <= {x_sum[12:10], y_sum[12:10], centre.normal_z};
  end

endmodule
