// Partition reset check

module vrc_pipe_reset_check (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic in_valid,
  input  logic in_flush,
  input  logic tbl_write,
  input  logic tbl_read,
  input  logic drain_req,
  input  logic bist_start
);

  // Refuse transfers while the partition is in reset
  //
  // rst_n is the released reset, sampled before the edge, so the release edge itself must carry no transfer
  // because the registers that would take it are still cleared there. The edge after it may. Test mode bypasses
  // the release register and hands reset to the tester, so the checks are off there. Each property is a plain
  // expression rather than an implication, because Icarus cannot parse the implication operator.
  beam_in_reset: assert property (@(posedge clk) rst_n || test_mode || !in_valid);
  flush_in_reset: assert property (@(posedge clk) rst_n || test_mode || !in_flush);
  table_write_in_reset: assert property (@(posedge clk) rst_n || test_mode || !tbl_write);
  table_read_in_reset: assert property (@(posedge clk) rst_n || test_mode || !tbl_read);
  drain_in_reset: assert property (@(posedge clk) rst_n || test_mode || !drain_req);
  bist_start_in_reset: assert property (@(posedge clk) rst_n || test_mode || !bist_start);

endmodule
