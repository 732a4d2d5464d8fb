// ============================================================================
// slice_chien.sv
// Chien search over P positions per cycle
// ============================================================================

module slice_chien
  import gf_pkg::*;
#(
  parameter int SYMBOLS_PER_CYCLE = 8
) (
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 loc_valid,
  output logic                                 loc_ready,
  input  logic [159:0]                         loc_lambda,
  input  logic [149:0]                         loc_aux,
  input  logic [4:0]                           loc_length,
  input  logic                                 loc_overflow,
  input  logic [4:0]                           loc_exponent,
  input  logic [9:0]                           loc_weight,
  input  logic [18:0]                          loc_tag,

  input  logic                                 dec_space,
  input  logic                                 dec_space_idle,
  input  logic [1:0]                           context_busy,
  input  logic                                 queue_room,

  output logic                                 start_valid,
  output logic                                 start_context,
  output logic [18:0]                          start_tag,
  output logic [4:0]                           start_length,
  output logic                                 start_overflow,
  output logic [4:0]                           start_exponent,
  output logic [9:0]                           start_weight,

  output logic                                 group_valid,
  output logic                                 group_last,
  output logic                                 group_context,
  output logic [9:0]                           group_base,
  output logic [SYMBOLS_PER_CYCLE-1:0]         group_mask,
  output logic [SYMBOLS_PER_CYCLE-1:0][9:0]    group_odd,
  output logic [SYMBOLS_PER_CYCLE-1:0][9:0]    group_aux
);

  localparam int P           = SYMBOLS_PER_CYCLE;
  localparam int POSITIONS   = 544;
  localparam int GROUPS      = (POSITIONS + P - 1) / P;
  localparam int LAST_BASE   = P * (GROUPS - 1);
  localparam int LAST_OFFSET = POSITIONS - 1 - LAST_BASE;
  localparam int TERMS       = 16;
  localparam int AUX_TERMS   = 15;

  logic         running;
  logic         current_context;
  logic         next_context;
  logic [9:0]   base;
  gf_t          lambda_term [TERMS];
  gf_t          aux_term [AUX_TERMS];

  gf_t          even_value [P];
  gf_t          odd_value [P];
  gf_t          aux_value [P];
  logic [P-1:0] root;
  logic         last;
  logic         advance;

  // --------------------------------------------------------------------------
  // Evaluation
  // --------------------------------------------------------------------------

  // Position i is the root candidate X^-1 = alpha^(i - 543). Term k holds
  // coefficient k times alpha^((base - 543) k), so offset m within the group
  // is one constant multiply by alpha^(k m) away.
  always_comb begin
    for (int m = 0; m < P; m++) begin
      even_value[m] = lambda_term[0];
      odd_value[m]  = '0;
      for (int k = 1; k < TERMS; k++) begin
        if (k % 2 == 1) begin
          odd_value[m] = odd_value[m] ^ gf_multiply_constant(lambda_term[k], gf_alpha_power(k * m));
        end else begin
          even_value[m] = even_value[m] ^ gf_multiply_constant(lambda_term[k], gf_alpha_power(k * m));
        end
      end

      aux_value[m] = aux_term[0];
      for (int k = 1; k < AUX_TERMS; k++) begin
        aux_value[m] = aux_value[m] ^ gf_multiply_constant(aux_term[k], gf_alpha_power(k * m));
      end

      root[m] = (even_value[m] == odd_value[m]) && (!last || m <= LAST_OFFSET);
    end
  end

  assign last = (base == 10'(LAST_BASE));

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  // The next codeword may load in the cycle of the last group, so passes
  // follow each other without a gap.
  //
  // With no codeword in this unit or the divider, one free result buffer is
  // enough. That flag is registered, which is safe because only a start puts
  // a codeword in flight.
  logic idle_space;

  assign advance   = running && queue_room;
  assign loc_ready = (dec_space || idle_space) && !context_busy[next_context] && (!running || (advance && last));

  assign start_valid    = loc_valid && loc_ready;
  assign start_context  = next_context;
  assign start_tag      = loc_tag;
  assign start_length   = loc_length;
  assign start_overflow = loc_overflow;
  assign start_exponent = loc_exponent;
  assign start_weight   = gf_multiply(loc_weight, loc_lambda[9:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      next_context <= 1'b0;
      group_valid  <= 1'b0;
    end else begin
      if (start_valid) begin
        running      <= 1'b1;
        next_context <= !next_context;
      end else if (advance && last) begin
        running <= 1'b0;
      end

      group_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_space <= 1'b0;
    end else begin
      idle_space <= dec_space_idle && context_busy == 2'b00 && !start_valid;
    end
  end

  // Load or step the terms
  always_ff @(posedge clk) begin
    if (start_valid) begin
      current_context <= next_context;
      base            <= '0;
      for (int k = 0; k < TERMS; k++) begin
        lambda_term[k] <= gf_multiply_constant(loc_lambda[10*k +: 10], gf_alpha_power(-543 * k));
      end
      for (int k = 0; k < AUX_TERMS; k++) begin
        aux_term[k] <= gf_multiply_constant(loc_aux[10*k +: 10], gf_alpha_power(-543 * k));
      end
    end else if (advance) begin
      base <= base + 10'(P);
      for (int k = 1; k < TERMS; k++) begin
        lambda_term[k] <= gf_multiply_constant(lambda_term[k], gf_alpha_power(k * P));
      end
      for (int k = 1; k < AUX_TERMS; k++) begin
        aux_term[k] <= gf_multiply_constant(aux_term[k], gf_alpha_power(k * P));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group register
  // --------------------------------------------------------------------------

  // Loaded in every cycle, because group_valid alone marks a group that was
  // evaluated. This keeps the stall off the enables of these flops.
  always_ff @(posedge clk) begin
    group_last    <= last;
    group_context <= current_context;
    group_base    <= base;
    group_mask    <= root;
    for (int m = 0; m < P; m++) begin
      group_odd[m] <= odd_value[m];
      group_aux[m] <= aux_value[m];
    end
  end

endmodule
