// ============================================================================
// fec_stats.sv
// Statistics partition: merge, histograms, triggers, summaries
// ============================================================================

module fec_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [3:0]   res_valid,
  output logic [3:0]   res_ready,
  input  logic [3:0]   res_last,
  input  logic [127:0] res_data,

  output logic         frz_valid,
  output logic [15:0]  frz_seq,

  input  logic         ctl_armed,
  input  logic         ctl_release,

  output logic [63:0]  sum_data,
  output logic         sum_valid,
  output logic         trig_fire,
  output logic [3:0]   trig_cause,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  assign scan_out = 12'd0;

  // ==========================================================================
  // Reset and root clock gate
  // ==========================================================================

  logic reset;
  logic core_clk;
  logic core_wake;
  logic work_held;
  logic gate_enable;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // ctl_release is a single pulse, so it opens the gate itself and keeps it
  // open through the work_held term until a quiet frame has passed.
  assign gate_enable = reset || |res_valid || ctl_release || core_wake || work_held;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // ==========================================================================
  // Control inputs
  // ==========================================================================

  logic armed;
  logic release_capture;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      armed           <= 1'b0;
      release_capture <= 1'b0;
    end else begin
      armed           <= ctl_armed;
      release_capture <= ctl_release;
    end
  end

  // ==========================================================================
  // Ring stop
  // ==========================================================================

  logic        core_req;
  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  ring_stop u_ring_stop (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_address   (core_address),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_wake      (core_wake)
  );

  // ==========================================================================
  // Merge and analysis
  // ==========================================================================

  logic        beat_valid;
  logic        beat_header;
  logic        beat_last;
  logic [23:0] beat_data;
  logic [3:0]  beat_interval;
  logic        beat_first;
  logic [31:0] interval_length;
  logic        advance_request;
  logic        events_busy;
  logic        analysis_busy;
  logic        intake_busy;
  logic [5:0]  frame_position;
  logic [3:0]  interval;
  logic        interval_switch;
  logic [15:0] interval_unswept;

  stats_intake u_intake (
    .clk             (core_clk),
    .rst             (reset),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_data        (res_data),
    .beat_valid      (beat_valid),
    .beat_header     (beat_header),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_interval   (beat_interval),
    .beat_first      (beat_first),
    .interval_length (interval_length),
    .advance_request (advance_request),
    .events_busy     (events_busy),
    .frame_position  (frame_position),
    .interval         (interval),
    .interval_switch  (interval_switch),
    .interval_unswept (interval_unswept),
    .busy             (intake_busy)
  );

  logic        ab_select;
  logic [31:0] threshold_interval;
  logic        corrected_valid;
  logic [3:0]  corrected_bin;
  logic        lane_valid;
  logic [3:0]  lane;
  logic [3:0]  lane_bits;
  logic        burst_valid;
  logic [3:0]  burst_bin;
  logic        run_valid;
  logic [3:0]  run_bin;
  logic        end_valid;
  logic [15:0] end_seq;
  logic [4:0]  end_count;
  logic        end_uncorrectable;
  logic        end_framing;
  logic        end_dropped;
  logic [7:0]  end_bits;
  logic [3:0]  end_interval;
  logic [3:0]  end_longest;
  logic [15:0] end_lanes;
  logic        end_interval_reached;
  logic        end_first;

  stats_analysis u_analysis (
    .clk                  (core_clk),
    .rst                  (reset),
    .beat_valid           (beat_valid),
    .beat_header          (beat_header),
    .beat_last            (beat_last),
    .beat_data            (beat_data),
    .beat_interval        (beat_interval),
    .beat_first           (beat_first),
    .ab_select            (ab_select),
    .threshold_interval   (threshold_interval),
    .corrected_valid      (corrected_valid),
    .corrected_bin        (corrected_bin),
    .lane_valid           (lane_valid),
    .lane                 (lane),
    .lane_bits            (lane_bits),
    .burst_valid          (burst_valid),
    .burst_bin            (burst_bin),
    .run_valid            (run_valid),
    .run_bin              (run_bin),
    .end_valid            (end_valid),
    .end_seq              (end_seq),
    .end_count            (end_count),
    .end_uncorrectable    (end_uncorrectable),
    .end_framing          (end_framing),
    .end_dropped          (end_dropped),
    .end_bits             (end_bits),
    .end_interval         (end_interval),
    .end_longest          (end_longest),
    .end_lanes            (end_lanes),
    .end_interval_reached (end_interval_reached),
    .end_first            (end_first),
    .events_busy          (events_busy),
    .busy                 (analysis_busy)
  );

  // ==========================================================================
  // Triggers and summary
  // ==========================================================================

  logic [3:0]  trigger_enable;
  logic [4:0]  threshold_symbols;
  logic [3:0]  threshold_burst;
  logic [3:0]  status_clear;
  logic [3:0]  sticky_causes;
  logic        capture_active;
  logic [15:0] capture_seq;

  stats_trigger u_trigger (
    .clk                  (core_clk),
    .rst                  (reset),
    .end_valid            (end_valid),
    .end_seq              (end_seq),
    .end_count            (end_count),
    .end_uncorrectable    (end_uncorrectable),
    .end_framing          (end_framing),
    .end_dropped          (end_dropped),
    .end_bits             (end_bits),
    .end_interval         (end_interval),
    .end_longest          (end_longest),
    .end_lanes            (end_lanes),
    .end_interval_reached (end_interval_reached),
    .end_first            (end_first),
    .armed                (armed),
    .release_capture      (release_capture),
    .trigger_enable       (trigger_enable),
    .threshold_symbols    (threshold_symbols),
    .threshold_burst      (threshold_burst),
    .status_clear         (status_clear),
    .sum_valid            (sum_valid),
    .sum_data             (sum_data),
    .trig_fire            (trig_fire),
    .trig_cause           (trig_cause),
    .frz_valid            (frz_valid),
    .frz_seq              (frz_seq),
    .sticky_causes        (sticky_causes),
    .capture_active       (capture_active),
    .capture_seq          (capture_seq)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        slot_request;
  logic        slot_write;
  logic [1:0]  slot_sram;
  logic [7:0]  slot_word;
  logic [47:0] staged;
  logic        slot_write_done;
  logic        slot_read_done;
  logic [1:0]  slot_read_sram;
  logic [47:0] read_words [4];

  stats_registers u_registers (
    .clk                 (core_clk),
    .rst                 (reset),
    .core_req            (core_req),
    .core_write          (core_write),
    .core_address        (core_address),
    .core_wdata          (core_wdata),
    .core_ack            (core_ack),
    .core_rdata          (core_rdata),
    .core_request        (core_request),
    .ab_select           (ab_select),
    .interval_length     (interval_length),
    .advance_request     (advance_request),
    .trigger_enable      (trigger_enable),
    .threshold_symbols   (threshold_symbols),
    .threshold_interval  (threshold_interval),
    .threshold_burst     (threshold_burst),
    .status_clear        (status_clear),
    .interval            (interval),
    .sticky_causes       (sticky_causes),
    .capture_active      (capture_active),
    .capture_seq         (capture_seq),
    .count_valid         (end_valid),
    .count_uncorrectable (end_uncorrectable),
    .count_framing       (end_framing),
    .count_dropped       (end_dropped),
    .slot_request        (slot_request),
    .slot_write          (slot_write),
    .slot_sram           (slot_sram),
    .slot_word           (slot_word),
    .staged              (staged),
    .slot_write_done     (slot_write_done),
    .slot_read_done      (slot_read_done),
    .slot_read_sram      (slot_read_sram),
    .read_words          (read_words)
  );

  // ==========================================================================
  // Sweep schedule
  // ==========================================================================

  logic [3:0] chip_enable;
  logic [3:0] write_enable;
  logic [7:0] address [4];
  logic [3:0] read_load;
  logic       take;
  logic [3:0] take_bin;
  logic       sum_load;
  logic       read_clear;
  logic [3:0] read_staged;
  logic [3:0] staged_load;
  logic       activity;

  // Activity for idle tracking
  assign activity = intake_busy || analysis_busy || end_valid || sum_valid || frz_valid
                 || core_request || |res_valid || ctl_release || release_capture;

  stats_sweep u_sweep (
    .clk             (core_clk),
    .rst             (reset),
    .interval         (interval),
    .interval_switch  (interval_switch),
    .interval_unswept (interval_unswept),
    .frame_position   (frame_position),
    .chip_enable     (chip_enable),
    .write_enable    (write_enable),
    .address         (address),
    .read_load       (read_load),
    .take            (take),
    .take_bin        (take_bin),
    .sum_load        (sum_load),
    .read_clear      (read_clear),
    .read_staged     (read_staged),
    .staged_load     (staged_load),
    .slot_request    (slot_request),
    .slot_write      (slot_write),
    .slot_sram       (slot_sram),
    .slot_word       (slot_word),
    .slot_write_done (slot_write_done),
    .slot_read_done  (slot_read_done),
    .slot_read_sram  (slot_read_sram),
    .activity        (activity),
    .work_held       (work_held)
  );

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Widths hold the most events one bin can collect between two takes, 34
  // cycles apart: a header at most every other cycle for hist0, one entry
  // a cycle for hist1 and hist3, ten bits an entry for hist2.
  localparam int CORRECTED_WIDTH = 5;
  localparam int SYMBOL_WIDTH    = 6;
  localparam int BIT_WIDTH       = 9;
  localparam int BURST_WIDTH     = 6;

  logic [CORRECTED_WIDTH-1:0] corrected_taken;
  logic [SYMBOL_WIDTH-1:0]    symbol_taken;
  logic [BIT_WIDTH-1:0]       bit_taken;
  logic [BURST_WIDTH-1:0]     burst_taken;

  stats_accumulator #(
    .WIDTH        (CORRECTED_WIDTH),
    .AMOUNT_WIDTH (1)
  ) u_corrected_counts (
    .clk           (core_clk),
    .rst           (reset),
    .first_valid   (corrected_valid),
    .first_bin     (corrected_bin),
    .first_amount  (1'b1),
    .second_valid  (1'b0),
    .second_bin    (4'd0),
    .second_amount (1'b0),
    .take          (take),
    .take_bin      (take_bin),
    .taken         (corrected_taken)
  );

  stats_accumulator #(
    .WIDTH        (SYMBOL_WIDTH),
    .AMOUNT_WIDTH (1)
  ) u_symbol_counts (
    .clk           (core_clk),
    .rst           (reset),
    .first_valid   (lane_valid),
    .first_bin     (lane),
    .first_amount  (1'b1),
    .second_valid  (1'b0),
    .second_bin    (4'd0),
    .second_amount (1'b0),
    .take          (take),
    .take_bin      (take_bin),
    .taken         (symbol_taken)
  );

  stats_accumulator #(
    .WIDTH        (BIT_WIDTH),
    .AMOUNT_WIDTH (4)
  ) u_bit_counts (
    .clk           (core_clk),
    .rst           (reset),
    .first_valid   (lane_valid),
    .first_bin     (lane),
    .first_amount  (lane_bits),
    .second_valid  (1'b0),
    .second_bin    (4'd0),
    .second_amount (4'd0),
    .take          (take),
    .take_bin      (take_bin),
    .taken         (bit_taken)
  );

  stats_accumulator #(
    .WIDTH        (BURST_WIDTH),
    .AMOUNT_WIDTH (1)
  ) u_burst_counts (
    .clk           (core_clk),
    .rst           (reset),
    .first_valid   (burst_valid),
    .first_bin     (burst_bin),
    .first_amount  (1'b1),
    .second_valid  (run_valid),
    .second_bin    (run_bin),
    .second_amount (1'b1),
    .take          (take),
    .take_bin      (take_bin),
    .taken         (burst_taken)
  );

  // ==========================================================================
  // Histogram memories
  // ==========================================================================

  logic [63:0] read_data  [4];
  logic [47:0] write_data [4];

  stats_hist_update #(
    .INCREMENT_WIDTH (CORRECTED_WIDTH)
  ) u_update0 (
    .clk         (core_clk),
    .read_load   (read_load[0]),
    .read_clear  (read_clear),
    .read_staged (read_staged[0]),
    .read_data   (read_data[0][47:0]),
    .read_word   (read_words[0]),
    .increment   (corrected_taken),
    .sum_load    (sum_load),
    .staged_load (staged_load[0]),
    .staged      (staged),
    .write_data  (write_data[0])
  );

  stats_hist_update #(
    .INCREMENT_WIDTH (SYMBOL_WIDTH)
  ) u_update1 (
    .clk         (core_clk),
    .read_load   (read_load[1]),
    .read_clear  (read_clear),
    .read_staged (read_staged[1]),
    .read_data   (read_data[1][47:0]),
    .read_word   (read_words[1]),
    .increment   (symbol_taken),
    .sum_load    (sum_load),
    .staged_load (staged_load[1]),
    .staged      (staged),
    .write_data  (write_data[1])
  );

  // The bit-error path of hist2 is the one that the saturating revision
  // changes, so it stays in an instance of its own.
  stats_hist_update #(
    .INCREMENT_WIDTH (BIT_WIDTH)
  ) u_update2 (
    .clk         (core_clk),
    .read_load   (read_load[2]),
    .read_clear  (read_clear),
    .read_staged (read_staged[2]),
    .read_data   (read_data[2][47:0]),
    .read_word   (read_words[2]),
    .increment   (bit_taken),
    .sum_load    (sum_load),
    .staged_load (staged_load[2]),
    .staged      (staged),
    .write_data  (write_data[2])
  );

  stats_hist_update #(
    .INCREMENT_WIDTH (BURST_WIDTH)
  ) u_update3 (
    .clk         (core_clk),
    .read_load   (read_load[3]),
    .read_clear  (read_clear),
    .read_staged (read_staged[3]),
    .read_data   (read_data[3][47:0]),
    .read_word   (read_words[3]),
    .increment   (burst_taken),
    .sum_load    (sum_load),
    .staged_load (staged_load[3]),
    .staged      (staged),
    .write_data  (write_data[3])
  );

  hist_sram u_hist0 (
    .clk          (core_clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   ({16'd0, write_data[0]}),
    .read_data    (read_data[0])
  );

  hist_sram u_hist1 (
    .clk          (core_clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   ({16'd0, write_data[1]}),
    .read_data    (read_data[1])
  );

  hist_sram u_hist2 (
    .clk          (core_clk),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable[2]),
    .address      (address[2]),
    .write_data   ({16'd0, write_data[2]}),
    .read_data    (read_data[2])
  );

  hist_sram u_hist3 (
    .clk          (core_clk),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_enable[3]),
    .address      (address[3]),
    .write_data   ({16'd0, write_data[3]}),
    .read_data    (read_data[3])
  );

endmodule
