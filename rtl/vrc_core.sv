// Volume ray-casting core

module vrc_core
  import vrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vox_valid,
  output logic        vox_ready,
  input  logic [47:0] vox_data,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [31:0] pix_data,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0] scan_out
);

  logic                               main_rst_n;
  logic                               cfg_side_rst_n;

  logic                               frame_start;
  logic                               frame_busy;
  logic                               counts_ok;
  logic [10:0]                        section_count;
  logic [9:0]                         slice_count;
  logic [15:0]                        shear_x;
  logic [15:0]                        shear_y;
  logic [WEIGHT_BITS-1:0]             weight_z;

  logic                               beam_valid;
  logic                               beam_flush;
  logic [FLAG_BITS-1:0]               beam_flags;
  logic [1:0]                         beam_rotation;
  logic [WEIGHT_BITS-1:0]             beam_wx;
  logic [WEIGHT_BITS-1:0]             beam_wy;
  logic [WEIGHT_BITS-1:0]             beam_wz;

  logic                               in_valid;
  logic                               in_flush;
  logic [3:0][VOXEL_BITS-1:0]         in_voxel;
  logic [FLAG_BITS-1:0]               in_flags;
  logic [WEIGHT_BITS-1:0]             in_wx;
  logic [WEIGHT_BITS-1:0]             in_wy;
  logic [WEIGHT_BITS-1:0]             in_wz;

  logic [3:0][VOXEL_BITS-1:0]         ring_east_out;
  logic [3:0][VOXEL_BITS-1:0]         ring_east_in;
  logic [3:0][2*VOXEL_BITS-1:0]       ring_west_out;
  logic [3:0][2*VOXEL_BITS-1:0]       ring_west_in;

  logic                               drain_start;
  logic                               drain_done;
  logic [3:0]                         drain_req;
  logic [RAY_BITS-1:0]                drain_ray;
  logic [3:0]                         drain_valid;
  logic [3:0][4*ACC_BITS-1:0]         drain_data;

  logic                               tbl_write;
  logic [3:0]                         tbl_read;
  logic                               tbl_select;
  logic [8:0]                         tbl_addr;
  logic [31:0]                        tbl_wdata;
  logic [3:0]                         tbl_rvalid;
  logic [3:0][31:0]                   tbl_rdata;
  logic                               reg_write;
  logic                               reg_read;
  logic                               frame_read_valid;
  logic [31:0]                        frame_read_data;

  logic                               bist_start;
  logic [3:0]                         bist_busy;
  logic [3:0][4:0]                    bist_fail;

  logic                               east_valid;
  logic [31:0]                        east_data;
  logic                               east_busy;
  logic                               return_valid;
  logic [31:0]                        return_data;
  logic                               return_busy;

  // Synchronise the reset of each domain
  vrc_reset_sync u_main_reset_sync (
    .clk(clk),
    .test_mode(test_mode),
    .rst_n_in(rst_n),
    .rst_n_out(main_rst_n)
  );

  vrc_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .test_mode(test_mode),
    .rst_n_in(cfg_rst_n),
    .rst_n_out(cfg_side_rst_n)
  );

  // Register port, register file and BIST control
  vrc_cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_side_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .counts_ok(counts_ok),
    .frame_busy(frame_busy),
    .tbl_write(tbl_write),
    .tbl_read(tbl_read),
    .tbl_select(tbl_select),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .tbl_rvalid(return_valid),
    .tbl_rdata(return_data),
    .bist_start(bist_start),
    .bist_busy(return_busy),
    .bist_fail(bist_fail)
  );

  // Frame configuration registers beside the sequencer
  vrc_frame_regs u_frame_regs (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .tbl_addr(tbl_addr[2:0]),
    .tbl_wdata(tbl_wdata[15:0]),
    .read_valid(frame_read_valid),
    .read_data(frame_read_data),
    .counts_ok(counts_ok),
    .section_count(section_count),
    .slice_count(slice_count),
    .shear_x(shear_x),
    .shear_y(shear_y),
    .weight_z(weight_z)
  );

  // Merge the table read-back on each side of the vertical arm
  //
  // The east side carries the frame registers' answer and hands its result to the west side, whose result is
  // the only one that the register port sees.
  vrc_table_return u_return_east (
    .tbl_rvalid({tbl_rvalid[2], tbl_rvalid[1]}),
    .tbl_rdata({tbl_rdata[2], tbl_rdata[1]}),
    .bist_busy({bist_busy[2], bist_busy[1]}),
    .chain_valid(frame_read_valid),
    .chain_data(frame_read_data),
    .chain_busy(1'b0),
    .return_valid(east_valid),
    .return_data(east_data),
    .return_busy(east_busy)
  );

  vrc_table_return u_return_west (
    .tbl_rvalid({tbl_rvalid[3], tbl_rvalid[0]}),
    .tbl_rdata({tbl_rdata[3], tbl_rdata[0]}),
    .bist_busy({bist_busy[3], bist_busy[0]}),
    .chain_valid(east_valid),
    .chain_data(east_data),
    .chain_busy(east_busy),
    .return_valid(return_valid),
    .return_data(return_data),
    .return_busy(return_busy)
  );

  // Section sequencer
  vrc_seq u_seq (
    .clk(clk),
    .rst_n(main_rst_n),
    .frame_start(frame_start),
    .section_count(section_count),
    .slice_count(slice_count),
    .shear_x(shear_x),
    .shear_y(shear_y),
    .weight_z(weight_z),
    .frame_busy(frame_busy),
    .vox_valid(vox_valid),
    .vox_ready(vox_ready),
    .beam_valid(beam_valid),
    .beam_flush(beam_flush),
    .beam_flags(beam_flags),
    .beam_rotation(beam_rotation),
    .beam_wx(beam_wx),
    .beam_wy(beam_wy),
    .beam_wz(beam_wz),
    .drain_start(drain_start),
    .drain_done(drain_done)
  );

  // Voxel distribution
  vrc_vox_dist u_vox_dist (
    .clk(clk),
    .rst_n(main_rst_n),
    .vox_valid(vox_valid),
    .vox_ready(vox_ready),
    .vox_data(vox_data),
    .beam_valid(beam_valid),
    .beam_flush(beam_flush),
    .beam_flags(beam_flags),
    .beam_rotation(beam_rotation),
    .beam_wx(beam_wx),
    .beam_wy(beam_wy),
    .beam_wz(beam_wz),
    .in_valid(in_valid),
    .in_flush(in_flush),
    .in_voxel(in_voxel),
    .in_flags(in_flags),
    .in_wx(in_wx),
    .in_wy(in_wy),
    .in_wz(in_wz)
  );

  // Neighbour exchange ring
  vrc_ring u_ring (
    .clk(clk),
    .rst_n(main_rst_n),
    .east_out(ring_east_out),
    .east_in(ring_east_in),
    .west_out(ring_west_out),
    .west_in(ring_west_in)
  );

  // Pixel collection
  vrc_pix_collect u_pix_collect (
    .clk(clk),
    .rst_n(main_rst_n),
    .drain_start(drain_start),
    .drain_done(drain_done),
    .drain_req(drain_req),
    .drain_ray(drain_ray),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data)
  );

  // Pipeline partitions, clockwise from the north-west corner
  vrc_pipe u_pipe0 (
    .clk(clk),
    .rst_n(main_rst_n),
    .pipe_id(2'd0),
    .in_valid(in_valid),
    .in_flush(in_flush),
    .in_voxel(in_voxel[0]),
    .in_flags(in_flags),
    .in_wx(in_wx),
    .in_wy(in_wy),
    .in_wz(in_wz),
    .ring_east_in(ring_east_in[0]),
    .ring_east_out(ring_east_out[0]),
    .ring_west_in(ring_west_in[0]),
    .ring_west_out(ring_west_out[0]),
    .drain_req(drain_req[0]),
    .drain_ray(drain_ray),
    .drain_valid(drain_valid[0]),
    .drain_data(drain_data[0]),
    .tbl_write(tbl_write),
    .tbl_read(tbl_read[0]),
    .tbl_select(tbl_select),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rvalid(tbl_rvalid[0]),
    .tbl_rdata(tbl_rdata[0]),
    .bist_start(bist_start),
    .bist_busy(bist_busy[0]),
    .bist_fail(bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  vrc_pipe u_pipe1 (
    .clk(clk),
    .rst_n(main_rst_n),
    .pipe_id(2'd1),
    .in_valid(in_valid),
    .in_flush(in_flush),
    .in_voxel(in_voxel[1]),
    .in_flags(in_flags),
    .in_wx(in_wx),
    .in_wy(in_wy),
    .in_wz(in_wz),
    .ring_east_in(ring_east_in[1]),
    .ring_east_out(ring_east_out[1]),
    .ring_west_in(ring_west_in[1]),
    .ring_west_out(ring_west_out[1]),
    .drain_req(drain_req[1]),
    .drain_ray(drain_ray),
    .drain_valid(drain_valid[1]),
    .drain_data(drain_data[1]),
    .tbl_write(tbl_write),
    .tbl_read(tbl_read[1]),
    .tbl_select(tbl_select),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rvalid(tbl_rvalid[1]),
    .tbl_rdata(tbl_rdata[1]),
    .bist_start(bist_start),
    .bist_busy(bist_busy[1]),
    .bist_fail(bist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  vrc_pipe u_pipe2 (
    .clk(clk),
    .rst_n(main_rst_n),
    .pipe_id(2'd2),
    .in_valid(in_valid),
    .in_flush(in_flush),
    .in_voxel(in_voxel[2]),
    .in_flags(in_flags),
    .in_wx(in_wx),
    .in_wy(in_wy),
    .in_wz(in_wz),
    .ring_east_in(ring_east_in[2]),
    .ring_east_out(ring_east_out[2]),
    .ring_west_in(ring_west_in[2]),
    .ring_west_out(ring_west_out[2]),
    .drain_req(drain_req[2]),
    .drain_ray(drain_ray),
    .drain_valid(drain_valid[2]),
    .drain_data(drain_data[2]),
    .tbl_write(tbl_write),
    .tbl_read(tbl_read[2]),
    .tbl_select(tbl_select),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rvalid(tbl_rvalid[2]),
    .tbl_rdata(tbl_rdata[2]),
    .bist_start(bist_start),
    .bist_busy(bist_busy[2]),
    .bist_fail(bist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  vrc_pipe u_pipe3 (
    .clk(clk),
    .rst_n(main_rst_n),
    .pipe_id(2'd3),
    .in_valid(in_valid),
    .in_flush(in_flush),
    .in_voxel(in_voxel[3]),
    .in_flags(in_flags),
    .in_wx(in_wx),
    .in_wy(in_wy),
    .in_wz(in_wz),
    .ring_east_in(ring_east_in[3]),
    .ring_east_out(ring_east_out[3]),
    .ring_west_in(ring_west_in[3]),
    .ring_west_out(ring_west_out[3]),
    .drain_req(drain_req[3]),
    .drain_ray(drain_ray),
    .drain_valid(drain_valid[3]),
    .drain_data(drain_data[3]),
    .tbl_write(tbl_write),
    .tbl_read(tbl_read[3]),
    .tbl_select(tbl_select),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rvalid(tbl_rvalid[3]),
    .tbl_rdata(tbl_rdata[3]),
    .bist_start(bist_start),
    .bist_busy(bist_busy[3]),
    .bist_fail(bist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Leave the top's own chains open until scan insertion stitches them
  assign scan_out[18:16] = 3'b000;

endmodule
