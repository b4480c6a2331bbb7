// Trilinear interpolator

module vrc_interp
  import vrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        first_pipe,
  input  logic        last_pipe,

  input  logic        in_valid,
  input  logic        in_flush,
  input  logic [11:0] in_voxel,
  input  logic [5:0]  in_flags,
  input  logic [7:0]  in_wx,
  input  logic [7:0]  in_wy,
  input  logic [7:0]  in_wz,

  output logic [11:0] ring_voxel_out,
  input  logic [11:0] ring_voxel_in,

  output logic        slice_rd_en,
  output logic [8:0]  slice_rd_addr,
  input  logic [31:0] slice_rd_data,
  output logic        slice_wr_en,
  output logic [8:0]  slice_wr_addr,
  output logic [31:0] slice_wr_data,

  output logic        out_valid,
  output logic        out_flush,
  output logic        out_first_slice,
  output logic        out_first_column,
  output logic        out_last_column,
  output logic        out_first_group,
  output logic        out_last_group,
  output logic [11:0] out_value,
  output logic [11:0] out_previous,
  output logic [11:0] out_older,
  output logic [11:0] out_sample
);

  localparam int W = SECTION_WIDTH;

  typedef struct packed {
    logic first_slice;
    logic first_column;
    logic last_column;
    logic first_group;
    logic last_group;
  } position_t;

  typedef struct packed {
    position_t   position;
    logic [11:0] voxel;
  } beam_t;

  // Input registers
  logic        valid_1;
  logic        flush_1;
  beam_t       beam_1;
  logic [7:0]  wx_1;
  logic [7:0]  wy_1;
  logic [7:0]  wz_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      flush_1 <= 1'b1;
    end else begin
      valid_1 <= in_valid;
      flush_1 <= in_flush;
    end
  end

  always_ff @(posedge clk) begin
    beam_1.voxel <= in_voxel;
    beam_1.position.first_slice <= in_flags[FLAG_FIRST_SLICE];
    beam_1.position.first_column <= in_flags[FLAG_FIRST_COLUMN];
    beam_1.position.last_column <= in_flags[FLAG_LAST_COLUMN];
    beam_1.position.first_group <= in_flags[FLAG_FIRST_GROUP];
    beam_1.position.last_group <= in_flags[FLAG_LAST_GROUP];
    wx_1 <= in_wx;
    wy_1 <= in_wy;
    wz_1 <= in_wz;
  end

  // Hold the weights of the newest slice until its first beam is processed
  logic [7:0] pending_wx;
  logic [7:0] pending_wy;
  logic [7:0] pending_wz;
  logic       slice_start_1;

  assign slice_start_1 = valid_1 & !flush_1 & beam_1.position.first_column & beam_1.position.first_group;

  always_ff @(posedge clk) begin
    if (slice_start_1) begin
      pending_wx <= wx_1;
      pending_wy <= wy_1;
      pending_wz <= wz_1;
    end
  end

  // Delay own voxels by one row group
  logic         line_clk;
  logic [W-1:0] line_flush;
  beam_t        line_beam [W];
  beam_t        line_out;

  vrc_clock_gate u_line_gate (
    .clk(clk),
    .enable(valid_1),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  // Keep the reset flops on the free-running clock
  // The gate stays closed in reset, so a simulation that starts with rst_n low would never reset them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_flush <= '1;
    end else if (valid_1) begin
      line_flush <= {line_flush[W-2:0], flush_1};
    end
  end

  always_ff @(posedge line_clk) begin
    line_beam[0] <= beam_1;
    for (int i = 1; i < W; i++) begin
      line_beam[i] <= line_beam[i-1];
    end
  end

  assign line_out = line_beam[W-1];

  // Send the row below to pipeline p - 1
  // The first pipeline sends its current voxel, because the fourth needs the next row group.
  always_ff @(posedge line_clk) begin
    ring_voxel_out <= first_pipe ? beam_1.voxel : line_out.voxel;
  end

  // Align own voxels with the ring hop
  logic  valid_2;
  logic  valid_3;
  logic  valid_4;
  logic  flush_2;
  logic  flush_3;
  logic  flush_4;
  beam_t beam_2;
  beam_t beam_3;
  beam_t beam_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      flush_2 <= 1'b1;
      flush_3 <= 1'b1;
      flush_4 <= 1'b1;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      flush_2 <= line_flush[W-1];
      flush_3 <= flush_2;
      flush_4 <= flush_3;
    end
  end

  always_ff @(posedge clk) begin
    beam_2 <= line_out;
    beam_3 <= beam_2;
    beam_4 <= beam_3;
  end

  // Capture the row below from the ring
  logic [11:0] below_4;

  always_ff @(posedge clk) begin
    below_4 <= ring_voxel_in;
  end

  // Hold the previous beam as the left column
  logic        window_clk;
  logic        window_flush;
  beam_t       window_beam;
  logic [11:0] window_below;

  vrc_clock_gate u_window_gate (
    .clk(clk),
    .enable(valid_4),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_flush <= 1'b1;
    end else if (valid_4) begin
      window_flush <= flush_4;
    end
  end

  always_ff @(posedge window_clk) begin
    window_beam <= beam_4;
    window_below <= below_4;
  end

  // Select the four corners with the edge rule
  logic        clamp_column;
  logic        clamp_row;
  logic [11:0] right_4;
  logic [11:0] right_below_4;

  assign clamp_column = window_beam.position.last_column;
  assign clamp_row = last_pipe & window_beam.position.last_group;
  assign right_4 = clamp_column ? window_beam.voxel : beam_4.voxel;
  assign right_below_4 = clamp_column ? window_below : below_4;

  logic        valid_5;
  logic        flush_5;
  position_t   position_5;
  logic [11:0] corner_00_5;
  logic [11:0] corner_10_5;
  logic [11:0] corner_01_5;
  logic [11:0] corner_11_5;

  always_ff @(posedge clk) begin
    position_5 <= window_beam.position;
    corner_00_5 <= window_beam.voxel;
    corner_10_5 <= right_4;
    corner_01_5 <= clamp_row ? window_beam.voxel : window_below;
    corner_11_5 <= clamp_row ? right_4 : right_below_4;
  end

  // Take the slice weights as each stage sees the first beam of a slice
  logic       slice_start_5;
  logic [7:0] weight_x;

  assign slice_start_5 = valid_5 & !flush_5 & position_5.first_column & position_5.first_group;

  always_ff @(posedge clk) begin
    if (slice_start_5) begin
      weight_x <= pending_wx;
    end
  end

  // Form the differences along x
  logic signed [12:0] step_0_6;
  logic signed [12:0] step_1_6;
  logic [11:0]        base_0_6;
  logic [11:0]        base_1_6;
  logic               valid_6;
  logic               flush_6;
  position_t          position_6;

  always_ff @(posedge clk) begin
    step_0_6 <= $signed({1'b0, corner_10_5}) - $signed({1'b0, corner_00_5});
    step_1_6 <= $signed({1'b0, corner_11_5}) - $signed({1'b0, corner_01_5});
    base_0_6 <= corner_00_5;
    base_1_6 <= corner_01_5;
    position_6 <= position_5;
  end

  // Multiply by wx
  logic signed [20:0] product_0_7;
  logic signed [20:0] product_1_7;
  logic [11:0]        base_0_7;
  logic [11:0]        base_1_7;
  logic               valid_7;
  logic               flush_7;
  position_t          position_7;

  always_ff @(posedge clk) begin
    product_0_7 <= step_0_6 * $signed({1'b0, weight_x});
    product_1_7 <= step_1_6 * $signed({1'b0, weight_x});
    base_0_7 <= base_0_6;
    base_1_7 <= base_1_6;
    position_7 <= position_6;
  end

  // Sum the rows t0 and t1
  logic [19:0]        row_0_sum;
  logic [19:0]        row_1_sum;
  logic [19:0]        row_0_8;
  logic [19:0]        row_1_8;
  logic               valid_8;
  logic               flush_8;
  position_t          position_8;

  assign row_0_sum = {base_0_7, 8'h00} + 20'(product_0_7);
  assign row_1_sum = {base_1_7, 8'h00} + 20'(product_1_7);

  always_ff @(posedge clk) begin
    row_0_8 <= row_0_sum;
    row_1_8 <= row_1_sum;
    position_8 <= position_7;
  end

  // Read B(z-1) and B(z-2) of the ray, returned three cycles later
  logic slice_start_7;

  assign slice_start_7 = valid_7 & !flush_7 & position_7.first_column & position_7.first_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_rd_en <= 1'b0;
      slice_rd_addr <= '0;
    end else begin
      slice_rd_en <= valid_7 & !flush_7;
      if (slice_start_7) begin
        slice_rd_addr <= '0;
      end else if (valid_7) begin
        slice_rd_addr <= slice_rd_addr + 9'd1;
      end
    end
  end

  logic       slice_start_8;
  logic [7:0] weight_y;

  assign slice_start_8 = valid_8 & !flush_8 & position_8.first_column & position_8.first_group;

  always_ff @(posedge clk) begin
    if (slice_start_8) begin
      weight_y <= pending_wy;
    end
  end

  // Form the difference along y
  logic signed [20:0] step_y_9;
  logic [19:0]        row_0_9;
  logic               valid_9;
  logic               flush_9;
  position_t          position_9;

  always_ff @(posedge clk) begin
    step_y_9 <= $signed({1'b0, row_1_8}) - $signed({1'b0, row_0_8});
    row_0_9 <= row_0_8;
    position_9 <= position_8;
  end

  // Multiply by wy
  logic signed [28:0] product_y_10;
  logic [19:0]        row_0_10;
  logic               valid_10;
  logic               flush_10;
  position_t          position_10;

  always_ff @(posedge clk) begin
    product_y_10 <= step_y_9 * $signed({1'b0, weight_y});
    row_0_10 <= row_0_9;
    position_10 <= position_9;
  end

  // Round to the 12-bit in-slice value b
  logic [27:0]        inslice_sum;
  logic [11:0]        inslice_11;
  logic               valid_11;
  logic               flush_11;
  position_t          position_11;

  assign inslice_sum = {row_0_10, 8'h00} + 28'(product_y_10) + 28'd32768;

  always_ff @(posedge clk) begin
    inslice_11 <= inslice_sum[27:16];
    position_11 <= position_10;
  end

  // Replace the word read by {b, b} in the first slice
  logic        first_slice_11;
  logic [11:0] previous_11;
  logic [11:0] older_11;

  assign first_slice_11 = position_11.first_slice;
  assign previous_11 = first_slice_11 ? inslice_11 : slice_rd_data[11:0];
  assign older_11 = first_slice_11 ? inslice_11 : slice_rd_data[23:12];

  // Write {B(z-1), b(z)} back to the ray
  logic slice_start_11;

  assign slice_start_11 = valid_11 & !flush_11 & position_11.first_column & position_11.first_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_wr_en <= 1'b0;
      slice_wr_addr <= '0;
    end else begin
      slice_wr_en <= valid_11 & !flush_11;
      if (slice_start_11) begin
        slice_wr_addr <= '0;
      end else if (valid_11) begin
        slice_wr_addr <= slice_wr_addr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_wr_data <= {8'h00, previous_11, inslice_11};
  end

  logic [7:0] weight_z;

  always_ff @(posedge clk) begin
    if (slice_start_11) begin
      weight_z <= pending_wz;
    end
  end

  // Form the difference along z
  logic signed [12:0] step_z_12;
  logic [11:0]        inslice_12;
  logic [11:0]        previous_12;
  logic [11:0]        older_12;
  logic               valid_12;
  logic               flush_12;
  position_t          position_12;

  always_ff @(posedge clk) begin
    step_z_12 <= $signed({1'b0, inslice_11}) - $signed({1'b0, previous_11});
    inslice_12 <= inslice_11;
    previous_12 <= previous_11;
    older_12 <= older_11;
    position_12 <= position_11;
  end

  // Multiply by wz
  logic signed [20:0] product_z_13;
  logic [11:0]        inslice_13;
  logic [11:0]        previous_13;
  logic [11:0]        older_13;
  logic               valid_13;
  logic               flush_13;
  position_t          position_13;

  always_ff @(posedge clk) begin
    product_z_13 <= step_z_12 * $signed({1'b0, weight_z});
    inslice_13 <= inslice_12;
    previous_13 <= previous_12;
    older_13 <= older_12;
    position_13 <= position_12;
  end

  // Round to the 12-bit sample s
  logic [19:0] sample_sum;

  assign sample_sum = {previous_13, 8'h00} + 20'(product_z_13) + 20'd128;

  always_ff @(posedge clk) begin
    out_sample <= sample_sum[19:8];
    out_value <= inslice_13;
    out_previous <= previous_13;
    out_older <= older_13;
    out_first_slice <= position_13.first_slice;
    out_first_column <= position_13.first_column;
    out_last_column <= position_13.last_column;
    out_first_group <= position_13.first_group;
    out_last_group <= position_13.last_group;
  end

  // Carry valid and flush down the datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
      valid_12 <= 1'b0;
      valid_13 <= 1'b0;
      out_valid <= 1'b0;
      flush_5 <= 1'b1;
      flush_6 <= 1'b1;
      flush_7 <= 1'b1;
      flush_8 <= 1'b1;
      flush_9 <= 1'b1;
      flush_10 <= 1'b1;
      flush_11 <= 1'b1;
      flush_12 <= 1'b1;
      flush_13 <= 1'b1;
      out_flush <= 1'b1;
    end else begin
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
      valid_10 <= valid_9;
      valid_11 <= valid_10;
      valid_12 <= valid_11;
      valid_13 <= valid_12;
      out_valid <= valid_13;
      flush_5 <= window_flush;
      flush_6 <= flush_5;
      flush_7 <= flush_6;
      flush_8 <= flush_7;
      flush_9 <= flush_8;
      flush_10 <= flush_9;
      flush_11 <= flush_10;
      flush_12 <= flush_11;
      flush_13 <= flush_12;
      out_flush <= flush_13;
    end
  end

  // Leave the rounding bits, the product sign bits, the spare memory bits and the last-slice flag unused
  // The sums are exact modulo their width, so the product sign bits above it are not needed.
  logic unused_bits;

  assign unused_bits = ^{in_flags[FLAG_LAST_SLICE], slice_rd_data[31:24], inslice_sum[15:0], sample_sum[7:0],
                         product_0_7[20], product_1_7[20], product_y_10[28], product_z_13[20]};

endmodule
