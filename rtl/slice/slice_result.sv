// ============================================================================
// slice_result.sv
// Result queue and result stream in arrival order
// ============================================================================

module slice_result (
  input  logic        clk,
  input  logic        rst,

  input  logic        head_valid,
  input  logic [15:0] head_seq,
  input  logic        head_decode,
  input  logic [11:0] head_dropped,
  input  logic [11:0] head_framing,
  output logic        pop,

  output logic        dec_space,
  output logic        dec_space_idle,
  input  logic        dec_entry_valid,
  input  logic [9:0]  dec_entry_position,
  input  logic [9:0]  dec_entry_value,
  input  logic        dec_end_valid,
  input  logic        dec_end_uncorrectable,
  input  logic [4:0]  dec_end_count,
  input  logic [18:0] dec_end_tag,

  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [31:0] res_data,

  output logic        done,
  output logic [2:0]  done_slot,
  output logic        busy
);

  // ==========================================================================
  // Codeword buffers
  // ==========================================================================

  localparam int ENTRIES = 15;

  logic [1:0][ENTRIES-1:0][19:0] entry;
  logic [1:0][3:0]               fill;
  logic [1:0]                    ended;
  logic [1:0]                    uncorrectable;
  logic [1:0][18:0]              tag;
  logic                          fill_index;
  logic                          drain_index;
  logic                          entry_buffer;
  logic [3:0]                    entry_index;
  logic                          drained;

  // An entry in the cycle of dec_end_valid already belongs to the next
  // codeword.
  assign entry_buffer = dec_end_valid ? ~fill_index : fill_index;
  assign entry_index  = dec_end_valid ? 4'd0 : fill[fill_index];

  // A codeword whose entries have started but not ended cannot be seen
  // before its first entry. Space is therefore granted only while no
  // finished codeword waits, so a codeword still in its divider tail and
  // the one about to start each find a free buffer. dec_space_idle says
  // that one buffer is free, which is enough while no codeword is in the
  // Chien unit or the divider.
  assign dec_space      = ended == 2'b00;
  assign dec_space_idle = ended != 2'b11 & ~dec_end_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_index  <= 1'b0;
      drain_index <= 1'b0;
      ended       <= 2'b00;
      fill        <= '0;
    end else begin
      fill_index  <= fill_index ^ dec_end_valid;
      drain_index <= drain_index ^ drained;

      for (int b = 0; b < 2; b++) begin
        if (dec_entry_valid && entry_buffer == 1'(b)) begin
          fill[b] <= entry_index + 4'd1;
        end else if (drained && drain_index == 1'(b)) begin
          fill[b] <= 4'd0;
        end

        if (dec_end_valid && fill_index == 1'(b)) begin
          ended[b] <= 1'b1;
        end else if (drained && drain_index == 1'(b)) begin
          ended[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_entry_valid) begin
      entry[entry_buffer][entry_index] <= {dec_entry_value, dec_entry_position};
    end

    if (dec_end_valid) begin
      uncorrectable[fill_index] <= dec_end_uncorrectable;
      tag[fill_index]           <= dec_end_tag;
    end
  end

  // ==========================================================================
  // Record sequence
  // ==========================================================================

  // The head entry of the order queue is sent record by record, and it is
  // popped with its last record.
  logic        decode_sent;
  logic [11:0] dropped_sent;
  logic [11:0] framing_sent;
  logic [3:0]  beat;
  logic        in_decode;
  logic        in_dropped;
  logic        in_framing;
  logic [3:0]  beat_count;
  logic        last_beat;
  logic        emit;
  logic        record_done;
  logic        entry_done;
  logic [15:0] record_seq;
  logic        stage_full;

  assign in_decode  = head_valid & head_decode & ~decode_sent;
  assign in_dropped = head_valid & ~in_decode & dropped_sent != head_dropped;
  assign in_framing = head_valid & ~in_decode & ~in_dropped & framing_sent != head_framing;

  assign beat_count = uncorrectable[drain_index] ? 4'd0 : fill[drain_index];
  assign last_beat  = beat == beat_count;
  assign record_seq = head_seq + {1'b0, 13'(decode_sent) + 13'(dropped_sent) + 13'(framing_sent), 2'd0};

  assign emit        = ~stage_full & ((in_decode & ended[drain_index]) | in_dropped | in_framing);
  assign record_done = emit & (~in_decode | last_beat);
  assign drained     = emit & in_decode & last_beat;

  always_comb begin
    if (in_decode) begin
      entry_done = head_dropped == 12'd0 && head_framing == 12'd0;
    end else if (in_dropped) begin
      entry_done = dropped_sent + 12'd1 == head_dropped && head_framing == 12'd0;
    end else begin
      entry_done = framing_sent + 12'd1 == head_framing;
    end
  end

  assign pop = record_done & entry_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_sent  <= 1'b0;
      dropped_sent <= 12'd0;
      framing_sent <= 12'd0;
      beat         <= 4'd0;
    end else if (pop) begin
      decode_sent  <= 1'b0;
      dropped_sent <= 12'd0;
      framing_sent <= 12'd0;
      beat         <= 4'd0;
    end else if (emit) begin
      if (in_decode) begin
        decode_sent <= last_beat;
        beat        <= last_beat ? 4'd0 : beat + 4'd1;
      end
      if (in_dropped) begin
        dropped_sent <= dropped_sent + 12'd1;
      end
      if (in_framing) begin
        framing_sent <= framing_sent + 12'd1;
      end
    end
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  //   header: 23:19 count, 18 uncorrectable, 17 dropped, 16 framing, 15:0 seq
  //   entry:  19:10 value, 9:0 position
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_release;
  logic [2:0]  beat_slot;

  always_comb begin
    if (!in_decode) begin
      beat_data = {8'd0, 5'd0, 1'b0, in_dropped, in_framing, record_seq};
    end else if (beat == 4'd0) begin
      beat_data = {8'd0, 1'b0, beat_count, uncorrectable[drain_index], 2'b00, tag[drain_index][15:0]};
    end else begin
      beat_data = 32'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (beat == 4'(e + 1)) begin
          beat_data = {12'd0, entry[drain_index][e]};
        end
      end
    end
  end

  assign beat_last    = record_done;
  assign beat_release = drained;
  assign beat_slot    = tag[drain_index][18:16];

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // Beats pass a two-entry queue of registers on their way to the output
  // register. res_ready then reaches only the load of the output register
  // and the queue's read side, and the record sequence decides from
  // registers alone while one beat a cycle still goes out.
  logic [1:0][36:0] staged;
  logic             stage_write;
  logic             stage_read;
  logic [1:0]       stage_count;
  logic             move;
  logic             load_output;
  logic             take;
  logic             output_release;
  logic [2:0]       output_slot;

  assign stage_full  = stage_count == 2'd2;
  assign move        = res_valid & res_ready;
  assign load_output = ~res_valid | res_ready;
  assign take        = load_output & stage_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= 1'b0;
      stage_read  <= 1'b0;
      stage_count <= 2'd0;
      res_valid   <= 1'b0;
      done        <= 1'b0;
    end else begin
      stage_write <= stage_write ^ emit;
      stage_read  <= stage_read ^ take;
      stage_count <= stage_count + 2'(emit) - 2'(take);
      if (load_output) begin
        res_valid <= stage_count != 2'd0;
      end
      done <= move & output_release;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      staged[stage_write] <= {beat_slot, beat_release, beat_last, beat_data};
    end

    if (take) begin
      {output_slot, output_release, res_last, res_data} <= staged[stage_read];
    end

    done_slot <= output_slot;
  end

  assign busy = head_valid | ended != 2'b00 | stage_count != 2'd0 | res_valid | done;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(dec_entry_valid && (ended[entry_buffer] || entry_index == 4'(ENTRIES))));
      assert (!(dec_end_valid && ended[fill_index]));
      assert (!(dec_end_valid && !dec_end_uncorrectable && 5'(fill[fill_index]) != dec_end_count));
      assert (!(emit && in_decode && beat == 4'd0 && tag[drain_index][15:0] != record_seq));
    end
  end

endmodule
