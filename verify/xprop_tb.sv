// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CLK_NS = 8.333;
  localparam realtime CFG_NS = 20.0;
  localparam int CFG_TIMEOUT = 64;
  localparam int FRAME_CYCLES = 800;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_SECTION_COUNT = 12'h008;
  localparam logic [11:0] ADDR_SLICE_COUNT = 12'h009;
  localparam logic [11:0] ADDR_SHEAR_X = 12'h00A;
  localparam logic [11:0] ADDR_SHEAR_Y = 12'h00B;
  localparam logic [11:0] ADDR_WEIGHT_Z = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_PIPE = 12'h00D;
  localparam logic [11:0] ADDR_CLASS_FIRST = 12'h400;
  localparam logic [11:0] ADDR_CLASS_LAST = 12'h4FF;
  localparam logic [11:0] ADDR_REFL_FIRST = 12'h800;
  localparam logic [11:0] ADDR_REFL_LAST = 12'h9FF;

  // Every input starts unknown and the resets are unknown until they are asserted
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  logic vox_valid = 1'bx;
  logic [47:0] vox_data = 'x;
  logic pix_ready = 1'bx;
  logic cfg_req = 1'bx;
  logic cfg_we = 1'bx;
  logic [11:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  wire vox_ready;
  wire pix_valid;
  wire [31:0] pix_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [18:0] scan_out;

  vrc_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .vox_valid(vox_valid),
    .vox_ready(vox_ready),
    .vox_data(vox_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(19'd0),
    .scan_out(scan_out)
  );

  // Run the two clocks apart in phase
  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #3.1;
    forever #(CFG_NS / 2) cfg_clk = ~cfg_clk;
  end

  // Control outputs of the top and of every partition
  wire [3:0] drain_valid = {dut.u_pipe3.drain_valid, dut.u_pipe2.drain_valid, dut.u_pipe1.drain_valid, dut.u_pipe0.drain_valid};
  wire [3:0] tbl_rvalid = {dut.u_pipe3.tbl_rvalid, dut.u_pipe2.tbl_rvalid, dut.u_pipe1.tbl_rvalid, dut.u_pipe0.tbl_rvalid};
  wire [3:0] bist_busy = {dut.u_pipe3.bist_busy, dut.u_pipe2.bist_busy, dut.u_pipe1.bist_busy, dut.u_pipe0.bist_busy};

  bit checking = 1'b0;
  int cycle = 0;
  int checks = 0;
  int unknown = 0;
  int seen_vox_ready = 0;
  int seen_pix_valid = 0;
  int seen_cfg_ack = 0;
  int seen_drain_valid = 0;
  int seen_tbl_rvalid = 0;
  int seen_bist_busy = 0;

  task automatic report_unknown(string name, string value);
    unknown++;
    if (unknown <= 20)
      $display("xprop: %s is %s at %0t ps, cycle %0d", name, value, $time, cycle);
  endtask

  // Sample the main-clock outputs just before each rising edge
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checks++;
      if ($isunknown(vox_ready))
        report_unknown("vox_ready", $sformatf("%b", vox_ready));
      if ($isunknown(pix_valid))
        report_unknown("pix_valid", $sformatf("%b", pix_valid));
      if ($isunknown(drain_valid))
        report_unknown("drain_valid", $sformatf("%b", drain_valid));
      if ($isunknown(tbl_rvalid))
        report_unknown("tbl_rvalid", $sformatf("%b", tbl_rvalid));
      if ($isunknown(bist_busy))
        report_unknown("bist_busy", $sformatf("%b", bist_busy));
      seen_vox_ready += (vox_ready === 1'b1);
      seen_pix_valid += (pix_valid === 1'b1);
      seen_drain_valid += (drain_valid !== 4'b0000);
      seen_tbl_rvalid += (tbl_rvalid !== 4'b0000);
      seen_bist_busy += (bist_busy !== 4'b0000);
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(cfg_ack))
        report_unknown("cfg_ack", $sformatf("%b", cfg_ack));
      seen_cfg_ack += (cfg_ack === 1'b1);
    end
  end

  task automatic stop(string message);
    $display("XPROP FAIL: %s", message);
    $finish;
  endtask

  // Four-phase register access
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(posedge cfg_clk);
    #1.0;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(posedge cfg_clk);
      #1.0;
      if (++waited > CFG_TIMEOUT)
        stop($sformatf("no cfg_ack for the access to %03x", address));
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(posedge cfg_clk);
      #1.0;
      if (++waited > CFG_TIMEOUT)
        stop($sformatf("cfg_ack stays up after the access to %03x", address));
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
    $display("xprop: wrote %08x to %03x", data, address);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
    $display("xprop: read %08x from %03x", data, address);
  endtask

  task automatic set_up_frame();
    write(ADDR_SECTION_COUNT, 32'd1);
    write(ADDR_SLICE_COUNT, 32'd1);
    write(ADDR_SHEAR_X, 32'h0000_1234);
    write(ADDR_SHEAR_Y, 32'h0000_0567);
    write(ADDR_WEIGHT_Z, 32'h0000_0080);
    write(ADDR_CLASS_FIRST, 32'h4080_C011);
    write(ADDR_CLASS_LAST, 32'hFF80_4022);
    write(ADDR_REFL_FIRST, 32'h8000_1000);
    write(ADDR_REFL_LAST, 32'hC000_2000);
  endtask

  logic [31:0] data;
  int seed = 11;

  initial begin
    // Assert both resets from unknown, then release them
    #2.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    vox_valid = 1'b0;
    pix_ready = 1'b0;
    cfg_req = 1'b0;
    #100.0;
    checking = 1'b1;
    $display("xprop: both resets asserted, checking control outputs from %0t ps", $time);
    #200.0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Idle
    repeat (40) @(posedge clk);

    // Registers and table access with read-back from one partition
    read(ADDR_ID, data);
    if (data !== 32'h5652_4301)
      stop($sformatf("ID reads %08x", data));
    read(ADDR_STATUS, data);
    set_up_frame();
    write(ADDR_TABLE_PIPE, 32'd2);
    read(ADDR_CLASS_FIRST, data);
    read(ADDR_REFL_FIRST, data);

    // Start BIST and cut it short with a main-domain reset
    write(ADDR_CTRL, 32'h2);
    repeat (100) @(posedge clk);
    read(ADDR_STATUS, data);
    #1.0;
    rst_n = 1'b0;
    $display("xprop: rst_n asserted during BIST at %0t ps", $time);
    #120.0;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // A one-slice frame with random voxels, into the drain with back-pressure
    set_up_frame();
    write(ADDR_CTRL, 32'h1);
    $display("xprop: frame started at %0t ps", $time);
    repeat (FRAME_CYCLES) begin
      @(posedge clk);
      #1.0;
      vox_valid = ($random(seed) & 7) != 0;
      vox_data = {$random(seed), $random(seed)};
      pix_ready = $random(seed);
    end
    vox_valid = 1'b0;
    pix_ready = 1'b1;
    repeat (50) @(posedge clk);

    $display("xprop: %0d output samples over %0d cycles", checks, cycle);
    $display("xprop: cycles high: vox_ready %0d, pix_valid %0d, cfg_ack %0d, drain_valid %0d, tbl_rvalid %0d, bist_busy %0d",
             seen_vox_ready, seen_pix_valid, seen_cfg_ack, seen_drain_valid, seen_tbl_rvalid, seen_bist_busy);
    if (unknown != 0)
      stop($sformatf("%0d samples of control outputs unknown after reset", unknown));
    if (seen_vox_ready == 0 || seen_cfg_ack == 0 || seen_tbl_rvalid == 0 || seen_bist_busy == 0 ||
        seen_drain_valid == 0 || seen_pix_valid == 0)
      stop("the traffic did not raise every control output");
    $display("XPROP PASS: no control output unknown in %0d samples after reset", checks);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2_000_000.0);
    stop("watchdog: the run did not finish");
  end

endmodule
