// ============================================================================
// slice_slots.sv
// Ring slot states, slot choice and freeze capture
// ============================================================================

module slice_slots (
  input  logic             clk,
  input  logic             rst,

  input  logic             alloc,
  input  logic             complete,
  input  logic             abort,
  input  logic [2:0]       write_slot,
  input  logic [15:0]      alloc_seq,

  input  logic             read_start,
  input  logic [2:0]       read_slot,

  input  logic             done,
  input  logic [2:0]       done_slot,

  input  logic             freeze_pending,
  input  logic [15:0]      freeze_seq,
  input  logic             release_pending,

  output logic             next_valid,
  output logic [2:0]       next_slot,
  output logic [6:0]       next_base,

  output logic [6:0][15:0] slot_seq,
  output logic [6:0][2:0]  slot_state,
  output logic [6:0]       slot_held,
  output logic [6:0]       slot_valid,
  output logic             capture_active,
  output logic [15:0]      capture_seq,
  output logic             busy
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SLOTS         = 7;
  localparam int ROWS_PER_SLOT = 17;

  localparam logic [2:0] STATE_FREE      = 3'd0;
  localparam logic [2:0] STATE_WRITING   = 3'd1;
  localparam logic [2:0] STATE_WRITTEN   = 3'd2;
  localparam logic [2:0] STATE_DECODING  = 3'd3;
  localparam logic [2:0] STATE_DONE_WAIT = 3'd4;
  localparam logic [2:0] STATE_HELD      = 3'd5;

  // Window [low, low + 11] modulo 2^16, with low = frz_seq - 3. The upper
  // 12 bits are compared for equality with low or with low + 16, chosen by
  // the borrow of the lower 4 bits, so no 16-bit subtract is needed.
  function automatic logic in_window(input logic [15:0] seq, input logic [15:0] low, input logic [11:0] low_next);
    logic [4:0] low_difference;
    logic       high_match;
    low_difference = {1'b0, seq[3:0]} - {1'b0, low[3:0]};
    high_match     = low_difference[4] ? seq[15:4] == low_next : seq[15:4] == low[15:4];
    return high_match && low_difference[3:0] <= 4'd11;
  endfunction

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic        freeze_go;
  logic        capture_now;
  logic        compare;
  logic        apply;
  logic [6:0]  candidate;
  logic [6:0]  next_onehot;

  assign freeze_go   = freeze_pending & (~capture_active | release_pending);
  assign capture_now = capture_active & ~release_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_active <= 1'b0;
      compare        <= 1'b0;
      apply          <= 1'b0;
    end else begin
      compare <= freeze_go;
      apply   <= compare & ~release_pending;
      if (freeze_go) begin
        capture_active <= 1'b1;
      end else if (release_pending) begin
        capture_active <= 1'b0;
      end
    end
  end

  localparam logic [15:0] WINDOW_BEFORE = 16'd3;

  logic [15:0] capture_low;
  logic [11:0] capture_low_next;

  // capture_seq is read back in STATUS, whose reset value is 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_seq <= 16'd0;
    end else if (freeze_go) begin
      capture_seq <= freeze_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (freeze_go) begin
      capture_low <= freeze_seq - WINDOW_BEFORE;
    end
  end

  assign capture_low_next = capture_low[15:4] + 12'd1;

  // A codeword is decided once freeze_seq, the seq of the latest summary of
  // fec_stats, is 3 or more past it. A window starts 3 seqs before its
  // trigger, so only the freeze that comes with that summary can still hold
  // it, and the freeze edges keep such a FREE slot from the writer.
  function automatic logic decided(input logic [15:0] distance);
    return !distance[15] && (distance[14:2] != 13'd0 || distance[1:0] == 2'd3);
  endfunction

  // W of a freeze whose trigger is trigger_seq
  function automatic logic in_freeze_window(input logic [15:0] seq, input logic [15:0] trigger_seq);
    logic [15:0] distance;
    distance = seq - trigger_seq;
    return distance >= 16'hFFFD || distance <= 16'd8;
  endfunction

  // ==========================================================================
  // Slot states
  // ==========================================================================

  // A freeze takes three edges. The first loads the capture seq, the second
  // compares every slot's seq with the window and the third sets the held
  // bits, so no compare starts from the ungated freeze register. The slot
  // choice register skips the candidates from the third edge on. A codeword
  // that starts in between and would take a slot of the window is dropped,
  // so held content is never overwritten (slot choice below).
  logic [6:0] enter_wait;
  logic [6:0] aborted;
  logic [6:0] eligible;
  logic [6:0] leaving;
  logic [6:0] in_window_now;
  logic [6:0] slot_decided;

  for (genvar n = 0; n < SLOTS; n++) begin : g_slot
    logic       alloc_here;
    logic       complete_here;
    logic       abort_here;
    logic       start_here;
    logic       done_here;
    logic       expire;
    logic [15:0] distance;
    logic       decided_here;
    logic       stale;
    logic       held_end;
    logic       held_next;
    logic [2:0] state_next;

    assign alloc_here    = alloc && next_onehot[n];
    assign complete_here = complete && write_slot == n;
    assign abort_here    = abort && write_slot == n;
    assign start_here    = read_start && read_slot == n;
    assign done_here     = done && done_slot == n;
    assign held_end = ~release_pending & (slot_held[n] | (apply & candidate[n]));
    assign expire   = (slot_state[n] == STATE_DONE_WAIT || (slot_state[n] == STATE_HELD && release_pending)) &&
                      (held_end || decided_here);

    // A decision is kept, since a capture that lasts 2^15 seqs would take a
    // held codeword out of the range that decided() reads. For the same
    // reason FREE content that old loses its valid bit, so that it never
    // aliases into a later window.
    assign distance     = freeze_seq - slot_seq[n];
    assign decided_here = slot_decided[n] | decided(distance);
    assign stale        = slot_state[n] == STATE_FREE && distance[15];

    always_comb begin
      if (alloc_here) begin
        held_next = capture_now & in_window(alloc_seq, capture_low, capture_low_next);
      end else if (abort_here) begin
        held_next = 1'b0;
      end else begin
        held_next = held_end;
      end
    end

    always_comb begin
      if (alloc_here) begin
        state_next = STATE_WRITING;
      end else if (abort_here) begin
        state_next = STATE_FREE;
      end else if (complete_here) begin
        state_next = STATE_WRITTEN;
      end else if (start_here) begin
        state_next = STATE_DECODING;
      end else if (done_here) begin
        state_next = STATE_DONE_WAIT;
      end else if (expire) begin
        state_next = held_end ? STATE_HELD : STATE_FREE;
      end else if (slot_state[n] == STATE_HELD && release_pending) begin
        state_next = STATE_DONE_WAIT;
      end else if (slot_state[n] == STATE_FREE && held_end) begin
        state_next = STATE_HELD;
      end else begin
        state_next = slot_state[n];
      end
    end

    assign enter_wait[n] = (state_next == STATE_DONE_WAIT && slot_state[n] != STATE_DONE_WAIT) ||
                           (slot_state[n] == STATE_HELD && release_pending);
    assign aborted[n]    = abort_here;
    assign eligible[n]   = (slot_state[n] == STATE_FREE || (expire && !held_end) || abort_here) &&
                           !(apply && candidate[n] && !abort_here) && !alloc_here;
    assign leaving[n]    = expire;
    assign in_window_now[n] = slot_valid[n] && !abort_here && !stale && in_freeze_window(slot_seq[n], freeze_seq);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_state[n] <= STATE_FREE;
        slot_held[n]  <= 1'b0;
        slot_valid[n] <= 1'b0;
      end else begin
        slot_state[n] <= state_next;
        slot_held[n]  <= held_next;
        if (alloc_here) begin
          slot_valid[n] <= 1'b1;
        end else if (abort_here || stale) begin
          slot_valid[n] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || alloc_here) begin
        slot_decided[n] <= 1'b0;
      end else if (slot_valid[n] && decided_here) begin
        slot_decided[n] <= 1'b1;
      end
    end

    // A slot taken on the compare edge had no valid content in the window,
    // and the allocation itself holds its new seq. Content cut short on that
    // edge is no longer valid, so its slot is no candidate.
    always_ff @(posedge clk) begin
      if (alloc_here) begin
        slot_seq[n] <= alloc_seq;
      end

      if (compare) begin
        candidate[n] <= slot_valid[n] & ~abort_here & ~stale & in_window(slot_seq[n], capture_low, capture_low_next);
      end
    end
  end

  // ==========================================================================
  // Slot choice
  // ==========================================================================

  // older[pair(n, m)] for n < m: slot n finished before slot m, where a slot
  // finishes as it enters DONE_WAIT. Slots that finish on the same edge keep
  // their order. A cut-short codeword leaves its slot as the oldest, so a run
  // of them reuses one slot.
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  function automatic int pair(input int n, input int m);
    return n * SLOTS - n * (n + 1) / 2 + m - n - 1;
  endfunction

  logic [PAIRS-1:0] older;
  logic [6:0]       choice;
  logic [6:0]       pick;
  logic [2:0]       pick_slot;

  for (genvar n = 0; n < SLOTS; n++) begin : g_age_row
    for (genvar m = n + 1; m < SLOTS; m++) begin : g_age
      always_ff @(posedge clk) begin
        if (rst) begin
          older[pair(n, m)] <= 1'b1;
        end else if (aborted[n]) begin
          older[pair(n, m)] <= 1'b1;
        end else if (aborted[m]) begin
          older[pair(n, m)] <= 1'b0;
        end else if (enter_wait[n] && !enter_wait[m]) begin
          older[pair(n, m)] <= 1'b0;
        end else if (enter_wait[m] && !enter_wait[n]) begin
          older[pair(n, m)] <= 1'b1;
        end
      end
    end
  end

  // A slot that becomes FREE on this edge, by its decision or by an abort,
  // is already in the choice, and an aborted slot comes first.
  logic [6:0] aborting;

  assign aborting = aborted & eligible;
  assign choice   = |aborting ? aborting : eligible;

  always_comb begin
    pick_slot = 3'd0;
    for (int n = 0; n < SLOTS; n++) begin
      pick[n] = choice[n];
      for (int m = 0; m < SLOTS; m++) begin
        if (m < n) begin
          pick[n] = pick[n] & (~choice[m] | ~older[pair(m, n)]);
        end else if (m > n) begin
          pick[n] = pick[n] & (~choice[m] | older[pair(n, m)]);
        end
      end
      if (pick[n]) begin
        pick_slot = 3'(n);
      end
    end
  end

  logic any_choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      any_choice  <= 1'b0;
      next_onehot <= 7'b0000000;
    end else begin
      any_choice  <= |choice;
      next_onehot <= pick;
    end
  end

  // The choice is registered, so the writer takes it one cycle later.
  // Every FREE slot's codeword was decided at an earlier summary, before the
  // freeze's trigger, and so lies before its window. The choice made in the
  // cycle of freeze_go is compared with the window of its freeze seq, which
  // catches the slot of seq frz_seq - 3 that the freeze itself decides and a
  // slot that a release on the same edge gives back. No codeword takes such
  // a slot, and none takes a candidate on the edge that holds it.
  logic chosen_in_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_in_window <= 1'b0;
    end else begin
      chosen_in_window <= |(pick & in_window_now);
    end
  end

  assign next_valid = any_choice & ~(compare & chosen_in_window) & ~(apply & |(candidate & next_onehot));

  always_ff @(posedge clk) begin
    next_slot <= pick_slot;
    next_base <= 7'(ROWS_PER_SLOT * pick_slot);
  end

  // ==========================================================================
  // Work
  // ==========================================================================

  // A slot in DONE_WAIT holds no work until fec_stats has decided it, which
  // freeze_seq shows on the ungated clock.
  always_comb begin
    busy = compare | apply | |leaving;
    for (int n = 0; n < SLOTS; n++) begin
      if (slot_state[n] != STATE_FREE && slot_state[n] != STATE_HELD && slot_state[n] != STATE_DONE_WAIT) begin
        busy = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(alloc && slot_state[next_slot] != STATE_FREE));
      assert (!(complete && slot_state[write_slot] != STATE_WRITING));
      assert (!(read_start && slot_state[read_slot] != STATE_WRITTEN));
      assert (!(done && slot_state[done_slot] != STATE_DECODING));
      assert ((pick & (pick - 7'd1)) == 7'd0);
      assert ((slot_held & ~slot_valid) == 7'd0);
      assert (!(alloc && (freeze_go || compare) && slot_valid[next_slot] &&
                in_freeze_window(slot_seq[next_slot], freeze_go ? freeze_seq : capture_seq)));
    end
  end

endmodule
