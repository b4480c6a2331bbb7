// Register port and register file

module vrc_cfg_port
  import vrc_pkg::*;
(
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  output logic                   frame_start,
  input  logic                   counts_ok,
  input  logic                   frame_busy,

  output logic                   tbl_write,
  output logic [3:0]             tbl_read,
  output logic                   tbl_select,
  output logic [8:0]             tbl_addr,
  output logic [31:0]            tbl_wdata,
  output logic                   reg_write,
  output logic                   reg_read,
  input  logic                   tbl_rvalid,
  input  logic [31:0]            tbl_rdata,

  output logic                   bist_start,
  input  logic                   bist_busy,
  input  logic [3:0][4:0]        bist_fail
);

  localparam logic [23:0] ID_VALUE = 24'h56_5243;
  localparam logic [7:0]  METAL_REVISION = 8'h01;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h003;
  localparam logic [11:0] ADDR_GEOMETRY = 12'h004;
  localparam logic [11:0] ADDR_SECTION_COUNT = 12'h008;
  localparam logic [11:0] ADDR_SLICE_COUNT = 12'h009;
  localparam logic [11:0] ADDR_SHEAR_X = 12'h00A;
  localparam logic [11:0] ADDR_SHEAR_Y = 12'h00B;
  localparam logic [11:0] ADDR_WEIGHT_Z = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_PIPE = 12'h00D;
  localparam logic [8:0]  CLASS_LAST = 9'h0FF;
  localparam logic [8:0]  REFL_LAST = 9'h1FF;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_EXEC,
    ACCESS_TABLE,
    ACCESS_ACK
  } access_state_t;

  // Register port side (cfg_clk)
  port_state_t   port_state;
  logic          request_in;
  logic          we_in;
  logic [11:0]   addr_in;
  logic [31:0]   wdata_in;
  logic          request_level;
  logic          hold_we;
  logic [11:0]   hold_addr;
  logic [31:0]   hold_wdata;
  logic          ack_seen;
  logic          main_up_seen;
  logic          port_start;
  logic          wait_settled;
  logic          access_taken;
  logic          reset_ack;

  // Main side (clk)
  access_state_t access_state;
  logic          request_seen;
  logic          ack_level;
  logic          main_up;
  logic          access_we;
  logic [11:0]   access_addr;
  logic [31:0]   access_wdata;
  logic [31:0]   read_hold;

  logic          select_ctrl;
  logic          select_class;
  logic          select_refl;
  logic          frame_reg;
  logic          write_table_pipe;
  logic          table_pipe_enable;
  logic          table_pipe_clk;

  logic [1:0]    table_pipe;
  logic          class_valid;
  logic          refl_valid;
  logic          access_err;
  logic          start_err;
  logic          bist_active;
  logic          bist_pending;
  logic          bist_done;
  logic [19:0]   bist_result;
  logic          bist_busy_q;
  logic [3:0][4:0] bist_fail_q;
  logic          return_valid_q;
  logic [31:0]   return_data_q;

  logic          exec;
  logic          busy;
  logic          frame_ok;
  logic          ctrl_write;
  logic          start_frame;
  logic          start_bist;
  logic          start_refused;
  logic          clear_errors;
  logic          table_access;
  logic          table_refused;
  logic [31:0]   status_value;
  logic [31:0]   register_value;
  logic [7:0]    revision;

  // Register the port inputs
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request_in <= 1'b0;
      we_in <= 1'b0;
      addr_in <= 12'd0;
      wdata_in <= 32'd0;
    end else begin
      request_in <= cfg_req;
      we_in <= cfg_we;
      addr_in <= cfg_addr;
      wdata_in <= cfg_wdata;
    end
  end

  // Synchronise the acknowledge and the main domain's state
  vrc_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(ack_level),
    .q(ack_seen)
  );

  // Follow the main domain's up flag
  //
  // Only the register port reset clears this synchroniser, so main_up_seen changes on cfg_clk edges alone. It
  // shows main_up as it stood two edges earlier.
  vrc_sync #(
    .WIDTH(1)
  ) u_main_up_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(main_up),
    .q(main_up_seen)
  );

  // Start an access only with both domains up and the previous acknowledge returned to zero
  assign port_start = (port_state == PORT_IDLE) & request_in & main_up_seen & !ack_seen;

  // Note whether the main domain was up after the access started
  //
  // main_up_seen is two edges old, so a main reset that asserts just before the start edge still finds the port
  // starting. From the second edge after the start edge on, main_up_seen shows main_up at or after the start
  // edge, and access_taken is set once the main domain may have taken the request.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      wait_settled <= 1'b0;
      access_taken <= 1'b0;
    end else begin
      wait_settled <= (port_state == PORT_WAIT);
      if (port_start) begin
        access_taken <= 1'b0;
      end else if ((port_state == PORT_WAIT) & wait_settled & main_up_seen) begin
        access_taken <= 1'b1;
      end
    end
  end

  assign reset_ack = !main_up_seen & access_taken;

  // Run the four-phase handshake
  //
  // A main reset that the port sees during a taken access completes the access here with zero data. One that
  // met the start edge withdraws the request unacknowledged, and the access starts again once the port sees
  // the main domain up. Either way the request level falls while the main side, held in reset for longer than
  // this takes, cannot have seen it.
  //
  // cfg_ack alone samples the main reset, at the edge that would raise it, so that an acknowledge that the main
  // domain raised just before a reset is held back. The read data load at that edge either way, and a held-back
  // access is acknowledged with zero data once the port sees the main domain down. The host and this state
  // machine read cfg_ack one cfg_clk period later, so the whole word follows one decision.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_start) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (reset_ack) begin
            request_level <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= 32'd0;
            port_state <= PORT_DONE;
          end else if (!main_up_seen) begin
            request_level <= 1'b0;
            port_state <= PORT_IDLE;
          end else if (ack_seen) begin
            request_level <= 1'b0;
            cfg_ack <= rst_n;
            cfg_rdata <= read_hold;
            port_state <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          if (!cfg_ack) begin
            if (!main_up_seen) begin
              cfg_ack <= 1'b1;
              cfg_rdata <= 32'd0;
            end
          end else if (!request_in) begin
            cfg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Hold the access for the main side
  //
  // These registers have no reset, so a register port reset cannot change them while the main side samples
  // them. They load only when an access starts.
  always_ff @(posedge cfg_clk) begin
    if (port_start) begin
      hold_we <= we_in;
      hold_addr <= addr_in;
      hold_wdata <= wdata_in;
    end
  end

  // Synchronise the request
  vrc_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_level),
    .q(request_seen)
  );

  // Tell the register port side that the main domain is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_up <= 1'b0;
    end else begin
      main_up <= 1'b1;
    end
  end

  // Step the access once per request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      ack_level <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_seen) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          access_state <= ACCESS_EXEC;
        end
        ACCESS_EXEC: begin
          if (table_access & !table_refused & !access_we) begin
            access_state <= ACCESS_TABLE;
          end else begin
            ack_level <= 1'b1;
            access_state <= ACCESS_ACK;
          end
        end
        ACCESS_TABLE: begin
          if (return_valid_q) begin
            ack_level <= 1'b1;
            access_state <= ACCESS_ACK;
          end
        end
        ACCESS_ACK: begin
          if (!request_seen) begin
            ack_level <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Take the held access across once the request is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_we <= 1'b0;
      access_addr <= 12'd0;
      access_wdata <= 32'd0;
    end else if ((access_state == ACCESS_IDLE) & request_seen) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // Decode the address
  assign frame_reg = (access_addr >= ADDR_SECTION_COUNT) & (access_addr <= ADDR_WEIGHT_Z);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_ctrl <= 1'b0;
      select_class <= 1'b0;
      select_refl <= 1'b0;
      reg_write <= 1'b0;
      write_table_pipe <= 1'b0;
    end else begin
      select_ctrl <= (access_addr == ADDR_CTRL);
      select_class <= (access_addr[11:8] == 4'h4);
      select_refl <= (access_addr[11:9] == 3'b100);
      reg_write <= (access_state == ACCESS_DECODE) & access_we & frame_reg;
      write_table_pipe <= (access_state == ACCESS_DECODE) & access_we & (access_addr == ADDR_TABLE_PIPE);
    end
  end

  // Judge the access against the state of the core
  assign exec = (access_state == ACCESS_EXEC);
  assign busy = frame_busy | bist_active;
  assign frame_ok = !busy & class_valid & refl_valid & counts_ok;
  assign ctrl_write = exec & access_we & select_ctrl;
  assign start_frame = ctrl_write & access_wdata[0] & frame_ok;
  assign start_bist = ctrl_write & access_wdata[1] & !busy & !start_frame;
  assign start_refused = ctrl_write & ((access_wdata[0] & !frame_ok) | (access_wdata[1] & !start_bist));
  assign clear_errors = ctrl_write & access_wdata[2];
  assign table_access = select_class | select_refl;
  assign table_refused = busy;

  // Write TABLE_PIPE through its clock gate
  //
  // The gate is also open during reset. The register resets asynchronously, but a simulation that starts
  // with rst_n already low gives it no reset edge, and a clock edge is then needed to reset it.
  assign table_pipe_enable = write_table_pipe | !rst_n;

  vrc_clock_gate u_table_pipe_gate (
    .clk(clk),
    .enable(table_pipe_enable),
    .scan_en(scan_en),
    .gated_clk(table_pipe_clk)
  );

  always_ff @(posedge table_pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pipe <= 2'd0;
    end else begin
      table_pipe <= access_wdata[1:0];
    end
  end

  // Start a frame or a BIST run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      frame_start <= start_frame;
      bist_start <= start_bist;
    end
  end

  // Keep the error flags
  //
  // A clear acts before the refusals of the same write, so a refused start in a write that also clears leaves
  // START_ERR set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_err <= 1'b0;
      start_err <= 1'b0;
    end else if (exec) begin
      if (clear_errors) begin
        access_err <= 1'b0;
      end else if (table_access & table_refused) begin
        access_err <= 1'b1;
      end

      if (start_refused) begin
        start_err <= 1'b1;
      end else if (clear_errors) begin
        start_err <= 1'b0;
      end
    end
  end

  // Keep the table valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      refl_valid <= 1'b0;
    end else if (start_bist) begin
      class_valid <= 1'b0;
      refl_valid <= 1'b0;
    end else if (exec & access_we & !table_refused) begin
      if (select_class & (access_addr[8:0] == CLASS_LAST)) begin
        class_valid <= 1'b1;
      end
      if (select_refl & (access_addr[8:0] == REFL_LAST)) begin
        refl_valid <= 1'b1;
      end
    end
  end

  // Drive the shared table bus from the held access
  //
  // A class table address has bit 8 clear, so the low nine address bits serve both tables. The partitions and
  // the frame registers take the bus only with their own strobes.
  assign tbl_select = select_refl;
  assign tbl_addr = access_addr[8:0];
  assign tbl_wdata = access_wdata;

  // Read the frame registers for as long as the held access asks
  //
  // The answer comes back through the table return within the DECODE cycle, so read_hold takes it at EXEC
  // like any other register.
  assign reg_read = frame_reg & !access_we;

  // Strobe the table of every partition
  //
  // Writes go to all four copies, a read only to the copy that TABLE_PIPE names.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_write <= 1'b0;
      tbl_read <= 4'd0;
    end else begin
      tbl_write <= exec & table_access & !table_refused & access_we;
      for (int p = 0; p < 4; p++) begin
        tbl_read[p] <= exec & table_access & !table_refused & !access_we & (table_pipe == 2'(p));
      end
    end
  end

  // Register the merged table return and BIST state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
      return_data_q <= 32'd0;
      bist_busy_q <= 1'b0;
      bist_fail_q <= '0;
    end else begin
      return_valid_q <= tbl_rvalid;
      return_data_q <= tbl_rdata;
      bist_busy_q <= bist_busy;
      bist_fail_q <= bist_fail;
    end
  end

  // Follow a BIST run from its start until every partition has finished
  //
  // The run counts as active from the accepted start, before the partitions raise busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_pending <= 1'b0;
      bist_done <= 1'b0;
      bist_result <= 20'd0;
    end else if (start_bist) begin
      bist_active <= 1'b1;
      bist_pending <= 1'b1;
      bist_done <= 1'b0;
      bist_result <= 20'd0;
    end else if (bist_pending) begin
      if (bist_busy_q) begin
        bist_pending <= 1'b0;
      end
    end else if (bist_active & !bist_busy_q) begin
      bist_active <= 1'b0;
      bist_done <= 1'b1;
      bist_result <= bist_fail_q;
    end
  end

  // Select the value of a register read
  //
  // The frame registers sit beside the sequencer and answer through the table return.
  assign status_value = {
    24'd0,
    start_err,
    access_err,
    refl_valid,
    class_valid,
    |bist_result,
    bist_done,
    bist_active,
    frame_busy
  };

  vrc_metal_rev #(
    .VALUE(METAL_REVISION)
  ) u_metal_rev (
    .revision(revision)
  );

  always_comb begin
    case (access_addr)
      ADDR_ID: register_value = {ID_VALUE, revision};
      ADDR_STATUS: register_value = status_value;
      ADDR_BIST_RESULT: register_value = {12'd0, bist_result};
      ADDR_GEOMETRY: register_value = {16'd0, 8'(SECTION_HEIGHT), 8'(SECTION_WIDTH)};
      ADDR_SECTION_COUNT: register_value = return_data_q;
      ADDR_SLICE_COUNT: register_value = return_data_q;
      ADDR_SHEAR_X: register_value = return_data_q;
      ADDR_SHEAR_Y: register_value = return_data_q;
      ADDR_WEIGHT_Z: register_value = return_data_q;
      ADDR_TABLE_PIPE: register_value = {30'd0, table_pipe};
      default: register_value = 32'd0;
    endcase
  end

  // Hold the read data for the register port side
  //
  // No reset, for the same reason as the held access: the register port side may be sampling it when the
  // main domain is reset.
  always_ff @(posedge clk) begin
    if (exec) begin
      read_hold <= (access_we | table_access) ? 32'd0 : register_value;
    end else if ((access_state == ACCESS_TABLE) & return_valid_q) begin
      read_hold <= return_data_q;
    end
  end

endmodule
