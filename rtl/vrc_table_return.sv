// Table read-back merge

module vrc_table_return (
  input  logic [1:0]       tbl_rvalid,
  input  logic [1:0][31:0] tbl_rdata,
  input  logic [1:0]       bist_busy,

  input  logic             chain_valid,
  input  logic [31:0]      chain_data,
  input  logic             chain_busy,

  output logic             return_valid,
  output logic [31:0]      return_data,
  output logic             return_busy
);

  logic [1:0][31:0] answer;

  // Gate each partition's word with its own valid
  for (genvar p = 0; p < 2; p++) begin : g_answer
    assign answer[p] = tbl_rdata[p] & {32{tbl_rvalid[p]}};
  end

  // Merge with the chained return
  //
  // A plain OR is enough because at most one source answers at a time. The chained word must already be zero
  // while its valid is low.
  assign return_valid = chain_valid | (|tbl_rvalid);
  assign return_data = chain_data | answer[0] | answer[1];
  assign return_busy = chain_busy | (|bist_busy);

endmodule
