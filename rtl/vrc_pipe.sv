// Rendering pipeline partition

module vrc_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  pipe_id,

  input  logic        in_valid,
  input  logic        in_flush,
  input  logic [11:0] in_voxel,
  input  logic [5:0]  in_flags,
  input  logic [7:0]  in_wx,
  input  logic [7:0]  in_wy,
  input  logic [7:0]  in_wz,

  input  logic [11:0] ring_east_in,
  output logic [11:0] ring_east_out,
  input  logic [23:0] ring_west_in,
  output logic [23:0] ring_west_out,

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

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Release the partition one edge after the top
  //
  // The units take their reset from this register, not from the pin, so recovery and removal inside the
  // partition are timed from a flop on clk. Assertion stays asynchronous and test mode bypasses the register.
  logic released_rst_n;

  vrc_reset_sync #(
    .STAGES(1)
  ) u_reset_release (
    .clk(clk),
    .test_mode(test_mode),
    .rst_n_in(rst_n),
    .rst_n_out(released_rst_n)
  );

  // Decode the position strap
  logic first_pipe;
  logic last_pipe;

  always_ff @(posedge clk) begin
    first_pipe <= pipe_id == 2'd0;
    last_pipe <= pipe_id == 2'd3;
  end

  // Interpolator
  logic        slice_rd_en;
  logic [8:0]  slice_rd_addr;
  logic [31:0] slice_rd_data;
  logic        slice_wr_en;
  logic [8:0]  slice_wr_addr;
  logic [31:0] slice_wr_data;
  logic        interp_valid;
  logic        interp_flush;
  logic        interp_first_slice;
  logic        interp_first_column;
  logic        interp_last_column;
  logic        interp_first_group;
  logic        interp_last_group;
  logic [11:0] interp_value;
  logic [11:0] interp_previous;
  logic [11:0] interp_older;
  logic [11:0] interp_sample;

  vrc_interp u_interp (
    .clk(clk),
    .rst_n(released_rst_n),
    .scan_en(scan_en),
    .first_pipe(first_pipe),
    .last_pipe(last_pipe),
    .in_valid(in_valid),
    .in_flush(in_flush),
    .in_voxel(in_voxel),
    .in_flags(in_flags),
    .in_wx(in_wx),
    .in_wy(in_wy),
    .in_wz(in_wz),
    .ring_voxel_out(ring_west_out[11:0]),
    .ring_voxel_in(ring_west_in[11:0]),
    .slice_rd_en(slice_rd_en),
    .slice_rd_addr(slice_rd_addr),
    .slice_rd_data(slice_rd_data),
    .slice_wr_en(slice_wr_en),
    .slice_wr_addr(slice_wr_addr),
    .slice_wr_data(slice_wr_data),
    .out_valid(interp_valid),
    .out_flush(interp_flush),
    .out_first_slice(interp_first_slice),
    .out_first_column(interp_first_column),
    .out_last_column(interp_last_column),
    .out_first_group(interp_first_group),
    .out_last_group(interp_last_group),
    .out_value(interp_value),
    .out_previous(interp_previous),
    .out_older(interp_older),
    .out_sample(interp_sample)
  );

  // Slice memory
  logic        sm_bist_en;
  logic        sm_bist_men;
  logic        sm_bist_wen;
  logic        sm_bist_ren;
  logic [8:0]  sm_bist_addr;
  logic [31:0] sm_bist_din;

  vrc_sram_2p u_slice_memory (
    .clk(clk),
    .rst_n(released_rst_n),
    .rd_en(slice_rd_en),
    .rd_addr(slice_rd_addr),
    .rd_data(slice_rd_data),
    .wr_en(slice_wr_en),
    .wr_addr(slice_wr_addr),
    .wr_data(slice_wr_data),
    .bist_en(sm_bist_en),
    .bist_men(sm_bist_men),
    .bist_wen(sm_bist_wen),
    .bist_ren(sm_bist_ren),
    .bist_addr(sm_bist_addr),
    .bist_din(sm_bist_din)
  );

  // Gradient
  logic        smp_valid;
  logic        smp_write;
  logic        smp_first;
  logic [8:0]  smp_ray;
  logic [11:0] smp_value;
  logic [8:0]  smp_normal;

  vrc_gradient u_gradient (
    .clk(clk),
    .rst_n(released_rst_n),
    .scan_en(scan_en),
    .first_pipe(first_pipe),
    .last_pipe(last_pipe),
    .in_valid(interp_valid),
    .in_flush(interp_flush),
    .in_first_slice(interp_first_slice),
    .in_first_column(interp_first_column),
    .in_last_column(interp_last_column),
    .in_first_group(interp_first_group),
    .in_last_group(interp_last_group),
    .in_value(interp_value),
    .in_previous(interp_previous),
    .in_older(interp_older),
    .in_sample(interp_sample),
    .ring_west_out(ring_west_out[23:12]),
    .ring_west_in(ring_west_in[23:12]),
    .ring_east_out(ring_east_out),
    .ring_east_in(ring_east_in),
    .smp_valid(smp_valid),
    .smp_write(smp_write),
    .smp_first(smp_first),
    .smp_ray(smp_ray),
    .smp_value(smp_value),
    .smp_normal(smp_normal)
  );

  // Classification, shading, compositing, tables and BIST
  vrc_back u_back (
    .clk(clk),
    .rst_n(released_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .smp_valid(smp_valid),
    .smp_write(smp_write),
    .smp_first(smp_first),
    .smp_ray(smp_ray),
    .smp_value(smp_value),
    .smp_normal(smp_normal),
    .drain_req(drain_req),
    .drain_ray(drain_ray),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .tbl_write(tbl_write),
    .tbl_read(tbl_read),
    .tbl_select(tbl_select),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rvalid(tbl_rvalid),
    .tbl_rdata(tbl_rdata),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail),
    .sm_bist_en(sm_bist_en),
    .sm_bist_men(sm_bist_men),
    .sm_bist_wen(sm_bist_wen),
    .sm_bist_ren(sm_bist_ren),
    .sm_bist_addr(sm_bist_addr),
    .sm_bist_din(sm_bist_din),
    .sm_rd_data(slice_rd_data)
  );

  // Check that nothing reaches the partition while it is held in reset
  vrc_pipe_reset_check u_reset_check (
    .clk(clk),
    .rst_n(released_rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_flush(in_flush),
    .tbl_write(tbl_write),
    .tbl_read(tbl_read),
    .drain_req(drain_req),
    .bist_start(bist_start)
  );

  // Scan chains are stitched at layout
  assign scan_out = 4'h0;

  // Leave the scan inputs unused until the chains are stitched
  logic unused_inputs;

  assign unused_inputs = ^scan_in;

endmodule
