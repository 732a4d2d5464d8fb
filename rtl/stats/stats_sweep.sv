// ============================================================================
// stats_sweep.sv
// Histogram sweep schedule, ring slot and idle tracking
// ============================================================================

module stats_sweep (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   interval,
  input  logic         interval_switch,
  input  logic [15:0]  interval_unswept,
  output logic [5:0]   frame_position,

  output logic [3:0]   chip_enable,
  output logic [3:0]   write_enable,
  output logic [7:0]   address [4],
  output logic [3:0]   read_load,
  output logic         take,
  output logic [3:0]   take_bin,
  output logic         sum_load,
  output logic         read_clear,
  output logic [3:0]   read_staged,
  output logic [3:0]   staged_load,

  input  logic         slot_request,
  input  logic         slot_write,
  input  logic [1:0]   slot_sram,
  input  logic [7:0]   slot_word,
  output logic         slot_write_done,
  output logic         slot_read_done,
  output logic [1:0]   slot_read_sram,

  input  logic         activity,
  output logic         work_held
);

  // ==========================================================================
  // Frame
  // ==========================================================================

  // A frame of 34 cycles per SRAM: bin k is read in cycle 2k, summed in
  // cycle 2k+2 and written in cycle 2k+3. Cycle 32 is the ring slot, and
  // cycle 1 stays idle.
  localparam logic [5:0] FRAME_LAST  = 6'd33;
  localparam logic [5:0] SLOT_LOAD   = 6'd31;
  localparam logic [5:0] SLOT        = 6'd32;
  localparam logic [5:0] READ_LAST   = 6'd30;
  localparam logic [5:0] WRITE_FIRST = 6'd3;

  logic [5:0] next_position;
  logic       sweep_read;
  logic       sweep_write;
  logic [3:0] write_bin;
  logic [3:0] sweep_bin;

  assign next_position = frame_position == FRAME_LAST ? 6'd0 : frame_position + 6'd1;
  assign write_bin     = 4'(next_position[5:1] - 5'd1);
  assign sweep_read    = !next_position[0] && next_position <= READ_LAST;
  assign sweep_write   = next_position[0] && next_position >= WRITE_FIRST;
  assign sweep_bin     = sweep_read ? next_position[4:1] : write_bin;

  // Reset to the frame's last cycle, so the first read after reset is bin 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_position <= FRAME_LAST;
    end else begin
      frame_position <= next_position;
    end
  end

  // Accumulator take and sum
  assign take     = frame_position[0] && frame_position <= SLOT_LOAD;
  assign take_bin = frame_position[4:1];
  assign sum_load = !frame_position[0] && frame_position != 6'd0 && frame_position <= SLOT;

  // ==========================================================================
  // First frame of an interval
  // ==========================================================================

  // Every frame writes every bin, so the first frame after the switch
  // replaces the words of the new interval instead of adding to them.
  logic first_frame;
  logic first_frame_next;

  assign first_frame_next = rst || interval_switch || (first_frame && frame_position != SLOT);

  always_ff @(posedge clk) begin
    first_frame <= first_frame_next;
  end

  // ==========================================================================
  // Ring slot
  // ==========================================================================

  logic       slot_issue;
  logic       slot_in_flight;
  logic [3:0] slot_target;
  logic       slot_read_pending;

  assign slot_issue     = slot_request && frame_position == SLOT_LOAD;
  assign slot_in_flight = slot_word == {interval, 4'hF};

  // Target SRAM
  always_comb begin
    slot_target = 4'b0000;
    slot_target[slot_sram] = slot_issue;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_read_pending <= 1'b0;
    end else begin
      slot_read_pending <= slot_issue ? !slot_write : slot_read_pending && frame_position != 6'd0;
    end
  end

  logic slot_read_zero;

  always_ff @(posedge clk) begin
    if (slot_issue) begin
      slot_read_sram <= slot_sram;
      slot_read_zero <= (first_frame && slot_in_flight) || interval_unswept[slot_word[7:4]];
    end
  end

  // Read register loads
  //
  // Bin 15 is between its read and its write during the slot. A ring write
  // to it replaces the word just read as the base of that bin's sum, and a
  // ring read of it in the first frame returns 0, the value it is about to
  // be replaced by. An interval that the sweep has not entered since the
  // merge last entered it holds no counts and reads 0. The first frame clears every sweep read, so the sums
  // replace the old words.
  assign read_staged = slot_target & {4{slot_write && slot_in_flight}};
  assign read_clear  = frame_position == FRAME_LAST ? slot_read_zero : first_frame;

  // Slot completion
  assign staged_load     = slot_target & {4{slot_write}};
  assign slot_write_done = slot_issue && slot_write;
  assign slot_read_done  = slot_read_pending && frame_position == 6'd0;

  // ==========================================================================
  // SRAM controls
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_sram
    always_ff @(posedge clk) begin
      if (rst) begin
        chip_enable[s]  <= 1'b0;
        write_enable[s] <= 1'b0;
        read_load[s]    <= 1'b0;
      end else begin
        chip_enable[s]  <= sweep_read || sweep_write || slot_target[s];
        write_enable[s] <= sweep_write || (slot_target[s] && slot_write);
        read_load[s]    <= chip_enable[s] && !write_enable[s];
      end
    end

    always_ff @(posedge clk) begin
      address[s] <= slot_target[s] ? slot_word : {interval, sweep_bin};
    end
  end

  // ==========================================================================
  // Idle tracking
  // ==========================================================================

  // The root gate may close only after a whole frame without activity, in
  // which every accumulator has been taken and written.
  logic frame_dirty;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_dirty <= 1'b1;
      work_held   <= 1'b1;
    end else begin
      frame_dirty <= frame_position != FRAME_LAST && (frame_dirty || activity);
      if (activity) begin
        work_held <= 1'b1;
      end else if (frame_position == FRAME_LAST) begin
        work_held <= frame_dirty;
      end
    end
  end

endmodule
