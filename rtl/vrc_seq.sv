// Section sequencer

module vrc_seq
  import vrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   frame_start,
  input  logic [10:0]            section_count,
  input  logic [9:0]             slice_count,
  input  logic [15:0]            shear_x,
  input  logic [15:0]            shear_y,
  input  logic [WEIGHT_BITS-1:0] weight_z,
  output logic                   frame_busy,

  input  logic                   vox_valid,
  output logic                   vox_ready,
  input  logic                   beam_valid,

  output logic                   beam_flush,
  output logic [FLAG_BITS-1:0]   beam_flags,
  output logic [1:0]             beam_rotation,
  output logic [WEIGHT_BITS-1:0] beam_wx,
  output logic [WEIGHT_BITS-1:0] beam_wy,
  output logic [WEIGHT_BITS-1:0] beam_wz,

  output logic                   drain_start,
  input  logic                   drain_done
);

  localparam int COLUMN_BITS = $clog2(SECTION_WIDTH);
  localparam int FLUSH_BEATS = 2 * SECTION_WIDTH + PIPE_DEPTH;
  localparam int FLUSH_BITS = $clog2(FLUSH_BEATS);

  // The drain waits until the last flush beat has passed the delivery register and the whole partition, with
  // one cycle to spare, so that no beam is in flight while the accumulators are read.
  localparam int SETTLE_CYCLES = PIPE_DEPTH + 1;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_BEAMS,
    STATE_FLUSH,
    STATE_SETTLE,
    STATE_DRAIN
  } state_t;

  state_t state;

  logic [10:0]            section_count_q;
  logic [9:0]             slice_count_q;
  logic [15:0]            shear_x_q;
  logic [15:0]            shear_y_q;
  logic [WEIGHT_BITS-1:0] weight_z_q;

  logic [RAY_BITS-1:0]    ray;
  logic [9:0]             slices_left;
  logic [10:0]            sections_left;
  logic                   first_slice;
  logic [1:0]             slice_phase;
  logic [15:0]            shear_sum_x;
  logic [15:0]            shear_sum_y;
  logic [FLUSH_BITS-1:0]  flush_left;
  logic [SETTLE_BITS-1:0] settle_left;

  logic                   advance;
  logic                   slice_end;
  logic                   last_slice;
  logic                   last_beam;
  logic                   next_is_last;
  logic                   flush_end;
  logic                   settle_end;
  logic                   section_setup;
  logic                   section_end;
  logic                   last_section;

  logic [COLUMN_BITS-1:0]          column;
  logic [RAY_BITS-COLUMN_BITS-1:0] group;

  // Decode the section position of the beam in the input register
  assign advance = beam_valid | beam_flush;
  assign slice_end = beam_valid & (&ray);
  assign last_slice = (slices_left == 10'd0);
  assign last_beam = slice_end & last_slice;

  // Look ahead to the beam on offer at the port, so that vox_ready falls right after the last one
  assign next_is_last = last_slice & (beam_valid ? (ray == RAY_BITS'(RAYS_PER_PIPE - 2)) : (&ray));

  // Decode the ends of the phases
  assign flush_end = (state == STATE_FLUSH) & (flush_left == '0);
  assign settle_end = (state == STATE_SETTLE) & (settle_left == '0);
  assign section_setup = (state == STATE_SETUP) | flush_end;
  assign section_end = (state == STATE_DRAIN) & drain_done;
  assign last_section = (sections_left == 11'd0);

  // Step the frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (frame_start) begin
            state <= STATE_SETUP;
          end
        end
        STATE_SETUP: begin
          state <= STATE_BEAMS;
        end
        STATE_BEAMS: begin
          if (last_beam) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (flush_end) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          if (settle_end) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (section_end & last_section) begin
            state <= STATE_IDLE;
          end else if (section_end) begin
            state <= STATE_BEAMS;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Drive the stream handshake and the phase outputs from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vox_ready <= 1'b0;
      beam_flush <= 1'b0;
      drain_start <= 1'b0;
      frame_busy <= 1'b0;
    end else begin
      if ((state == STATE_SETUP) | (section_end & !last_section)) begin
        vox_ready <= 1'b1;
      end else if (vox_valid & next_is_last) begin
        vox_ready <= 1'b0;
      end

      if (last_beam) begin
        beam_flush <= 1'b1;
      end else if (flush_end) begin
        beam_flush <= 1'b0;
      end

      drain_start <= settle_end;

      if ((state == STATE_IDLE) & frame_start) begin
        frame_busy <= 1'b1;
      end else if (section_end & last_section) begin
        frame_busy <= 1'b0;
      end
    end
  end

  // Copy the frame geometry at frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      section_count_q <= 11'd0;
      slice_count_q <= 10'd0;
      shear_x_q <= 16'd0;
      shear_y_q <= 16'd0;
      weight_z_q <= '0;
    end else if ((state == STATE_IDLE) & frame_start) begin
      section_count_q <= section_count;
      slice_count_q <= slice_count;
      shear_x_q <= shear_x;
      shear_y_q <= shear_y;
      weight_z_q <= weight_z;
    end
  end

  // Count sections
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sections_left <= 11'd0;
    end else if (state == STATE_SETUP) begin
      sections_left <= section_count_q - 11'd1;
    end else if (section_end & !last_section) begin
      sections_left <= sections_left - 11'd1;
    end
  end

  // Count beams within a slice, and flush beats as a following slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray <= '0;
    end else if (section_setup) begin
      ray <= '0;
    end else if (advance) begin
      ray <= ray + 1'b1;
    end
  end

  // Count slices and advance the shear sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slices_left <= 10'd0;
      first_slice <= 1'b0;
      slice_phase <= 2'd0;
      shear_sum_x <= 16'd0;
      shear_sum_y <= 16'd0;
    end else if (section_setup) begin
      slices_left <= slice_count_q - 10'd1;
      first_slice <= 1'b1;
      slice_phase <= 2'd0;
      shear_sum_x <= 16'd0;
      shear_sum_y <= 16'd0;
    end else if (slice_end & !last_slice) begin
      slices_left <= slices_left - 10'd1;
      first_slice <= 1'b0;
      slice_phase <= slice_phase + 2'd1;
      shear_sum_x <= shear_sum_x + shear_x_q;
      shear_sum_y <= shear_sum_y + shear_y_q;
    end else if (slice_end) begin
      first_slice <= 1'b0;
    end
  end

  // Count the flush beats and the settling time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_left <= '0;
      settle_left <= '0;
    end else begin
      if (last_beam) begin
        flush_left <= FLUSH_BITS'(FLUSH_BEATS - 1);
      end else if (state == STATE_FLUSH) begin
        flush_left <= flush_left - 1'b1;
      end

      if (flush_end) begin
        settle_left <= SETTLE_BITS'(SETTLE_CYCLES - 1);
      end else if (state == STATE_SETTLE) begin
        settle_left <= settle_left - 1'b1;
      end
    end
  end

  // Describe the beam in the input register, or the flush beat
  assign column = ray[COLUMN_BITS-1:0];
  assign group = ray[RAY_BITS-1:COLUMN_BITS];

  always_comb begin
    beam_flags = '0;
    beam_flags[FLAG_FIRST_COLUMN] = (column == '0);
    beam_flags[FLAG_LAST_COLUMN] = &column;
    beam_flags[FLAG_FIRST_GROUP] = (group == '0);
    beam_flags[FLAG_LAST_GROUP] = &group;
    beam_flags[FLAG_FIRST_SLICE] = first_slice & !beam_flush;
    beam_flags[FLAG_LAST_SLICE] = last_slice & !beam_flush;
  end

  assign beam_rotation = column[1:0] + slice_phase;
  assign beam_wx = shear_sum_x[15:8];
  assign beam_wy = shear_sum_y[15:8];
  assign beam_wz = weight_z_q;

endmodule
