// Register port main-reset testbench

`timescale 1ns/1ps

module vrc_core_port_reset_tb;

  localparam realtime CFG_NS = 20.0;
  localparam realtime HOST_DELAY_NS = 1.0;
  localparam realtime ASSERT_LEAD_NS = 0.1;
  localparam realtime HOLD_MARGIN_NS = 0.05;
  localparam realtime RESET_NS = 100.0;
  localparam realtime WATCHDOG_NS = 400_000.0;
  localparam int ACK_TIMEOUT = 500;
  localparam int SETTLE_EDGES = 10;
  localparam int IDLE_EDGES = 50;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_SECTION_COUNT = 12'h008;
  localparam logic [11:0] ADDR_SLICE_COUNT = 12'h009;
  localparam logic [11:0] ADDR_SHEAR_X = 12'h00A;
  localparam logic [11:0] ADDR_SHEAR_Y = 12'h00B;
  localparam logic [11:0] ADDR_WEIGHT_Z = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_PIPE = 12'h00D;
  localparam logic [31:0] ID_VALUE = 32'h5652_4301;

  // Two values that differ in every SHEAR_X bit, one for the write cut by the reset and one after it
  localparam logic [31:0] SHEAR_CUT = 32'h0000_5A5A;
  localparam logic [31:0] SHEAR_AFTER = 32'h0000_A5A5;

  // Options
  int after = 2;
  string access_kind = "read";
  bit no_reset = 1'b0;
  string reset_kind = "asserted";
  string held_name = "none";
  logic [63:0] held_value = '0;

  // Clocks
  real clk_period_ns = 8.333;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start the register clock off the main clock's edges
  real cfg_start_ns = 3.1;

  initial begin
    void'($value$plusargs("cfg_start_ns=%f", cfg_start_ns));
    #(cfg_start_ns);
    forever #(CFG_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Design under test
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire vox_ready;
  wire pix_valid;
  wire [31:0] pix_data;
  wire [18:0] scan_out;

  vrc_core u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .vox_valid(1'b0),
    .vox_ready(vox_ready),
    .vox_data(48'd0),
    .pix_valid(pix_valid),
    .pix_ready(1'b1),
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

  // Verdict
  bit finished = 1'b0;

  task automatic stop(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("port reset: stopped at %0.1f ns", $realtime);
      $display("PORT RESET FAIL: %s", reason);
    end
    $finish;
  endtask

  // Watch the handshake
  //
  // The monitor follows the pins only, so it sees a second acknowledge within one request and an acknowledge
  // with no request whichever process of the bench is waiting at the time.
  bit monitoring = 1'b0;
  int acks_in_request = 0;
  logic rst_n_at_ack = 1'b1;
  realtime ack_ns = 0.0;

  always @(posedge cfg_req)
    acks_in_request = 0;

  always @(cfg_ack) begin
    if (monitoring) begin
      if (cfg_ack === 1'b1) begin
        if (cfg_req !== 1'b1)
          stop($sformatf("cfg_ack rose with no request at %0.1f ns", $realtime));
        acks_in_request++;
        if (acks_in_request > 1)
          stop($sformatf("the access to %03x was acknowledged %0d times", cfg_addr, acks_in_request));
        rst_n_at_ack = rst_n;
        ack_ns = $realtime;
      end else if (cfg_ack === 1'b0) begin
        if (cfg_req !== 1'b0)
          stop($sformatf("cfg_ack fell while cfg_req was high at %0.1f ns", $realtime));
      end else begin
        stop($sformatf("cfg_ack is %b at %0.1f ns", cfg_ack, $realtime));
      end
    end
  end

  // Host steps, each HOST_DELAY_NS after a cfg_clk edge
  task automatic next_edge();
    @(posedge cfg_clk);
    #(HOST_DELAY_NS);
  endtask

  task automatic wait_ack(input logic [11:0] address, input string when);
    int waited = 0;
    while (cfg_ack !== 1'b1) begin
      next_edge();
      if (++waited > ACK_TIMEOUT)
        stop($sformatf("no cfg_ack within %0d cfg_clk edges for the access to %03x %s", ACK_TIMEOUT, address, when));
    end
  endtask

  task automatic end_access(input logic [11:0] address);
    int waited = 0;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      next_edge();
      if (++waited > ACK_TIMEOUT)
        stop($sformatf("cfg_ack stays high after the access to %03x", address));
    end
  endtask

  task automatic start_access(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    next_edge();
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
  endtask

  // Four-phase access with the acknowledge awaited for ACK_TIMEOUT edges
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    start_access(write, address, wdata);
    wait_ack(address, "after the reset");
    rdata = cfg_rdata;
    end_access(address);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    $display("port reset: read %08x from %s (%03x)", data, name, address);
    if (data !== expected)
      stop($sformatf("%s (%03x) reads %08x, expected %08x", name, address, data, expected));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, input string name);
    logic [31:0] unused;
    access(1'b1, address, wdata, unused);
    $display("port reset: wrote %08x to %s (%03x)", wdata, name, address);
  endtask

  // Registers of the port on cfg_clk
  //
  // verify/port_reset.sh writes this file from the port's source into its build folder. Its force and deposit
  // tasks take the value from held_value.
  `include "port_reset_registers.svh"

  // Access cut by the main reset
  //
  // The request is raised after edge P, sampled at E1 = P + 1 and started at E2 = P + 2. rst_n falls
  // ASSERT_LEAD_NS before E = E2 + after + 1. With +no_reset, rst_n stays high and the run stops after recording
  // the registers just after E.
  //
  // The held register misses the reset at exactly the edge E. It is forced to its own value from just before E,
  // and HOLD_MARGIN_NS after E it is forced to reference_value, its value just after E in the same run without
  // the assertion, and released. A released variable keeps the forced value until it is assigned again.
  //
  // An enumerated register cannot be forced from a plain vector without a cast to its own type, which the
  // bench cannot name. It takes reference_value by $deposit just after E instead, so logic without a clock
  // sees the value of the reset for HOLD_MARGIN_NS. Wherever the held register changes just after E, no clk
  // edge may fall in that time.
  int held_index = -1;
  logic [63:0] reference_value;
  bit held_late;
  logic [63:0] before_values [REGISTER_COUNT];
  realtime clk_edge_ns = 0.0;

  always @(posedge clk)
    clk_edge_ns = $realtime;

  logic cut_write;
  logic [11:0] cut_address;
  logic [31:0] cut_wdata;
  logic [31:0] cut_data;
  logic [31:0] cut_rdata;

  task automatic cut_access();
    realtime start_ns;
    realtime assert_ns;
    realtime edge_ns;
    string allowed = "0 after E";
    bit ack_at_edge;
    cut_write = (access_kind == "write");
    cut_address = cut_write ? ADDR_SHEAR_X : ADDR_ID;
    cut_wdata = cut_write ? SHEAR_CUT : 32'd0;
    cut_data = cut_write ? 32'd0 : ID_VALUE;

    // Raise the request
    start_access(cut_write, cut_address, cut_wdata);
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    start_ns = $realtime;
    #(HOST_DELAY_NS);
    $display("port reset: %s of %03x started at %0.1f ns (E2), port_state %0d, request_level %b", access_kind,
             cut_address, start_ns, u_dut.u_cfg_port.port_state, u_dut.u_cfg_port.request_level);
    if (u_dut.u_cfg_port.request_level !== 1'b1)
      stop("precondition: E2 did not start the access");

    // Assert the main reset just before E
    #(start_ns + (after + 1) * CFG_NS - ASSERT_LEAD_NS - $realtime);
    for (int index = 0; index < REGISTER_COUNT; index++)
      before_values[index] = register_value(index);
    if (!no_reset)
      rst_n = 1'b0;
    assert_ns = $realtime;
    #(ASSERT_LEAD_NS - HOLD_MARGIN_NS);

    // Check the precondition and hold the register
    if (cfg_ack !== 1'b0)
      stop($sformatf("precondition: cfg_ack %b just before E, expected 0", cfg_ack));
    if (held_index >= 0) begin
      held_late = register_enum(held_index) || register_value(held_index) !== reference_value;
      held_value = register_value(held_index);
      if (!register_enum(held_index))
        force_register(held_index);
    end
    @(posedge cfg_clk);
    edge_ns = $realtime;
    #(HOLD_MARGIN_NS);
    if (held_index >= 0) begin
      held_value = reference_value;
      if (register_enum(held_index)) begin
        deposit_register(held_index);
      end else begin
        force_register(held_index);
        release_register(held_index);
      end
      if (held_late && clk_edge_ns > edge_ns)
        stop($sformatf("hold: a clk edge at %0.3f ns fell between E and the change of %s", clk_edge_ns, held_name));
    end
    #0;
    $display("port reset: rst_n %s at %0.1f ns, edge E at %0.1f ns, ack_seen %b, %s held at %0h", reset_kind,
             assert_ns, edge_ns, u_dut.u_cfg_port.ack_seen, held_name, held_value);
    if (edge_ns - assert_ns > ASSERT_LEAD_NS + 0.001 || edge_ns - start_ns < (after + 1) * CFG_NS - 0.001)
      stop($sformatf("hold: edge E at %0.3f ns is not the first edge after the assertion or not %0d edges after E2",
                     edge_ns, after + 1));
    if (held_index >= 0 && register_value(held_index) !== held_value)
      stop($sformatf("hold: %s reads %0h after E, expected the held %0h", held_name, register_value(held_index),
                     held_value));

    // Record every register around E
    for (int index = 0; index < REGISTER_COUNT; index++)
      $display("PORT RESET VALUE %s %0h %0h", register_name(index), before_values[index], register_value(index));
    if (no_reset) begin
      finished = 1'b1;
      $display("PORT RESET REFERENCE: %0d registers recorded just after E without the assertion", REGISTER_COUNT);
      $finish;
    end

    // Take the acknowledge
    #(HOST_DELAY_NS - HOLD_MARGIN_NS);
    wait_ack(cut_address, "cut by the reset");
    cut_rdata = cfg_rdata;
    $display("port reset: %s of %03x acknowledged at %0.1f ns with %08x, rst_n %b at the acknowledge", access_kind,
             cut_address, ack_ns, cut_rdata, rst_n_at_ack);
    if (rst_n_at_ack !== 1'b0)
      stop($sformatf("the access to %03x cut by the reset was acknowledged after rst_n rose", cut_address));

    // An acknowledge at E may count its read data from before the assertion, which leads E by less than the
    // crossing delay, so it returns 0 or the access's own data. Every later acknowledge returns 0. A held cfg_ack
    // rises HOLD_MARGIN_NS after E and counts as rising at E.
    ack_at_edge = ack_ns >= edge_ns && ack_ns <= edge_ns + HOLD_MARGIN_NS + 0.001;
    if (ack_at_edge)
      allowed = $sformatf("0 or %08x at E", cut_data);
    if (cut_rdata !== 32'd0 && !(ack_at_edge && cut_rdata === cut_data))
      stop($sformatf("the access to %03x cut by the reset returned %08x at %0.1f ns, expected %s", cut_address,
                     cut_rdata, ack_ns, allowed));
    end_access(cut_address);
  endtask

  // Release the main reset RESET_NS after its assertion
  always @(negedge rst_n) begin
    if (monitoring) begin
      #(RESET_NS);
      rst_n = 1'b1;
      $display("port reset: rst_n released at %0.1f ns", $realtime);
    end
  end

  initial begin
    void'($value$plusargs("after=%d", after));
    void'($value$plusargs("access=%s", access_kind));
    no_reset = $test$plusargs("no_reset");
    if (no_reset)
      reset_kind = "kept high";
    void'($value$plusargs("hold=%s", held_name));
    #0;
    $display("port reset: %s held, %s cut %0d edges after its start, rst_n %s, cfg_clk from %0.1f ns, clk %0.3f ns",
             held_name, access_kind, after, reset_kind, cfg_start_ns, clk_period_ns);
    if (access_kind != "read" && access_kind != "write")
      stop($sformatf("setup: +access=%s, expected read or write", access_kind));
    if (after < 0)
      stop($sformatf("setup: +after=%0d, expected 0 or more", after));

    // Find the held register
    if (held_name != "none") begin
      for (int index = 0; index < REGISTER_COUNT; index++)
        if (register_name(index) == held_name)
          held_index = index;
      if (held_index < 0)
        stop($sformatf("setup: +hold=%s names no register of the port", held_name));
      if (no_reset)
        stop("setup: +hold and +no_reset together");
      if (!$value$plusargs("hold_value=%h", reference_value))
        stop($sformatf("setup: +hold=%s without +hold_value", held_name));
    end

    // Reset both domains and let them settle
    #2.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (SETTLE_EDGES)
      @(posedge cfg_clk);
    monitoring = 1'b1;

    // Read ID with both domains up
    check_read(ADDR_ID, ID_VALUE, "ID");

    // Cut an access with the main reset
    cut_access();
    wait (rst_n === 1'b1);
    repeat (SETTLE_EDGES)
      @(posedge cfg_clk);

    // Check that no access was repeated or mixed
    check_read(ADDR_ID, ID_VALUE, "ID");
    check_read(ADDR_SHEAR_X, 32'd0, "SHEAR_X");
    check_read(ADDR_SECTION_COUNT, 32'd0, "SECTION_COUNT");
    check_read(ADDR_SLICE_COUNT, 32'd0, "SLICE_COUNT");
    check_read(ADDR_SHEAR_Y, 32'd0, "SHEAR_Y");
    check_read(ADDR_WEIGHT_Z, 32'd0, "WEIGHT_Z");
    check_read(ADDR_TABLE_PIPE, 32'd0, "TABLE_PIPE");

    // Write and read back after the reset
    write(ADDR_SHEAR_X, SHEAR_AFTER, "SHEAR_X");
    check_read(ADDR_SHEAR_X, SHEAR_AFTER, "SHEAR_X");
    check_read(ADDR_STATUS, 32'd0, "STATUS");

    // Watch the idle port for a late acknowledge
    repeat (IDLE_EDGES)
      @(posedge cfg_clk);
    finished = 1'b1;
    $display("PORT RESET PASS: %s held, %s cut %0d edges after its start, acknowledged once in reset, %s",
             held_name, access_kind, after, "later accesses normal");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    stop("watchdog: the run did not finish");
  end

endmodule
