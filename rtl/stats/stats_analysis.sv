// ============================================================================
// stats_analysis.sv
// Lanes, bit errors, bursts and codeword figures
// ============================================================================

module stats_analysis (
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic        beat_header,
  input  logic        beat_last,
  input  logic [23:0] beat_data,
  input  logic [3:0]  beat_interval,
  input  logic        beat_first,

  input  logic        ab_select,
  input  logic [31:0] threshold_interval,

  output logic        corrected_valid,
  output logic [3:0]  corrected_bin,
  output logic        lane_valid,
  output logic [3:0]  lane,
  output logic [3:0]  lane_bits,
  output logic        burst_valid,
  output logic [3:0]  burst_bin,
  output logic        run_valid,
  output logic [3:0]  run_bin,

  output logic        end_valid,
  output logic [15:0] end_seq,
  output logic [4:0]  end_count,
  output logic        end_uncorrectable,
  output logic        end_framing,
  output logic        end_dropped,
  output logic [7:0]  end_bits,
  output logic [3:0]  end_interval,
  output logic [3:0]  end_longest,
  output logic [15:0] end_lanes,
  output logic        end_interval_reached,
  output logic        end_first,

  output logic        events_busy,
  output logic        busy
);

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic [9:0] position;
  logic [9:0] value;
  logic [9:0] previous_position;
  logic       entry_seen;
  logic [3:0] popcount;

  assign position = beat_data[9:0];
  assign value    = beat_data[19:10];

  // Bit errors of an entry
  always_comb begin
    popcount = 4'd0;
    for (int b = 0; b < 10; b++) begin
      popcount = popcount + {3'b000, value[b]};
    end
  end

  logic        decode_valid;
  logic        decode_header;
  logic        decode_last;
  logic [15:0] decode_seq;
  logic        decode_framing;
  logic        decode_dropped;
  logic        decode_uncorrectable;
  logic [4:0]  decode_count;
  logic [3:0]  decode_lane;
  logic [3:0]  decode_bits;
  logic        decode_adjacent;
  logic [3:0]  decode_interval;
  logic        decode_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      entry_seen   <= 1'b0;
    end else begin
      decode_valid <= beat_valid;
      if (beat_valid) begin
        entry_seen <= !beat_header;
      end
    end
  end

  // Lane of IEEE 802.3 clause 119: two lanes for each symbol of a group of 8,
  // taken alternately by the A and B codewords.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      decode_header        <= beat_header;
      decode_last          <= beat_last;
      decode_seq           <= beat_data[15:0];
      decode_framing       <= beat_data[16];
      decode_dropped       <= beat_data[17];
      decode_uncorrectable <= beat_data[18] && !beat_data[16] && !beat_data[17];
      decode_count         <= beat_data[23:19];
      decode_interval      <= beat_interval;
      decode_first         <= beat_first;
      decode_lane          <= {position[2:0], position[3] ^ ab_select};
      decode_bits          <= popcount;
      decode_adjacent      <= entry_seen && position == previous_position + 10'd1;
      previous_position    <= position;
    end
  end

  // ==========================================================================
  // Interval symbol count
  // ==========================================================================

  // The count starts again with the first codeword of each interval, and it
  // saturates, so a long manual interval cannot wrap past the threshold.
  logic [31:0] interval_symbols;
  logic [31:0] symbols_before;
  logic [32:0] interval_symbols_sum;
  logic        reached_before;
  logic        reached_after;

  assign symbols_before       = beat_first ? 32'd0 : interval_symbols;
  assign interval_symbols_sum = {1'b0, symbols_before} + {28'd0, beat_data[23:19]};

  always_ff @(posedge clk) begin
    if (rst) begin
      interval_symbols <= 32'd0;
    end else if (beat_valid && beat_header) begin
      interval_symbols <= interval_symbols_sum[31:0] | {32{interval_symbols_sum[32]}};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_header) begin
      reached_before <= symbols_before >= threshold_interval;
      reached_after  <= (interval_symbols_sum[31:0] | {32{interval_symbols_sum[32]}}) >= threshold_interval;
    end
  end

  // ==========================================================================
  // Codeword figures
  // ==========================================================================

  logic [15:0] codeword_seq;
  logic [4:0]  codeword_count;
  logic        codeword_uncorrectable;
  logic        codeword_framing;
  logic        codeword_dropped;
  logic [3:0]  codeword_interval;
  logic        codeword_first;
  logic        codeword_reached;
  logic [3:0]  run_length;
  logic [3:0]  longest;
  logic [7:0]  bits;
  logic [15:0] lanes;

  logic        header_correctable;
  logic        header_reached;
  logic [3:0]  run_next;
  logic [3:0]  longest_next;
  logic [7:0]  bits_next;
  logic [15:0] lanes_next;

  assign header_correctable = !decode_framing && !decode_dropped && !decode_uncorrectable;
  assign header_reached     = !reached_before && reached_after;

  // Figures including this beat
  assign run_next     = decode_adjacent ? run_length + 4'd1 : 4'd1;
  assign longest_next = run_next > longest ? run_next : longest;
  assign bits_next    = bits + {4'd0, decode_bits};
  assign lanes_next   = lanes | (16'd1 << decode_lane);

  always_ff @(posedge clk) begin
    if (decode_valid && decode_header) begin
      codeword_seq           <= decode_seq;
      codeword_count         <= decode_count;
      codeword_uncorrectable <= decode_uncorrectable;
      codeword_framing       <= decode_framing;
      codeword_dropped       <= decode_dropped;
      codeword_interval      <= decode_interval;
      codeword_first         <= decode_first;
      codeword_reached       <= header_reached;
      run_length             <= 4'd0;
      longest                <= 4'd0;
      bits                   <= 8'd0;
      lanes                  <= 16'd0;
    end else if (decode_valid) begin
      run_length             <= run_next;
      longest                <= longest_next;
      bits                   <= bits_next;
      lanes                  <= lanes_next;
    end
  end

  // ==========================================================================
  // Histogram events
  // ==========================================================================

  // A run is counted when the next entry leaves it, or at the last entry,
  // where a single entry after a gap closes two runs in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_valid <= 1'b0;
      lane_valid      <= 1'b0;
      burst_valid     <= 1'b0;
      run_valid       <= 1'b0;
    end else begin
      corrected_valid <= decode_valid && decode_header && header_correctable;
      lane_valid      <= decode_valid && !decode_header;
      burst_valid     <= decode_valid && (decode_header ? decode_uncorrectable : !decode_adjacent && run_length != 4'd0);
      run_valid       <= decode_valid && !decode_header && decode_last;
    end
  end

  // Event bins
  always_ff @(posedge clk) begin
    if (decode_valid) begin
      corrected_bin <= decode_count[3:0];
      lane          <= decode_lane;
      lane_bits     <= decode_bits;
      burst_bin     <= decode_header ? 4'd0 : run_length;
      run_bin       <= run_next;
    end
  end

  // ==========================================================================
  // Codeword end
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= decode_valid && decode_last;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid && decode_last && decode_header) begin
      end_seq              <= decode_seq;
      end_count            <= decode_count;
      end_uncorrectable    <= decode_uncorrectable;
      end_framing          <= decode_framing;
      end_dropped          <= decode_dropped;
      end_interval         <= decode_interval;
      end_first            <= decode_first;
      end_interval_reached <= header_reached;
      end_bits             <= 8'd0;
      end_longest          <= 4'd0;
      end_lanes            <= 16'd0;
    end else if (decode_valid && decode_last) begin
      end_seq              <= codeword_seq;
      end_count            <= codeword_count;
      end_uncorrectable    <= codeword_uncorrectable;
      end_framing          <= codeword_framing;
      end_dropped          <= codeword_dropped;
      end_interval         <= codeword_interval;
      end_first            <= codeword_first;
      end_interval_reached <= codeword_reached;
      end_bits             <= bits_next;
      end_longest          <= longest_next;
      end_lanes            <= lanes_next;
    end
  end

  assign events_busy = (decode_valid && !decode_framing && !decode_dropped) || corrected_valid || lane_valid
                       || burst_valid || run_valid;
  assign busy        = beat_valid || decode_valid || corrected_valid || lane_valid || burst_valid || run_valid;

endmodule
