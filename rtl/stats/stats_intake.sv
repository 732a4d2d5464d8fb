// ============================================================================
// stats_intake.sv
// Result buffers, ordered merge and interval control
// ============================================================================

module stats_intake (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   res_valid,
  output logic [3:0]   res_ready,
  input  logic [3:0]   res_last,
  input  logic [127:0] res_data,

  output logic         beat_valid,
  output logic         beat_header,
  output logic         beat_last,
  output logic [23:0]  beat_data,
  output logic [3:0]   beat_interval,

  input  logic [31:0]  interval_length,
  input  logic         advance_request,
  input  logic         events_busy,
  input  logic [5:0]   frame_position,
  output logic [3:0]   interval,
  output logic         interval_switch,
  output logic         busy
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int         SLICES          = 4;
  localparam int         DEPTH           = 2;
  localparam logic [5:0] LAST_WRITE_SLOT = 6'd32;
  localparam logic [5:0] FRAME_LAST      = 6'd33;

  typedef enum logic [1:0] {
    INTERVAL_RUN,
    INTERVAL_DRAIN,
    INTERVAL_FLUSH
  } interval_state_t;

  // ==========================================================================
  // Result buffers
  // ==========================================================================

  // Two entries per slice, because res_ready comes from a register and must
  // promise room for the beat that arrives in the next cycle. The free entry
  // is loaded whenever there is one, so res_valid only reaches the fill
  // count and not the enables of the 50 data flops, which also stay off the
  // res_ready port flop. Bits 31:24 of a beat are always 0 and are not
  // stored.
  logic [23:0] entry_data  [SLICES][DEPTH];
  logic        entry_last  [SLICES][DEPTH];
  logic        write_index [SLICES];
  logic        read_index  [SLICES];
  logic [1:0]  fill        [SLICES];
  logic [3:0]  push;
  logic [3:0]  pop;
  logic [3:0]  not_empty;

  for (genvar s = 0; s < SLICES; s++) begin : g_buffer
    logic [1:0] fill_next;

    assign push[s]      = res_valid[s] & res_ready[s];
    assign not_empty[s] = fill[s] != 2'd0;
    assign fill_next    = fill[s] + {1'b0, push[s]} - {1'b0, pop[s]};

    always_ff @(posedge clk) begin
      if (rst) begin
        fill[s]        <= 2'd0;
        write_index[s] <= 1'b0;
        read_index[s]  <= 1'b0;
        res_ready[s]   <= 1'b0;
      end else begin
        fill[s]        <= fill_next;
        write_index[s] <= write_index[s] ^ push[s];
        read_index[s]  <= read_index[s] ^ pop[s];
        res_ready[s]   <= fill_next != 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (fill[s] != 2'd2) begin
        entry_data[s][write_index[s]] <= res_data[32*s +: 24];
        entry_last[s][write_index[s]] <= res_last[s];
      end
    end
  end

  // ==========================================================================
  // Ordered merge
  // ==========================================================================

  logic [1:0]      slice;
  logic [15:0]     expected_seq;
  logic            in_codeword;
  logic            after_decoded;
  logic            advance_pending;
  interval_state_t state;
  logic            head_valid;
  logic [23:0]     head_data;
  logic            head_last;
  logic            head_decoded;
  logic            header_allowed;
  logic            take;
  logic            take_last;
  logic            boundary;
  logic            next_interval;

  // Head of the expected slice
  assign head_valid = not_empty[slice];
  assign head_data  = entry_data[slice][read_index[slice]];
  assign head_last  = entry_last[slice][read_index[slice]];

  // Framing and dropped records carry no counts, so they are merged at one a
  // cycle and never wait for a boundary. A decoded header waits one cycle
  // after a decoded codeword, so the interval length is compared against a
  // settled count, and waits for the flush of a boundary.
  assign head_decoded   = !head_data[16] && !head_data[17];
  assign header_allowed = !head_decoded || (state == INTERVAL_RUN && !after_decoded && !advance_pending);
  assign take           = head_valid && (in_codeword || header_allowed);
  assign take_last      = take && head_last;

  always_comb begin
    pop = 4'b0000;
    pop[slice] = take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice        <= 2'd0;
      expected_seq <= 16'd0;
      in_codeword   <= 1'b0;
      after_decoded <= 1'b0;
      beat_valid    <= 1'b0;
    end else begin
      if (take_last) begin
        slice        <= slice + 2'd1;
        expected_seq <= expected_seq + 16'd1;
      end
      if (take) begin
        in_codeword <= !head_last;
      end
      after_decoded <= take_last && (in_codeword || head_decoded);
      beat_valid    <= take;
    end
  end

  // A record merged from a boundary until the pointer moves belongs to the
  // new interval.
  assign next_interval = boundary || state != INTERVAL_RUN;

  always_ff @(posedge clk) begin
    if (take) begin
      beat_header   <= !in_codeword;
      beat_last     <= head_last;
      beat_data     <= head_data;
      beat_interval <= in_codeword ? beat_interval : interval + 4'(next_interval);
    end
  end

  // Sequence order
  always_ff @(posedge clk) begin
    if (!rst && take && !in_codeword) begin
      assert (head_data[15:0] == expected_seq);
    end
  end

  // ==========================================================================
  // Interval control
  // ==========================================================================

  logic [31:0] interval_codewords;
  logic        length_reached;

  // Only decoded codewords count towards the interval length.
  assign length_reached = after_decoded && interval_length != 32'd0 && interval_codewords >= interval_length;
  assign boundary       = state == INTERVAL_RUN && !in_codeword && (advance_pending || length_reached);

  // The switch is made in the flush frame's last write slot, so the write of
  // bin 15 still goes to the old interval and the next frame reads the new one.
  assign interval_switch = state == INTERVAL_FLUSH && frame_position == LAST_WRITE_SLOT;

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= INTERVAL_RUN;
      interval           <= 4'd0;
      interval_codewords <= 32'd0;
      advance_pending    <= 1'b0;
    end else begin
      advance_pending <= advance_request || (advance_pending && !boundary);

      case (state)
        INTERVAL_RUN: begin
          if (boundary) begin
            state <= INTERVAL_DRAIN;
          end
        end
        INTERVAL_DRAIN: begin
          if (frame_position == FRAME_LAST) begin
            state <= INTERVAL_FLUSH;
          end
        end
        default: begin
          if (interval_switch) begin
            state <= INTERVAL_RUN;
          end
        end
      endcase

      if (interval_switch) begin
        interval           <= interval + 4'd1;
        interval_codewords <= 32'd0;
      end else if (take && !in_codeword && head_decoded) begin
        interval_codewords <= interval_codewords + 32'd1;
      end
    end
  end

  // The last decoded beat is taken at least two cycles before the drain
  // starts, so its events reach the accumulators before the flush frame takes
  // bin 0.
  always_ff @(posedge clk) begin
    if (!rst && state == INTERVAL_FLUSH && frame_position != 6'd0) begin
      assert (!events_busy);
    end
  end

  // Work held
  assign busy = |not_empty || in_codeword || after_decoded || advance_pending || state != INTERVAL_RUN;

endmodule
