// Macro pin monitors for the BIST netlist run

`timescale 1ns/1ps

package bist_monitor_pkg;

  // The partition's bist_busy covers entry, march and exit. STATUS adds the start register before it and two
  // registers on the way back (vrc_core interface, section Memory BIST).
  localparam int BIST_CYCLES = 2061;
  localparam int PIPE_BIST_CYCLES = BIST_CYCLES - 3;
  localparam int NO_GAP = 1 << 30;

  // Main reset, as the top's rst_n port sees it
  bit main_reset_low = 1'b0;
  realtime main_assert_ns = -1.0;
  realtime main_release_ns = -1.0;
  int main_resets = 0;

  // Macro ports, by the order in which their monitors start
  int ports = 0;
  string port_name [int];
  int port_rises [int];
  int port_falls [int];
  int port_gap_before [int];
  int port_gap_after [int];
  int port_reset_edges [int];
  int port_reset_checks [int];
  int port_active_resets [int];

  // Partitions
  int pipes = 0;
  string pipe_name [int];
  int pipe_runs [int];
  int pipe_cut [int];
  int pipe_shortest [int];
  int pipe_longest [int];

  int violations = 0;

  function automatic void violation(string text);
    violations++;
    if (violations <= 40)
      $display("[%10.3f us] bist: VIOLATION %s", $realtime / 1000.0, text);
    else if (violations == 41)
      $display("[%10.3f us] bist: further violations are counted but not printed", $realtime / 1000.0);
  endfunction

  // True when rst_n was low at any time from a clock edge until now
  function automatic bit reset_since(realtime edge_ns);
    return main_reset_low || main_release_ns >= edge_ns;
  endfunction

  function automatic string gap_text(int gap);
    return gap == NO_GAP ? "-" : $sformatf("%0d", gap);
  endfunction

endpackage

// One port of one macro, sampled at its own clock pin
module bist_port_monitor #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic bist_en,
  input logic men,
  input logic bist_men
);
  import bist_monitor_pkg::*;

  int id;
  string name;
  bit started = 1'b0;
  logic last_bist_en = 1'b0;
  logic last_active = 1'b0;
  realtime last_ns = 0.0;
  int idle = 0;
  bit awaiting = 1'b0;
  int since_edge = 0;

  initial begin
    id = ports;
    ports++;
    name = $sformatf("%m");
    name = {name.substr(0, name.len() - 18), " ", PORT};
    port_name[id] = name;
    port_rises[id] = 0;
    port_falls[id] = 0;
    port_gap_before[id] = NO_GAP;
    port_gap_after[id] = NO_GAP;
    port_reset_edges[id] = 0;
    port_reset_checks[id] = 0;
    port_active_resets[id] = 0;
  end

  // Values at the edge are those before it, which are what the macro takes
  always @(posedge clk) begin
    logic active;
    bit rising;
    active = men | bist_men;

    // Check every enable at the first edge after rst_n asserts
    if (main_assert_ns >= last_ns && main_assert_ns < $realtime) begin
      port_reset_checks[id]++;
      if (last_active)
        port_active_resets[id]++;
      if (men !== 1'b0 || bist_men !== 1'b0 || bist_en !== 1'b0)
        violation($sformatf("%s: MEN %b BIST_MEN %b BIST_EN %b at the first clock edge after rst_n asserted",
                            name, men, bist_men, bist_en));
    end

    // Check MEN and BIST_MEN at the edges on either side of a BIST_EN change
    if (started && bist_en !== last_bist_en) begin
      rising = bist_en === 1'b1;
      if (reset_since(last_ns)) begin
        port_reset_edges[id]++;
        $display("[%10.3f us] bist: %s BIST_EN %s with rst_n, not checked", $realtime / 1000.0, name,
                 rising ? "rose" : "fell");
      end else begin
        if (rising)
          port_rises[id]++;
        else
          port_falls[id]++;
        $display("[%10.3f us] bist: %s BIST_EN %s, enables %b before and %b after, idle %0d cycles before",
                 $realtime / 1000.0, name, rising ? "rose" : "fell", last_active, active, idle);
        if (last_active !== 1'b0 || active !== 1'b0 || $isunknown(bist_en))
          violation($sformatf("%s: BIST_EN %s with MEN or BIST_MEN high (%b before, %b after)", name,
                              rising ? "rose" : "fell", last_active, active));
        if (idle < port_gap_before[id])
          port_gap_before[id] = idle;
        awaiting = 1'b1;
        since_edge = 0;
      end
    end

    // Measure the idle cycles from an edge to the next enable
    if (reset_since(last_ns))
      awaiting = 1'b0;
    if (awaiting) begin
      if (active !== 1'b0) begin
        if (since_edge < port_gap_after[id])
          port_gap_after[id] = since_edge;
        awaiting = 1'b0;
      end else begin
        since_edge++;
      end
    end

    idle = active !== 1'b0 ? 0 : idle + 1;
    last_bist_en = bist_en;
    last_active = active;
    last_ns = $realtime;
    started = 1'b1;
  end

endmodule

// Length of every BIST run of one partition
module bist_busy_monitor (
  input logic clk,
  input logic bist_busy
);
  import bist_monitor_pkg::*;

  int id;
  string name;
  int cycles = 0;
  realtime last_ns = 0.0;

  initial begin
    id = pipes;
    pipes++;
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 16);
    pipe_name[id] = name;
    pipe_runs[id] = 0;
    pipe_cut[id] = 0;
    pipe_shortest[id] = 0;
    pipe_longest[id] = 0;
  end

  always @(posedge clk) begin
    if (bist_busy === 1'b1) begin
      cycles++;
    end else if (cycles > 0) begin
      if (reset_since(last_ns)) begin
        pipe_cut[id]++;
        $display("[%10.3f us] bist: %s bist_busy cut by rst_n after %0d cycles", $realtime / 1000.0, name, cycles);
      end else begin
        pipe_runs[id]++;
        if (pipe_runs[id] == 1 || cycles < pipe_shortest[id])
          pipe_shortest[id] = cycles;
        if (cycles > pipe_longest[id])
          pipe_longest[id] = cycles;
        $display("[%10.3f us] bist: %s bist_busy high for %0d cycles", $realtime / 1000.0, name, cycles);
        if (cycles != PIPE_BIST_CYCLES)
          violation($sformatf("%s: bist_busy high for %0d cycles, expected %0d", name, cycles, PIPE_BIST_CYCLES));
      end
      cycles = 0;
    end
    if (bist_busy !== 1'b0 && bist_busy !== 1'b1)
      violation($sformatf("%s: bist_busy unknown", name));
    last_ns = $realtime;
  end

endmodule

// Main reset and the verdict
module bist_core_monitor (
  input logic rst_n
);
  import bist_monitor_pkg::*;

  // With +expect_bist every partition must finish a run and every port must see BIST_EN rise and fall. With
  // +expect_active_reset every partition must take a main reset while one of its macros is enabled.
  bit expect_bist;
  bit expect_active_reset;

  initial begin
    expect_bist = $test$plusargs("expect_bist");
    expect_active_reset = $test$plusargs("expect_active_reset");
  end

  always @(negedge rst_n) begin
    main_reset_low = 1'b1;
    main_assert_ns = $realtime;
    main_resets++;
  end

  always @(posedge rst_n) begin
    main_reset_low = 1'b0;
    main_release_ns = $realtime;
  end

  final begin
    int rises;
    int falls;
    int gap_before;
    int gap_after;
    int reset_edges;
    int reset_checks;
    int active_resets;
    int pipe_active;
    int runs;
    int faults;
    rises = 0;
    falls = 0;
    gap_before = NO_GAP;
    gap_after = NO_GAP;
    reset_edges = 0;
    reset_checks = 0;
    active_resets = 0;
    runs = 0;
    faults = 0;

    // Report every port
    for (int i = 0; i < ports; i++) begin
      $display("bist: port %s: BIST_EN rose %0d and fell %0d times, nearest enable %s/%s cycles before/after, %0d edges with rst_n, %0d resets with %0d enabled",
               port_name[i], port_rises[i], port_falls[i], gap_text(port_gap_before[i]),
               gap_text(port_gap_after[i]), port_reset_edges[i], port_reset_checks[i], port_active_resets[i]);
      rises += port_rises[i];
      falls += port_falls[i];
      reset_edges += port_reset_edges[i];
      reset_checks += port_reset_checks[i];
      active_resets += port_active_resets[i];
      if (port_gap_before[i] < gap_before)
        gap_before = port_gap_before[i];
      if (port_gap_after[i] < gap_after)
        gap_after = port_gap_after[i];
      if (port_reset_checks[i] == 0) begin
        $display("bist: FAIL port %s saw no main reset", port_name[i]);
        faults++;
      end
      if (expect_bist && (port_rises[i] == 0 || port_falls[i] == 0)) begin
        $display("bist: FAIL port %s has no checked rise or no checked fall of BIST_EN", port_name[i]);
        faults++;
      end
    end

    // Report every partition
    for (int i = 0; i < pipes; i++) begin
      pipe_active = 0;
      for (int k = 0; k < ports; k++)
        if (port_name[k].substr(0, pipe_name[i].len()) == {pipe_name[i], "."})
          pipe_active += port_active_resets[k];
      $display("bist: partition %s: %0d runs of %0d to %0d cycles, %0d cut by rst_n, %0d port resets enabled",
               pipe_name[i], pipe_runs[i], pipe_shortest[i], pipe_longest[i], pipe_cut[i], pipe_active);
      runs += pipe_runs[i];
      if (expect_bist && pipe_runs[i] == 0) begin
        $display("bist: FAIL partition %s finished no BIST run", pipe_name[i]);
        faults++;
      end
      if (expect_active_reset && pipe_active == 0) begin
        $display("bist: FAIL partition %s took no main reset with a macro enabled", pipe_name[i]);
        faults++;
      end
      if (pipe_runs[i] != pipe_runs[0] || pipe_cut[i] != pipe_cut[0]) begin
        $display("bist: FAIL partition %s finished %0d and lost %0d runs, partition %s %0d and %0d", pipe_name[i],
                 pipe_runs[i], pipe_cut[i], pipe_name[0], pipe_runs[0], pipe_cut[0]);
        faults++;
      end
    end

    // Sum up
    if (ports != 32) begin
      $display("bist: FAIL %0d macro ports monitored, expected 32 (20 macros)", ports);
      faults++;
    end
    if (pipes != 4) begin
      $display("bist: FAIL %0d partitions monitored, expected 4", pipes);
      faults++;
    end
    if (expect_bist && rises + falls == 0) begin
      $display("bist: FAIL no BIST_EN edge was checked");
      faults++;
    end
    $display("bist: %0d BIST_EN edges checked (%0d rising, %0d falling), %0d with rst_n not checked", rises + falls,
             rises, falls, reset_edges);
    $display("bist: nearest enable %s cycles before and %s cycles after a BIST_EN edge", gap_text(gap_before),
             gap_text(gap_after));
    $display("bist: %0d main resets, %0d port checks after them, %0d with an enable high", main_resets, reset_checks,
             active_resets);
    $display("bist: %0d complete BIST runs, %0d cycles expected", runs, PIPE_BIST_CYCLES);
    if (violations == 0 && faults == 0)
      $display("BIST MONITOR PASS");
    else
      $display("BIST MONITOR FAIL: %0d violations, %0d missing checks", violations, faults);
  end

endmodule

// Attach the monitors to every macro port, every partition and the top
bind RM_IHPSG13_1P_256x32_c2_bm_bist bist_port_monitor #(.PORT("A")) u_bist_monitor_a (
  .clk(A_CLK), .bist_en(A_BIST_EN), .men(A_MEN), .bist_men(A_BIST_MEN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist bist_port_monitor #(.PORT("A")) u_bist_monitor_a (
  .clk(A_CLK), .bist_en(A_BIST_EN), .men(A_MEN), .bist_men(A_BIST_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist bist_port_monitor #(.PORT("A")) u_bist_monitor_a (
  .clk(A_CLK), .bist_en(A_BIST_EN), .men(A_MEN), .bist_men(A_BIST_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist bist_port_monitor #(.PORT("B")) u_bist_monitor_b (
  .clk(B_CLK), .bist_en(B_BIST_EN), .men(B_MEN), .bist_men(B_BIST_MEN));
bind vrc_pipe bist_busy_monitor u_bist_monitor (.clk(clk), .bist_busy(bist_busy));
bind vrc_core bist_core_monitor u_bist_monitor (.rst_n(rst_n));
