// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_CORE
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL = 96;
  localparam realtime PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  reg [31:0] length [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:MAX_LENGTH+TAIL-1];
  int longest;
  int cycles;
  int errors;
  int compared;
  int seed;
  string lengths_file;

  // Shift mode: scan enabled, test mode on, resets held inactive by the tester
`ifdef LEVEL_CORE
  vrc_core dut (
    .clk(clk),
    .rst_n(1'b1),
    .vox_valid(1'b0),
    .vox_ready(),
    .vox_data(48'd0),
    .pix_valid(),
    .pix_ready(1'b0),
    .pix_data(),
    .cfg_clk(clk),
    .cfg_rst_n(1'b1),
    .cfg_req(1'b0),
    .cfg_ack(),
    .cfg_we(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  vrc_pipe dut (
    .clk(clk),
    .rst_n(1'b1),
    .pipe_id(2'd0),
    .in_valid(1'b0),
    .in_flush(1'b0),
    .in_voxel(12'd0),
    .in_flags(6'd0),
    .in_wx(8'd0),
    .in_wy(8'd0),
    .in_wz(8'd0),
    .ring_east_in(12'd0),
    .ring_east_out(),
    .ring_west_in(24'd0),
    .ring_west_out(),
    .drain_req(1'b0),
    .drain_ray(9'd0),
    .drain_valid(),
    .drain_data(),
    .tbl_write(1'b0),
    .tbl_read(1'b0),
    .tbl_select(1'b0),
    .tbl_addr(9'd0),
    .tbl_wdata(32'd0),
    .tbl_rvalid(),
    .tbl_rdata(),
    .bist_start(1'b0),
    .bist_busy(),
    .bist_fail(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    // Read the chain lengths
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL: no +lengths=FILE");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++)
      length[k] = 32'hxxxxxxxx;
    $readmemh(lengths_file, length);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(length[k]) || length[k] == 0 || length[k] > MAX_LENGTH) begin
        $display("FAIL: chain %0d has no usable length in %s", k, lengths_file);
        $finish;
      end
      if (length[k] > longest)
        longest = length[k];
    end
    cycles = longest + TAIL;
    $display("shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Draw a pattern for every chain, led by 0011 so that both values and both edges appear early
    seed = 7;
    for (int k = 0; k < CHAINS; k++)
      for (int t = 0; t < cycles; t++)
        pattern[k][t] = (t < 4) ? (t >= 2) : $random(seed);

    // Apply bit t before edge t and read the outputs after it, where chain k shows bit t - length + 1
    errors = 0;
    compared = 0;
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[k][t];
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k] - 1) begin
          compared++;
          if (scan_out[k] !== pattern[k][t - length[k] + 1]) begin
            errors++;
            if (errors <= 20)
              $display("shift: chain %0d after edge %0d gives %b, expected %b (bit %0d of the pattern)",
                       k, t, scan_out[k], pattern[k][t - length[k] + 1], t - length[k] + 1);
          end
        end
      end
      if (t % 256 == 255)
        $display("shift: %0d of %0d cycles, %0d mismatches", t + 1, cycles, errors);
    end

    for (int k = 0; k < CHAINS; k++)
      $display("shift: chain %2d, %4d flops, %4d bits compared", k, length[k], cycles - length[k] + 1);
    if (errors == 0 && compared > 0)
      $display("SHIFT PASS: %0d chains, %0d bits compared", CHAINS, compared);
    else
      $display("SHIFT FAIL: %0d of %0d bits wrong", errors, compared);
    $finish;
  end

endmodule
