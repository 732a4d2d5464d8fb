// ============================================================================
// stats_trigger.sv
// Trigger causes, freeze and codeword summary
// ============================================================================

module stats_trigger (
  input  logic        clk,
  input  logic        rst,

  input  logic        end_valid,
  input  logic [15:0] end_seq,
  input  logic [4:0]  end_count,
  input  logic        end_uncorrectable,
  input  logic        end_framing,
  input  logic        end_dropped,
  input  logic [7:0]  end_bits,
  input  logic [3:0]  end_interval,
  input  logic [3:0]  end_longest,
  input  logic [15:0] end_lanes,
  input  logic        end_interval_reached,
  input  logic        end_first,

  input  logic        armed,
  input  logic        release_capture,
  input  logic [3:0]  trigger_enable,
  input  logic [4:0]  threshold_symbols,
  input  logic [3:0]  threshold_burst,
  input  logic [3:0]  status_clear,

  output logic        sum_valid,
  output logic [63:0] sum_data,
  output logic        trig_fire,
  output logic [3:0]  trig_cause,
  output logic        frz_valid,
  output logic [15:0] frz_seq,

  output logic [3:0]  sticky_causes,
  output logic        capture_active,
  output logic [15:0] capture_seq
);

  // ==========================================================================
  // Causes
  // ==========================================================================

  logic [3:0] cause_met;
  logic [3:0] causes;
  logic       capture_held;
  logic       freeze;
  logic       interval_fired;

  // Cause 2 fires once an interval, also when TH_INTERVAL is raised above the
  // count after it fired. The first codeword of an interval starts afresh.
  assign cause_met[0] = threshold_symbols != 5'd0 && end_count >= threshold_symbols;
  assign cause_met[1] = end_uncorrectable;
  assign cause_met[2] = end_interval_reached && (end_first || !interval_fired);
  assign cause_met[3] = threshold_burst != 4'd0 && end_longest >= threshold_burst;
  assign causes       = cause_met & trigger_enable & {4{armed && end_valid}};

  // A release in the same cycle as a trigger ends the old capture first, so
  // the trigger starts a new one.
  assign capture_held = capture_active && !release_capture;
  assign freeze       = |causes && !capture_held;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      trig_fire <= 1'b0;
      frz_valid <= 1'b0;
    end else begin
      sum_valid <= end_valid;
      trig_fire <= |causes;
      frz_valid <= freeze;
    end
  end

  // Summary word and causes
  //
  // trig_cause has flops of its own beside those of sum_data, so that each
  // output port is driven by one register with no shared net.
  always_ff @(posedge clk) begin
    if (end_valid) begin
      sum_data[59:0] <= {causes, end_lanes, end_longest, end_interval, end_bits,
                         end_dropped, end_framing, end_uncorrectable, end_count, end_seq};
      trig_cause     <= causes;
    end
  end

  // frz_seq carries the seq of the latest summary in every cycle, and is 0
  // after a core reset until the first summary. The slices free a codeword
  // only once frz_seq is 3 or more past it, since no later freeze can hold
  // it then.
  always_ff @(posedge clk) begin
    if (rst) begin
      frz_seq     <= 16'd0;
      capture_seq <= 16'd0;
    end else begin
      if (end_valid) begin
        frz_seq <= end_seq;
      end
      if (freeze) begin
        capture_seq <= end_seq;
      end
    end
  end

  assign sum_data[63:60] = 4'd0;

  // ==========================================================================
  // Capture and status
  // ==========================================================================

  // A cause of this cycle wins over a clear of the same bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_causes  <= 4'd0;
      capture_active <= 1'b0;
      interval_fired <= 1'b0;
    end else begin
      if (end_valid) begin
        interval_fired <= causes[2] || (interval_fired && !end_first);
      end
      sticky_causes  <= (sticky_causes & ~status_clear) | causes;
      capture_active <= capture_held || freeze;
    end
  end

endmodule
