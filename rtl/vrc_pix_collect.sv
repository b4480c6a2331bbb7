// Pixel collection

module vrc_pix_collect
  import vrc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      drain_start,
  output logic                      drain_done,

  output logic [3:0]                drain_req,
  output logic [RAY_BITS-1:0]       drain_ray,
  input  logic [3:0]                drain_valid,
  input  logic [3:0][4*ACC_BITS-1:0] drain_data,

  output logic                      pix_valid,
  input  logic                      pix_ready,
  output logic [31:0]               pix_data
);

  localparam int PIXELS = SECTION_WIDTH * SECTION_HEIGHT;
  localparam int INDEX_BITS = $clog2(PIXELS);
  localparam int COLUMN_BITS = $clog2(SECTION_WIDTH);

  // The FIFO covers the loop from a request to the release of its entry (request register, partition, return
  // register, FIFO write, output register, credit update), so the drain runs at one pixel per cycle.
  localparam int LOOP_CYCLES = DRAIN_LATENCY + 4;
  localparam int FIFO_DEPTH = 1 << $clog2(LOOP_CYCLES);
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  logic                          requesting;
  logic [INDEX_BITS-1:0]         request_index;
  logic [POINTER_BITS:0]         credits;
  logic                          issue;
  logic [1:0]                    request_pipe;
  logic [RAY_BITS-1:0]           request_ray;

  logic [3:0]                    return_valid;
  logic [3:0][31:0]              return_pixel;
  logic                          return_any;
  logic [31:0]                   return_merged;
  logic [INDEX_BITS-1:0]         return_index;

  logic [32:0]                   fifo [FIFO_DEPTH];
  logic [32:0]                   fifo_head;
  logic [POINTER_BITS:0]         write_pointer;
  logic [POINTER_BITS:0]         read_pointer;
  logic [POINTER_BITS-1:0]       write_index;
  logic [POINTER_BITS-1:0]       read_index;
  logic                          fifo_filled;
  logic                          load;
  logic                          pix_last;

  // Walk the section in raster order
  //
  // Pixel (x, y) is ray (y / 4) * W + x of pipeline y mod 4.
  assign issue = requesting & (credits != '0);
  assign request_pipe = request_index[COLUMN_BITS+1:COLUMN_BITS];
  assign request_ray = {request_index[INDEX_BITS-1:COLUMN_BITS+2], request_index[COLUMN_BITS-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      request_index <= '0;
    end else if (drain_start) begin
      requesting <= 1'b1;
      request_index <= '0;
    end else if (issue) begin
      request_index <= request_index + 1'b1;
      if (&request_index) begin
        requesting <= 1'b0;
      end
    end
  end

  // Send the read to the pipeline that owns the row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_req <= 4'd0;
      drain_ray <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        drain_req[p] <= issue & (request_pipe == 2'(p));
      end
      drain_ray <= request_ray;
    end
  end

  // Count free FIFO entries less the reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= (POINTER_BITS + 1)'(FIFO_DEPTH);
    end else if (issue & !load) begin
      credits <= credits - 1'b1;
    end else if (load & !issue) begin
      credits <= credits + 1'b1;
    end
  end

  // Register each partition's return and keep the upper byte of every channel
  for (genvar p = 0; p < 4; p++) begin : g_return
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_valid[p] <= 1'b0;
        return_pixel[p] <= 32'd0;
      end else begin
        return_valid[p] <= drain_valid[p];
        return_pixel[p] <= {drain_data[p][63:56], drain_data[p][47:40], drain_data[p][31:24], drain_data[p][15:8]};
      end
    end
  end

  // Merge the returns, of which at most one is valid
  always_comb begin
    return_merged = 32'd0;
    for (int p = 0; p < 4; p++) begin
      return_merged = return_merged | (return_pixel[p] & {32{return_valid[p]}});
    end
  end

  assign return_any = |return_valid;

  // Count returns to mark the last pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_index <= '0;
    end else if (drain_start) begin
      return_index <= '0;
    end else if (return_any) begin
      return_index <= return_index + 1'b1;
    end
  end

  // Write the FIFO
  //
  // The entries have no reset. An entry is read only after it has been written.
  assign write_index = write_pointer[POINTER_BITS-1:0];

  always_ff @(posedge clk) begin
    if (return_any) begin
      fifo[write_index] <= {&return_index, return_merged};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (return_any) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Move the oldest entry to the port register when it is free
  assign read_index = read_pointer[POINTER_BITS-1:0];
  assign fifo_head = fifo[read_index];
  assign fifo_filled = (write_pointer != read_pointer);
  assign load = fifo_filled & (!pix_valid | pix_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      pix_valid <= 1'b0;
      pix_last <= 1'b0;
      pix_data <= 32'd0;
    end else if (load) begin
      read_pointer <= read_pointer + 1'b1;
      pix_valid <= 1'b1;
      pix_last <= fifo_head[32];
      pix_data <= fifo_head[31:0];
    end else if (pix_ready) begin
      pix_valid <= 1'b0;
    end
  end

  // Report the transfer of the last pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= pix_valid & pix_ready & pix_last;
    end
  end

endmodule
