// ============================================================================
// slice_order.sv
// Arrival order of the slice's codewords
// ============================================================================

module slice_order (
  input  logic        clk,
  input  logic        rst,

  input  logic        push_decode,
  input  logic        push_dropped,
  input  logic        push_framing,
  input  logic [15:0] push_seq,

  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_seq,
  output logic        head_decode,
  output logic [11:0] head_dropped,
  output logic [11:0] head_framing
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  // An entry holds up to three runs in arrival order: one decoded codeword,
  // then dropped codewords, then framing ones. Seqs step by 4 within a run
  // and across the runs of an entry. Records are never merged into the head
  // entry, which the result queue may be sending and popping, so an entry
  // does not change once it is at the head.
  localparam int          DEPTH     = 16;
  localparam logic [11:0] COUNT_MAX = 12'd4095;

  logic [DEPTH-1:0][15:0] entry_seq;
  logic [DEPTH-1:0]       entry_decode;
  logic [DEPTH-1:0][11:0] entry_dropped;
  logic [DEPTH-1:0][11:0] entry_framing;
  logic [4:0]             write_index;
  logic [4:0]             read_index;
  logic [4:0]             count;
  logic [3:0]             tail;
  logic [11:0]            tail_dropped;
  logic [11:0]            tail_framing;
  logic                   tail_open;
  logic                   merge_dropped;
  logic                   merge_framing;
  logic                   append;

  // The tail's run counts are kept beside the array as well, so a merge
  // needs no read of the array. The indexes carry a wrap bit, and the count
  // is taken from them, so a pop only steps the read index.
  assign count         = write_index - read_index;
  assign tail_open     = count >= 5'd2;
  assign merge_dropped = push_dropped & tail_open & tail_framing == 12'd0 & tail_dropped != COUNT_MAX;
  assign merge_framing = push_framing & tail_open & tail_framing != COUNT_MAX;
  assign append        = push_decode | (push_dropped & ~merge_dropped) | (push_framing & ~merge_framing);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 5'd0;
      read_index  <= 5'd0;
    end else begin
      write_index <= write_index + 5'(append);
      read_index  <= read_index + 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      tail         <= write_index[3:0];
      tail_dropped <= 12'(push_dropped);
      tail_framing <= 12'(push_framing);
    end else if (merge_dropped) begin
      tail_dropped <= tail_dropped + 12'd1;
    end else if (merge_framing) begin
      tail_framing <= tail_framing + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      entry_seq[write_index[3:0]]     <= push_seq;
      entry_decode[write_index[3:0]]  <= push_decode;
      entry_dropped[write_index[3:0]] <= 12'(push_dropped);
      entry_framing[write_index[3:0]] <= 12'(push_framing);
    end

    if (merge_dropped) begin
      entry_dropped[tail] <= tail_dropped + 12'd1;
    end

    if (merge_framing) begin
      entry_framing[tail] <= tail_framing + 12'd1;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  // The head is read into registers, so the result queue's decisions start
  // from flops. After a pop the next entry shows one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= count != 5'd0 && !pop;
    end
  end

  always_ff @(posedge clk) begin
    head_seq     <= entry_seq[read_index[3:0]];
    head_decode  <= entry_decode[read_index[3:0]];
    head_dropped <= entry_dropped[read_index[3:0]];
    head_framing <= entry_framing[read_index[3:0]];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [15:0] tail_next_seq;

  assign tail_next_seq = entry_seq[tail] + {1'b0, 13'(entry_decode[tail]) + 13'(tail_dropped) + 13'(tail_framing), 2'd0};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(append && count == 5'(DEPTH) && !pop));
      assert (!((merge_dropped || merge_framing) && push_seq != tail_next_seq));
      assert (!(pop && !head_valid));
      assert (32'(push_decode) + 32'(push_dropped) + 32'(push_framing) <= 1);
    end
  end

endmodule
