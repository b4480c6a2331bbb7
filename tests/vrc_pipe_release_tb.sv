// Partition release bench

module vrc_pipe_release_tb;
  import vrc_pkg::*;

  localparam real WATCHDOG_NS = 200_000.0;
  localparam int BIST_CYCLES = 4000;

  // Beats from a beam to the accumulator write of the ray two row groups behind it
  localparam int WRITE_DELAY = 2 * SECTION_WIDTH + PIPE_DEPTH;

  // Clock
  real clk_period_ns = 8.333;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Design under test, on its own with the ring inputs held at zero
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic in_valid = 1'b0;
  logic in_flush = 1'b0;
  logic [11:0] in_voxel = '0;
  logic [5:0] in_flags = '0;
  logic [7:0] in_wz = '0;
  logic drain_req = 1'b0;
  logic [8:0] drain_ray = '0;
  logic drain_valid;
  logic [63:0] drain_data;
  logic tbl_write = 1'b0;
  logic tbl_read = 1'b0;
  logic tbl_select = 1'b0;
  logic [8:0] tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  logic tbl_rvalid;
  logic [31:0] tbl_rdata;
  logic bist_start = 1'b0;
  logic bist_busy;
  logic [4:0] bist_fail;
  logic [11:0] ring_east_out;
  logic [23:0] ring_west_out;
  logic [3:0] scan_out;

  vrc_pipe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pipe_id(2'd2),
    .in_valid(in_valid),
    .in_flush(in_flush),
    .in_voxel(in_voxel),
    .in_flags(in_flags),
    .in_wx(8'd0),
    .in_wy(8'd0),
    .in_wz(in_wz),
    .ring_east_in(12'd0),
    .ring_east_out(ring_east_out),
    .ring_west_in(24'd0),
    .ring_west_out(ring_west_out),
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
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // Reporting
  string test_name = "release";
  int errors = 0;

  function automatic void note(string text);
    $display("[%10.3f us] %s", $realtime / 1000.0, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("[%10.3f us] ERROR %s", $realtime / 1000.0, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, WATCHDOG_NS / 1000.0));
    $display("BENCH FAIL");
    $finish;
  end

  // Voxel of ray r in slice z
  function automatic logic [11:0] voxel(int ray, int z);
    logic [31:0] h;
    h = 32'(ray) * 32'h9E37_79B1 + 32'(z) * 32'h85EB_CA77 + 32'h2545_F491;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    return h[27:16];
  endfunction

  // Stimulus changes at the falling edge, away from the sampling edge
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_flush = 1'b0;
      drain_req = 1'b0;
      tbl_write = 1'b0;
      tbl_read = 1'b0;
      bist_start = 1'b0;
    end
  endtask

  // Reset, then stop at the falling edge before the partition's first sampling edge
  // The pin rises just after an edge, as the top's synchronizer output does. In operation the release register
  // takes the next edge, which must stay idle, and the partition samples from the one after. In test mode the
  // register is bypassed and the partition samples on the next edge.
  task automatic reset_to_first_edge();
    rst_n = 1'b0;
    idle(8);
    @(posedge clk);
    #(clk_period_ns / 8.0);
    rst_n = 1'b1;
    if (!test_mode)
      idle(1);
    @(negedge clk);
  endtask

  // Write a class table word on the first edge and read it back
  task automatic table_on_first_edge(logic [8:0] address, logic [31:0] word);
    int cycles;
    reset_to_first_edge();
    tbl_write = 1'b1;
    tbl_select = 1'b0;
    tbl_addr = address;
    tbl_wdata = word;
    idle(2);
    tbl_read = 1'b1;
    idle(1);
    cycles = 0;
    while (!tbl_rvalid && cycles < 16) begin
      @(negedge clk);
      cycles++;
    end
    if (!tbl_rvalid)
      fail($sformatf("table: no read data within 16 cycles of the read of word %0d", address));
    else if (tbl_rdata != word)
      fail($sformatf("table: word %0d reads %08x, written %08x on the first edge", address, tbl_rdata, word));
    else
      note($sformatf("table: word %0d written on the first edge reads back %08x", address, tbl_rdata));
  endtask

  // Request a drain on the first edge and wait for its answer
  task automatic drain_on_first_edge();
    int cycles;
    reset_to_first_edge();
    drain_req = 1'b1;
    drain_ray = 9'd5;
    idle(1);
    cycles = 0;
    while (!drain_valid && cycles < DRAIN_LATENCY + 4) begin
      @(negedge clk);
      cycles++;
    end
    if (!drain_valid)
      fail("drain: no answer to a request on the first edge");
    else
      note($sformatf("drain: request on the first edge answered after %0d cycles", cycles + 1));
    idle(4);
  endtask

  // Wait for the end of BIST and check its result
  task automatic finish_bist(string what);
    int cycles;
    cycles = 0;
    while (bist_busy && cycles < BIST_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    note($sformatf("bist %s: busy for %0d more cycles, bist_fail %05b", what, cycles, bist_fail));
    if (bist_busy)
      fail($sformatf("bist %s: bist_busy still high", what));
    if (bist_fail != '0)
      fail($sformatf("bist %s: bist_fail %05b, expected 00000", what, bist_fail));
  endtask

  // Start BIST on the first edge and run it to the end
  task automatic bist_on_first_edge();
    reset_to_first_edge();
    bist_start = 1'b1;
    idle(1);
    if (!bist_busy)
      fail("bist: a start on the first edge left bist_busy low");
    finish_bist("started on the first edge");
  endtask

  task automatic first_edge_transfers();
    table_on_first_edge(9'd17, 32'hA5C3_0F96);
    table_on_first_edge(9'd200, 32'h5A3C_F069);
    drain_on_first_edge();
    bist_on_first_edge();
  endtask

  // Send one beam of a single-slice section
  task automatic send_beam(int ray);
    @(negedge clk);
    in_valid = 1'b1;
    in_flush = 1'b0;
    in_voxel = voxel(ray, 0);
    in_wz = 8'h80;
    in_flags = '0;
    in_flags[FLAG_FIRST_COLUMN] = ray % SECTION_WIDTH == 0;
    in_flags[FLAG_LAST_COLUMN] = ray % SECTION_WIDTH == SECTION_WIDTH - 1;
    in_flags[FLAG_FIRST_GROUP] = ray / SECTION_WIDTH == 0;
    in_flags[FLAG_LAST_GROUP] = ray / SECTION_WIDTH == ROW_GROUPS - 1;
    in_flags[FLAG_FIRST_SLICE] = 1'b1;
    in_flags[FLAG_LAST_SLICE] = 1'b1;
  endtask

  // Drain every ray in order
  logic [63:0] drained [RAYS_PER_PIPE];
  int drained_count;

  always @(posedge clk) begin
    if (drain_valid && drained_count < RAYS_PER_PIPE) begin
      drained[drained_count] <= drain_data;
      drained_count <= drained_count + 1;
    end
  end

  task automatic drain_all();
    drained_count = 0;
    for (int ray = 0; ray < RAYS_PER_PIPE; ray++) begin
      @(negedge clk);
      drain_req = 1'b1;
      drain_ray = 9'(ray);
    end
    idle(DRAIN_LATENCY + 4);
    if (drained_count != RAYS_PER_PIPE)
      fail($sformatf("drain returned %0d of %0d rays", drained_count, RAYS_PER_PIPE));
  endtask

  // Final march pattern of word a, as BIST leaves it in both accumulators
  function automatic logic [31:0] bist_final_word(logic [8:0] address);
    return {address[4:0], ~address, address, ~address};
  endfunction

  function automatic bit holds_pattern(int ray);
    return drained[ray] == {bist_final_word(9'(ray)), bist_final_word(9'(ray))};
  endfunction

  // Reset pulse between two edges in test mode, during the first slice
  // With the release register bypassed no clock edge falls inside the reset, so every register must be cleared
  // by the pulse alone. A register that is not would carry a sample in flight past the reset and write it.
  task automatic pulse_in_test_mode();
    int sent;
    int written;
    int first_kept;
    reset_to_first_edge();
    bist_start = 1'b1;
    idle(1);
    finish_bist("before the stream");
    sent = 200;
    for (int ray = 0; ray < sent; ray++)
      send_beam(ray);
    @(posedge clk);
    #(1.0);
    rst_n = 1'b0;
    #(1.0);
    rst_n = 1'b1;
    idle(PIPE_DEPTH + SECTION_WIDTH + 20);
    drain_all();

    // Count the write that would have landed at the edge after the pulse as cut
    written = sent - WRITE_DELAY - 1;
    first_kept = -1;
    for (int ray = 0; ray < RAYS_PER_PIPE; ray++)
      if (holds_pattern(ray) && first_kept < 0)
        first_kept = ray;
    note($sformatf("pulse: %0d beams sent, pattern kept from ray %0d, expected from ray %0d", sent, first_kept,
                   written));
    for (int ray = 0; ray < RAYS_PER_PIPE; ray++) begin
      if (ray < written && holds_pattern(ray))
        fail($sformatf("ray %0d was not written before the pulse", ray));
      if (ray >= written && !holds_pattern(ray))
        fail($sformatf("ray %0d written after the pulse: %016x", ray, drained[ray]));
    end
  endtask

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s, clk %0.3f ns", test_name, clk_period_ns));
    case (test_name)
      "release": begin
        test_mode = 1'b0;
        first_edge_transfers();
      end
      "bypass": begin
        test_mode = 1'b1;
        first_edge_transfers();
      end
      "pulse": begin
        test_mode = 1'b1;
        pulse_in_test_mode();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
