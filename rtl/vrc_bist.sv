// Memory BIST engine

module vrc_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic [4:0]  bist_fail,

  output logic        mem_bist_en,
  output logic        mem_men,
  output logic        table_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_din,

  input  logic [31:0] slice_word,
  input  logic [31:0] class_word,
  input  logic [31:0] map_word,
  input  logic [31:0] red_green_word,
  input  logic [31:0] blue_alpha_word
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    WRITE_UP,
    READ_WRITE_UP,
    READ_DOWN,
    LEAVE
  } phase_t;

  phase_t      phase;
  logic        engine_clk;
  logic        in_reset;
  logic [2:0]  guard;
  logic [8:0]  addr;
  logic        write_turn;
  logic [2:0]  check_valid;
  logic [2:0]  check_inverted;
  logic [8:0]  check_addr [3];
  logic [31:0] expected;
  logic [4:0]  mismatch;

  // Test pattern, different at every address
  function automatic logic [31:0] pattern(input logic [8:0] address);
    return {~address[4:0], address, ~address, address};
  endfunction

  // Stop the engine clock while idle
  //
  // The gate is also open during reset. The engine's state resets asynchronously, but a simulation that starts
  // with rst_n already low gives it no reset edge, and a phase left from the start would then hold BIST_EN on
  // every macro with the clock stopped. The gate takes the reset from a register, because rst_n itself reaches
  // the gate too late after the reset tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  vrc_clock_gate u_gate (.clk(clk), .enable(bist_start | bist_busy | in_reset), .scan_en(scan_en), .gated_clk(engine_clk));

  // Step through entry, the three march elements and exit
  // Every port stays disabled for two cycles on each side of a BIST enable edge, because the macros
  // allow no access in the cycle before or after it.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      bist_busy <= 1'b0;
      guard <= '0;
      addr <= '0;
      write_turn <= 1'b0;
    end else begin
      case (phase)
        ENTER: begin
          guard <= guard + 3'd1;
          if (guard == 3'd3) begin
            phase <= WRITE_UP;
            addr <= '0;
          end
        end
        WRITE_UP: begin
          addr <= addr + 9'd1;
          if (addr == 9'd511) begin
            phase <= READ_WRITE_UP;
            write_turn <= 1'b0;
          end
        end
        READ_WRITE_UP: begin
          write_turn <= ~write_turn;
          if (write_turn) begin
            addr <= addr + 9'd1;
            if (addr == 9'd511) begin
              phase <= READ_DOWN;
              addr <= 9'd511;
            end
          end
        end
        READ_DOWN: begin
          addr <= addr - 9'd1;
          if (addr == 9'd0) begin
            phase <= LEAVE;
            guard <= '0;
          end
        end
        LEAVE: begin
          guard <= guard + 3'd1;
          if (guard == 3'd5) begin
            phase <= IDLE;
            bist_busy <= 1'b0;
          end
        end
        default: begin
          if (bist_start) begin
            phase <= ENTER;
            bist_busy <= 1'b1;
            guard <= '0;
          end
        end
      endcase
    end
  end

  // Decode the memory operation of the cycle
  assign mem_bist_en = (phase == ENTER && guard >= 3'd2)
                     || phase == WRITE_UP
                     || phase == READ_WRITE_UP
                     || phase == READ_DOWN
                     || (phase == LEAVE && guard < 3'd4);
  assign mem_men = phase == WRITE_UP || phase == READ_WRITE_UP || phase == READ_DOWN;
  assign table_men = mem_men & ~addr[8];
  assign mem_wen = phase == WRITE_UP || (phase == READ_WRITE_UP && write_turn);
  assign mem_ren = (phase == READ_WRITE_UP && !write_turn) || phase == READ_DOWN;
  assign mem_addr = addr;
  assign mem_din = phase == WRITE_UP ? pattern(addr) : ~pattern(addr);

  // Delay each read to its data, three cycles through the wrapper
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[1:0], mem_ren};
    end
  end

  always_ff @(posedge engine_clk) begin
    check_inverted <= {check_inverted[1:0], phase == READ_DOWN};
    check_addr[0] <= addr;
    check_addr[1] <= check_addr[0];
    check_addr[2] <= check_addr[1];
  end

  // Compare every macro, the table only over its own 256 words
  assign expected = pattern(check_addr[2]) ^ {32{check_inverted[2]}};
  assign mismatch[0] = slice_word != expected;
  assign mismatch[1] = (class_word != expected) & ~check_addr[2][8];
  assign mismatch[2] = map_word != expected;
  assign mismatch[3] = red_green_word != expected;
  assign mismatch[4] = blue_alpha_word != expected;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (phase == IDLE && bist_start) begin
      bist_fail <= '0;
    end else if (check_valid[2]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
