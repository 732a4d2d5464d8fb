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
  output logic         beat_first,

  input  logic [31:0]  interval_length,
  input  logic         advance_request,
  input  logic         events_busy,
  input  logic [5:0]   frame_position,
  output logic [3:0]   interval,
  output logic         interval_switch,
  output logic [15:0]  interval_unswept,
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

  // Framing and dropped records carry no counts, so they are merged at one a
  // cycle and never wait for a boundary. A decoded codeword is merged only
  // while the sweep is in its interval, and a decoded header waits one cycle
  // after a decoded codeword, so hist0 takes at most one count every other
  // cycle.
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
  logic            decoded_allowed;
  logic            header_allowed;
  logic            take;
  logic            take_last;
  logic            boundary;
  logic [3:0]      merge_interval;
  logic            merge_fresh;
  logic            merge_counted;

  // Head of the expected slice
  assign head_valid   = not_empty[slice];
  assign head_data    = entry_data[slice][read_index[slice]];
  assign head_last    = entry_last[slice][read_index[slice]];
  assign head_decoded = !head_data[16] && !head_data[17];

  assign decoded_allowed = state == INTERVAL_RUN && interval == merge_interval && !interval_unswept[merge_interval]
                           && !after_decoded && !boundary;
  assign header_allowed  = !head_decoded || decoded_allowed;
  assign take            = head_valid && (in_codeword || header_allowed);
  assign take_last       = take && head_last;

  always_comb begin
    pop = 4'b0000;
    pop[slice] = take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice         <= 2'd0;
      expected_seq  <= 16'd0;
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

  // A header merged in the cycle of a boundary opens the new interval.
  always_ff @(posedge clk) begin
    if (take) begin
      beat_header <= !in_codeword;
      beat_last   <= head_last;
      beat_data   <= head_data;
      if (!in_codeword) begin
        beat_interval <= merge_interval + 4'(boundary);
        beat_first    <= merge_fresh || boundary;
      end
    end
  end

  // Sequence order
  always_ff @(posedge clk) begin
    if (!rst && take && !in_codeword) begin
      assert (head_data[15:0] == expected_seq);
    end
  end

  // ==========================================================================
  // Merge interval
  // ==========================================================================

  // The merge assigns codewords to its own interval, which runs ahead of the
  // sweep's while intervals end that hold no decoded codeword. The decision
  // that a codeword ends its interval is registered, so the next header is
  // merged in the following cycle.
  logic [31:0] interval_codewords;
  logic [31:0] length_less_one;
  logic        length_one;
  logic        ends_interval;
  logic        length_end;

  assign ends_interval = interval_length != 32'd0
                         && (boundary ? length_one : interval_codewords >= length_less_one);
  assign boundary      = !in_codeword && (length_end || advance_pending);

  always_ff @(posedge clk) begin
    length_less_one <= interval_length - 32'd1;
    length_one      <= interval_length == 32'd1;
  end

  // An advance requested while a flush is pending joins that boundary.
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_interval     <= 4'd0;
      merge_fresh        <= 1'b1;
      merge_counted      <= 1'b0;
      interval_codewords <= 32'd0;
      length_end         <= 1'b0;
      advance_pending    <= 1'b0;
    end else begin
      length_end      <= take_last && ends_interval;
      advance_pending <= !boundary && (advance_pending || (advance_request && state == INTERVAL_RUN));

      if (boundary) begin
        merge_interval     <= merge_interval + 4'd1;
        merge_fresh        <= !take;
        merge_counted      <= 1'b0;
        interval_codewords <= 32'(take_last);
      end else begin
        if (take && !in_codeword) begin
          merge_fresh <= 1'b0;
        end
        if (take && !in_codeword && head_decoded) begin
          merge_counted <= 1'b1;
        end
        if (take_last) begin
          interval_codewords <= interval_codewords + 32'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Sweep interval
  // ==========================================================================

  // A boundary after decoded codewords holds decoded headers until the sweep
  // in progress has ended and one flush sweep has written every bin into the
  // old interval. The sweep then moves to the merge's interval. It also
  // follows the merge at the end of any sweep once the merge has left it.
  // Intervals that the merge entered and left before the sweep reached them
  // hold no counts, and they read 0 until the sweep next enters them.
  logic follow;

  assign follow          = state == INTERVAL_RUN && (interval != merge_interval || interval_unswept[merge_interval]);
  assign interval_switch = frame_position == LAST_WRITE_SLOT && (state == INTERVAL_FLUSH || follow);

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= INTERVAL_RUN;
      interval         <= 4'd0;
      interval_unswept <= 16'd0;
    end else begin
      case (state)
        INTERVAL_RUN: begin
          if (boundary && merge_counted) begin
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
        interval <= merge_interval;
      end

      for (int i = 0; i < 16; i++) begin
        if (boundary && 4'(i) == merge_interval + 4'd1) begin
          interval_unswept[i] <= 1'b1;
        end else if (interval_switch && 4'(i) == merge_interval) begin
          interval_unswept[i] <= 1'b0;
        end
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
  assign busy = |not_empty || in_codeword || after_decoded || advance_pending || length_end
                || state != INTERVAL_RUN || interval != merge_interval || interval_unswept[merge_interval];

endmodule
