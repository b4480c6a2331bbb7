// Register port read data and main-reset testbench

module vrc_core_port_tb;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real HOST_DELAY_NS = 1.0;
  localparam real SAMPLE_NS = 0.5;
  localparam real MAIN_RESET_NS = 100.0;
  localparam real WATCHDOG_NS = 1_000_000.0;
  localparam int TIMEOUT_EDGES = 400;
  localparam int SETTLE_EDGES = 12;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h003;
  localparam logic [11:0] ADDR_GEOMETRY = 12'h004;
  localparam logic [11:0] ADDR_SHEAR_X = 12'h00A;
  localparam logic [11:0] ADDR_SHEAR_Y = 12'h00B;
  localparam logic [11:0] ADDR_TABLE_PIPE = 12'h00D;
  localparam logic [11:0] ADDR_CLASS_TABLE = 12'h400;
  localparam logic [11:0] ADDR_REFL_MAP = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h5652_4301;
  localparam logic [31:0] GEOMETRY_VALUE = 32'h0000_4020;

  // Clocks
  real clk_period_ns = 8.333;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start the register clock off the main clock's edges
  initial begin
    #(3.1);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Design under test
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic vox_ready;
  logic pix_valid;
  logic [31:0] pix_data;
  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic [18:0] scan_out;

  vrc_core dut (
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

  // Reporting
  string test_name = "hold";
  int errors = 0;
  bit checks_on = 1'b0;

  function automatic void note(string text);
    $display("[%10.3f us] %s", $realtime / 1000.0, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("[%10.3f us] ERROR %s", $realtime / 1000.0, text);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL");
    $error("watchdog: test %s still running", test_name);
    $finish;
  end

  // Random numbers, reproducible from +seed
  logic [31:0] rng_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // Port monitor, sampled just after each cfg_clk edge and before the host acts
  int cfg_edge = 0;
  realtime edge_time = 0.0;
  logic seen_req = 1'b0;
  logic seen_ack = 1'b0;
  logic [31:0] seen_rdata = '0;
  int request_edge = 0;
  realtime request_time = 0.0;
  int release_edge = 0;
  int ack_edge = 0;
  realtime ack_time = 0.0;
  int acks = 0;
  bit request_table_read = 1'b0;
  bit request_timed = 1'b0;
  int reset_edge = -1000;
  int up_edge = -1000;
  realtime reset_assert_time = -1000.0;
  realtime reset_release_time = -1000.0;
  bit withheld = 1'b0;
  int withheld_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_edge++;
    edge_time = $realtime;
    #(SAMPLE_NS);
    check_edge();
  end

  task automatic check_edge();
    bit rose = cfg_ack && !seen_ack;
    bit fell = !cfg_ack && seen_ack;
    int count;

    if (checks_on && $isunknown({cfg_ack, cfg_rdata}))
      fail($sformatf("cfg_ack %b or cfg_rdata %h unknown", cfg_ack, cfg_rdata));
    if (checks_on && !cfg_rst_n && (cfg_ack || cfg_rdata != 0))
      fail($sformatf("cfg_ack %b cfg_rdata %08x in cfg_rst_n", cfg_ack, cfg_rdata));

    if (checks_on && cfg_rst_n) begin
      // Read data moves only with a rising acknowledge, or at an edge after the main reset's assertion that
      // withholds the acknowledge of a pending access, which must then be acknowledged with 0
      if (cfg_rdata !== seen_rdata && !rose) begin
        if (!rst_n && cfg_req && seen_req && !cfg_ack && edge_time > reset_assert_time) begin
          withheld = 1'b1;
          withheld_edges++;
        end else begin
          fail($sformatf("cfg_rdata changed from %08x to %08x at edge %0d, where cfg_ack %b did not rise",
                         seen_rdata, cfg_rdata, cfg_edge, cfg_ack));
        end
      end
      if (rose && withheld && cfg_rdata !== 32'd0)
        fail($sformatf("withheld acknowledge at edge %0d carries %08x, expected 0", cfg_edge, cfg_rdata));
      if (rose)
        withheld = 1'b0;

      // Track the request
      if (cfg_req && !seen_req) begin
        request_edge = cfg_edge;
        request_time = edge_time;
        acks = 0;
        request_table_read = !cfg_we && (cfg_addr[11:8] inside {4'h4, 4'h8, 4'h9});
        request_timed = rst_n && cfg_edge > up_edge + SETTLE_EDGES;
      end
      if (!cfg_req && seen_req)
        release_edge = cfg_edge;

      // Check the acknowledge against the request
      if (rose) begin
        acks++;
        ack_edge = cfg_edge;
        ack_time = edge_time;
        if (!cfg_req)
          fail($sformatf("cfg_ack rose at edge %0d with cfg_req low", cfg_edge));
        if (acks > 1)
          fail($sformatf("access to %03x acknowledged %0d times", cfg_addr, acks));
        count = cfg_edge - request_edge;
        if (request_timed && reset_edge < request_edge) begin
          if (request_table_read && count != 8)
            fail($sformatf("table read of %03x acknowledged at edge %0d, expected 8", cfg_addr, count));
          if (!request_table_read && count != 5 && count != 6)
            fail($sformatf("access to %03x acknowledged at edge %0d, expected 5 or 6", cfg_addr, count));
        end
      end
      if (fell && seen_req)
        fail($sformatf("cfg_ack fell at edge %0d with cfg_req sampled high at the edge before", cfg_edge));
      else if (fell && cfg_edge != release_edge + 1)
        fail($sformatf("cfg_ack fell %0d edges after cfg_req was sampled low, expected 1", cfg_edge - release_edge));
      if (cfg_ack && seen_ack && !seen_req)
        fail($sformatf("cfg_ack still high at edge %0d, one after cfg_req was sampled low", cfg_edge));
    end

    seen_req = cfg_req;
    seen_ack = cfg_ack;
    seen_rdata = cfg_rdata;
  endtask

  // Catch read data that moves between edges
  always @(cfg_rdata)
    if (checks_on && cfg_rst_n && !cfg_clk)
      fail($sformatf("cfg_rdata changed to %08x while cfg_clk was low", cfg_rdata));

  always @(negedge cfg_clk)
    if (checks_on && cfg_rst_n && cfg_rdata !== seen_rdata)
      fail($sformatf("cfg_rdata changed from %08x to %08x after edge %0d", seen_rdata, cfg_rdata, cfg_edge));

  // Name an access without the padding that a conditional on string literals adds
  function automatic string kind(logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Host
  event request_raised;
  event ack_seen;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        input int hold_edges, output logic [31:0] rdata);
    int waited = 0;
    rdata = '0;

    // Wait for the previous acknowledge to fall
    do begin
      @(posedge cfg_clk);
      #(HOST_DELAY_NS);
      waited++;
    end while (cfg_ack && waited < TIMEOUT_EDGES);
    if (cfg_ack) begin
      fail($sformatf("cfg_ack high before the access to %03x", address));
      return;
    end

    // Raise the request and wait for the acknowledge
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    ->request_raised;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #(HOST_DELAY_NS);
      waited++;
    end while (!cfg_ack && waited < TIMEOUT_EDGES);
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for the %s of %03x", kind(write), address));
      cfg_req = 1'b0;
      return;
    end
    rdata = cfg_rdata;
    ->ack_seen;

    // Keep the request up as a slow host would
    repeat (hold_edges) begin
      @(posedge cfg_clk);
      #(HOST_DELAY_NS);
    end

    // Release the request and wait for the acknowledge to fall
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #(HOST_DELAY_NS);
      waited++;
    end while (cfg_ack && waited < TIMEOUT_EDGES);
    if (cfg_ack)
      fail($sformatf("cfg_ack stuck high after the access to %03x", address));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    access(1'b1, address, data, 0, rdata);
    if (rdata != 0)
      fail($sformatf("write of %03x returned cfg_rdata %08x", address, rdata));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] rdata;
    access(1'b0, address, '0, 0, rdata);
    if (rdata != expected)
      fail($sformatf("%s: %03x reads %08x, expected %08x", what, address, rdata, expected));
  endtask

  // Resets
  task automatic power_on_reset();
    #(1.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(60.0);
    checks_on = 1'b1;
    #(139.0);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    up_edge = cfg_edge;
    repeat (SETTLE_EDGES) @(posedge cfg_clk);
  endtask

  task automatic pulse_main_reset();
    rst_n = 1'b0;
    reset_assert_time = $realtime;
    reset_edge = cfg_edge;
    #(MAIN_RESET_NS);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    up_edge = cfg_edge;
  endtask

  // Register model for the hold run
  logic [31:0] rw_value [16];
  logic [31:0] class_value [256];
  logic [31:0] refl_value [512];
  bit class_written [256];
  bit refl_written [512];
  bit class_valid = 1'b0;
  bit refl_valid = 1'b0;

  function automatic logic [31:0] rw_mask(logic [3:0] index);
    case (index)
      4'h8: return 32'h0000_07FF;
      4'h9: return 32'h0000_03FF;
      4'hA, 4'hB: return 32'h0000_FFFF;
      4'hC: return 32'h0000_00FF;
      4'hD: return 32'h0000_0003;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] address);
    if (address[11:8] == 4'h4)
      return class_value[address[7:0]];
    if (address[11:9] == 3'b100)
      return refl_value[address[8:0]];
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_STATUS: return {26'd0, refl_valid, class_valid, 4'd0};
      ADDR_GEOMETRY: return GEOMETRY_VALUE;
      default: return rw_value[address[3:0]] & rw_mask(address[3:0]);
    endcase
  endfunction

  task automatic model_write(logic [11:0] address, logic [31:0] data);
    if (address[11:8] == 4'h4) begin
      class_value[address[7:0]] = data;
      class_written[address[7:0]] = 1'b1;
      class_valid |= address[7:0] == 8'hFF;
    end else if (address[11:9] == 3'b100) begin
      refl_value[address[8:0]] = data;
      refl_written[address[8:0]] = 1'b1;
      refl_valid |= address[8:0] == 9'h1FF;
    end else if (address[11:4] == 0 && rw_mask(address[3:0]) != 0) begin
      rw_value[address[3:0]] = data;
    end
  endtask

  // Pick one access of the mix, never a start in CTRL
  task automatic random_access(output logic write, output logic [11:0] address, output logic [31:0] data);
    logic [31:0] pick = random32();
    logic [11:0] unlisted [6] = '{12'h005, 12'h00E, 12'h3FF, 12'h500, 12'hA00, 12'hFFF};
    logic [11:0] read_only [3] = '{ADDR_ID, ADDR_STATUS, ADDR_GEOMETRY};
    data = random32();
    write = 1'b0;
    case (pick[3:0])
      0, 1: address = ADDR_ID;
      2: address = ADDR_STATUS;
      3: address = ADDR_GEOMETRY;
      4: address = ADDR_TABLE_PIPE;
      5, 6: begin
        address = 12'h008 + 12'(pick[8:4] % 6);
        write = pick[9];
      end
      7, 8: begin
        address = ADDR_CLASS_TABLE + 12'(pick[15:8]);
        write = pick[4] || !class_written[pick[15:8]];
      end
      9, 10: begin
        address = ADDR_REFL_MAP + 12'(pick[16:8]);
        write = pick[4] || !refl_written[pick[16:8]];
      end
      11: address = pick[4] ? ADDR_BIST_RESULT : ADDR_CTRL;
      12: address = unlisted[pick[7:4] % 6];
      13: begin
        address = unlisted[pick[7:4] % 6];
        write = 1'b1;
      end
      14: begin
        address = read_only[pick[7:4] % 3];
        write = 1'b1;
      end
      default: begin
        address = ADDR_CTRL;
        data = 32'h4;
        write = 1'b1;
      end
    endcase
  endtask

  task automatic run_hold();
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    int reads = 0;

    note("hold: reset values");
    foreach (rw_value[i])
      rw_value[i] = '0;
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    read_expect(ADDR_GEOMETRY, GEOMETRY_VALUE, "GEOMETRY");
    read_expect(ADDR_BIST_RESULT, 32'h0, "BIST_RESULT after reset");
    for (int index = 8; index <= 13; index++)
      read_expect(12'(index), 32'h0, "RW register after reset");

    for (int step = 1; step <= 600; step++) begin
      // Write both last table entries halfway, so that STATUS shows the valid flags
      if (step == 300) begin
        note("hold: last entries of both tables");
        write_register(ADDR_CLASS_TABLE + 12'hFF, 32'hC1A5_50FF);
        model_write(ADDR_CLASS_TABLE + 12'hFF, 32'hC1A5_50FF);
        write_register(ADDR_REFL_MAP + 12'h1FF, 32'h5EF1_01FF);
        model_write(ADDR_REFL_MAP + 12'h1FF, 32'h5EF1_01FF);
        read_expect(ADDR_STATUS, 32'h30, "STATUS with both tables valid");
      end

      random_access(write, address, data);
      if (write) begin
        write_register(address, data);
        model_write(address, data);
      end else begin
        read_expect(address, model_read(address), "hold");
        reads++;
      end
      if (step % 50 == 0)
        note($sformatf("hold: %0d accesses, %0d reads checked", step, reads));
    end
  endtask

  // Access across a main reset
  task automatic run_reset_main();
    int case_number = 0;

    for (int operation = 0; operation < 2; operation++) begin
      for (real offset = 0.5; offset <= 180.0; offset += 7.0) begin
        logic write = operation == 1;
        logic [11:0] address = write ? ADDR_SHEAR_X : ADDR_ID;
        logic [31:0] value = 32'h0000_5A00 + 32'(case_number);
        logic [31:0] rdata;
        logic [31:0] expected_rdata;
        logic [31:0] expected_shear = '0;
        string outcome;

        case_number++;
        fork
          access(write, address, value, 0, rdata);
          begin
            @(request_raised);
            #(offset);
            pulse_main_reset();
          end
        join
        if (acks != 1)
          fail($sformatf("access across rst_n at %0.1f ns acknowledged %0d times", offset, acks));

        // Sort by where the acknowledge and the start edge fall against the assertion
        expected_rdata = write ? 32'h0 : ID_VALUE;
        if (ack_time < reset_assert_time) begin
          outcome = "acknowledged before the assertion";
        end else if (request_time + CFG_PERIOD_NS < reset_assert_time) begin
          outcome = "pending, acknowledged in reset";
          expected_rdata = '0;
          if (ack_edge - reset_edge > 3)
            fail($sformatf("pending access acknowledged at edge %0d after rst_n fell, expected 3 at most",
                           ack_edge - reset_edge));
          if (ack_time > reset_release_time)
            fail($sformatf("pending access acknowledged after rst_n rose, at %0.1f ns", ack_time));
        end else begin
          outcome = "waiting, performed after the reset";
          if (write)
            expected_shear = value;
          if (ack_time < reset_release_time)
            fail($sformatf("waiting access acknowledged at %0.1f ns, while rst_n was low", ack_time));
          else if (ack_edge - up_edge > 10)
            fail($sformatf("waiting access acknowledged at edge %0d after rst_n rose, expected 10 at most",
                           ack_edge - up_edge));
        end
        note($sformatf("reset_main: %s of %03x, rst_n at %5.1f ns: %s, cfg_rdata %08x", kind(write), address,
                       offset, outcome, rdata));
        if (rdata != expected_rdata)
          fail($sformatf("%s across rst_n at %0.1f ns returned %08x, expected %08x", kind(write),
                         offset, rdata, expected_rdata));

        // Check the trace and the next accesses
        read_expect(ADDR_SHEAR_X, expected_shear, $sformatf("SHEAR_X after rst_n at %0.1f ns", offset));
        read_expect(ADDR_ID, ID_VALUE, "ID after the case");
        write_register(ADDR_SHEAR_Y, 32'h0000_C300 + 32'(case_number));
        read_expect(ADDR_SHEAR_Y, 32'h0000_C300 + 32'(case_number), "SHEAR_Y after the case");
        read_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n");
      end
    end
  endtask

  // Main reset while the acknowledge is held high
  task automatic run_reset_held();
    int case_number = 0;
    real delays [4] = '{0.5, 8.5, 16.5, 30.5};

    for (int operation = 0; operation < 4; operation++) begin
      for (int slow = 0; slow < 2; slow++) begin
        foreach (delays[k]) begin
          logic write = operation == 3;
          logic [11:0] address;
          logic [31:0] expected;
          logic [31:0] rdata;
          logic [31:0] shear = 32'h0000_6100 + 32'(case_number);
          logic [31:0] entry = 32'hE000_0000 + 32'(case_number);
          int hold_edges = slow ? 12 : 2;
          string order = "in";

          // Load values that the reset will clear
          case_number++;
          write_register(ADDR_SHEAR_X, shear);
          write_register(ADDR_CLASS_TABLE + 12'd37, entry);
          write_register(ADDR_TABLE_PIPE, 32'(k));
          read_expect(ADDR_ID, ID_VALUE, "ID before the case");
          case (operation)
            0: begin
              address = ADDR_SHEAR_X;
              expected = shear;
            end
            1: begin
              address = ADDR_CLASS_TABLE + 12'd37;
              expected = entry;
            end
            2: begin
              address = ADDR_TABLE_PIPE;
              expected = 32'(k);
            end
            default: begin
              address = ADDR_SHEAR_Y;
              expected = '0;
            end
          endcase

          if (slow)
            order = "after";
          fork
            access(write, address, 32'h0000_7700, hold_edges, rdata);
            begin
              @(ack_seen);
              #(delays[k]);
              pulse_main_reset();
            end
          join
          note($sformatf("reset_held: %s of %03x, rst_n %4.1f ns after the acknowledge, cfg_req low %s the reset",
                         kind(write), address, HOST_DELAY_NS + delays[k], order));
          if (rdata != expected)
            fail($sformatf("access to %03x returned %08x, expected %08x", address, rdata, expected));
          if (cfg_rdata != expected)
            fail($sformatf("cfg_rdata %08x after cfg_ack fell, expected %08x held", cfg_rdata, expected));
          if (acks != 1)
            fail($sformatf("held access acknowledged %0d times", acks));

          // Check the next accesses
          read_expect(ADDR_SHEAR_X, 32'h0, "SHEAR_X after rst_n");
          read_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n");
          read_expect(ADDR_ID, ID_VALUE, "ID after the case");
        end
      end
    end
  endtask

  // Run the chosen test
  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      rng_state ^= 32'(seed) * 32'h9E37_79B9;
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period_ns));
    power_on_reset();

    case (test_name)
      "hold": run_hold();
      "reset_main": run_reset_main();
      "reset_held": run_reset_held();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d acknowledges withheld by a main reset", withheld_edges));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  end
endmodule
