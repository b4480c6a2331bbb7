// Voxel distribution

module vrc_vox_dist
  import vrc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             vox_valid,
  input  logic                             vox_ready,
  input  logic [4*VOXEL_BITS-1:0]          vox_data,
  output logic                             beam_valid,

  input  logic                             beam_flush,
  input  logic [FLAG_BITS-1:0]             beam_flags,
  input  logic [1:0]                       beam_rotation,
  input  logic [WEIGHT_BITS-1:0]           beam_wx,
  input  logic [WEIGHT_BITS-1:0]           beam_wy,
  input  logic [WEIGHT_BITS-1:0]           beam_wz,

  output logic                             in_valid,
  output logic                             in_flush,
  output logic [3:0][VOXEL_BITS-1:0]       in_voxel,
  output logic [FLAG_BITS-1:0]             in_flags,
  output logic [WEIGHT_BITS-1:0]           in_wx,
  output logic [WEIGHT_BITS-1:0]           in_wy,
  output logic [WEIGHT_BITS-1:0]           in_wz
);

  logic [3:0][VOXEL_BITS-1:0]   lanes_q;

  // Register the beam at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      lanes_q <= '0;
    end else begin
      beam_valid <= vox_valid & vox_ready;
      lanes_q <= vox_data;
    end
  end

  // Deliver the beam or the flush beat with its description to all four partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_flush <= 1'b0;
      in_flags <= '0;
      in_wx <= '0;
      in_wy <= '0;
      in_wz <= '0;
    end else begin
      in_valid <= beam_valid | beam_flush;
      in_flush <= beam_flush;
      in_flags <= beam_flags;
      in_wx <= beam_wx;
      in_wy <= beam_wy;
      in_wz <= beam_wz;
    end
  end

  // Undo the memory skew
  //
  // Pipeline p takes lane (p + x + z) mod 4.
  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic [1:0] lane;

    assign lane = 2'(p) + beam_rotation;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_voxel[p] <= '0;
      end else begin
        in_voxel[p] <= lanes_q[lane];
      end
    end
  end

endmodule
