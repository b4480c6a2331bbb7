// Volume ray-casting core package

package vrc_pkg;

  // Section geometry
  localparam int SECTION_WIDTH = 32;
  localparam int SECTION_HEIGHT = 2048 / SECTION_WIDTH;
  localparam int ROW_GROUPS = SECTION_HEIGHT / 4;
  localparam int RAYS_PER_PIPE = 512;

  // Data widths
  localparam int VOXEL_BITS = 12;
  localparam int WEIGHT_BITS = 8;
  localparam int RAY_BITS = 9;
  localparam int NORMAL_BITS = 9;
  localparam int ACC_BITS = 16;

  // Position flags of a beam
  localparam int FLAG_FIRST_COLUMN = 0;
  localparam int FLAG_LAST_COLUMN = 1;
  localparam int FLAG_FIRST_GROUP = 2;
  localparam int FLAG_LAST_GROUP = 3;
  localparam int FLAG_FIRST_SLICE = 4;
  localparam int FLAG_LAST_SLICE = 5;
  localparam int FLAG_BITS = 6;

  // Partition latencies seen by the top
  localparam int PIPE_DEPTH = 29;
  localparam int DRAIN_LATENCY = 4;
  localparam int TABLE_READ_LATENCY = 4;

  // Cycles per section beyond beams, flush and pixels
  localparam int SECTION_OVERHEAD = PIPE_DEPTH + DRAIN_LATENCY + 8;

  // Accumulated opacity at which a ray is no longer written
  localparam logic [ACC_BITS-1:0] SATURATION = 16'hF000;

endpackage
