// ============================================================================
// slice_decoder.sv
// Reed-Solomon decoder datapath of one slice
// ============================================================================

module slice_decoder #(
  parameter int SYMBOLS_PER_CYCLE = 8
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               sym_valid,
  input  logic [10*SYMBOLS_PER_CYCLE-1:0]    sym_data,
  input  logic                               sym_first,
  input  logic                               sym_last,
  input  logic [18:0]                        sym_tag,
  output logic                               syn_busy,

  input  logic                               dec_space,
  input  logic                               dec_space_idle,
  output logic                               dec_entry_valid,
  output logic [9:0]                         dec_entry_position,
  output logic [9:0]                         dec_entry_value,
  output logic                               dec_end_valid,
  output logic                               dec_end_uncorrectable,
  output logic [4:0]                         dec_end_count,
  output logic [18:0]                        dec_end_tag,
  output logic                               dec_idle
);

  localparam int P = SYMBOLS_PER_CYCLE;

  // syndromes
  logic         syn_valid;
  logic         syn_ready;
  logic [299:0] syn_data;
  logic [18:0]  syn_tag;
  logic         syndrome_holds;

  // locator
  logic         loc_valid;
  logic         loc_ready;
  logic [159:0] loc_lambda;
  logic [149:0] loc_aux;
  logic [4:0]   loc_length;
  logic         loc_overflow;
  logic [4:0]   loc_exponent;
  logic [9:0]   loc_weight;
  logic [18:0]  loc_tag;
  logic         solver_holds;

  // codeword start
  logic         start_valid;
  logic         start_context;
  logic [18:0]  start_tag;
  logic [4:0]   start_length;
  logic         start_overflow;
  logic [4:0]   start_exponent;
  logic [9:0]   start_weight;
  logic [1:0]   context_busy;

  // roots
  logic                group_valid;
  logic                group_last;
  logic                group_context;
  logic [9:0]          group_base;
  logic [P-1:0]        group_mask;
  logic [P-1:0][9:0]   group_odd;
  logic [P-1:0][9:0]   group_aux;
  logic                queue_room;
  logic [1:0]          pending;
  logic [9:0]          head_position;
  logic [9:0]          head_odd;
  logic [9:0]          head_aux;
  logic                pop;
  logic                pop_context;

  // --------------------------------------------------------------------------
  // Syndromes
  // --------------------------------------------------------------------------

  slice_syndrome #(
    .SYMBOLS_PER_CYCLE (P)
  ) u_syndrome (
    .clk            (clk),
    .rst            (rst),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .sym_tag        (sym_tag),
    .syn_busy       (syn_busy),
    .syn_valid      (syn_valid),
    .syn_ready      (syn_ready),
    .syn_data       (syn_data),
    .syn_tag        (syn_tag),
    .holds_codeword (syndrome_holds)
  );

  // --------------------------------------------------------------------------
  // Key equation
  // --------------------------------------------------------------------------

  slice_solver u_solver (
    .clk            (clk),
    .rst            (rst),
    .syn_valid      (syn_valid),
    .syn_ready      (syn_ready),
    .syn_data       (syn_data),
    .syn_tag        (syn_tag),
    .loc_valid      (loc_valid),
    .loc_ready      (loc_ready),
    .loc_lambda     (loc_lambda),
    .loc_aux        (loc_aux),
    .loc_length     (loc_length),
    .loc_overflow   (loc_overflow),
    .loc_exponent   (loc_exponent),
    .loc_weight     (loc_weight),
    .loc_tag        (loc_tag),
    .holds_codeword (solver_holds)
  );

  // --------------------------------------------------------------------------
  // Chien search
  // --------------------------------------------------------------------------

  slice_chien #(
    .SYMBOLS_PER_CYCLE (P)
  ) u_chien (
    .clk            (clk),
    .rst            (rst),
    .loc_valid      (loc_valid),
    .loc_ready      (loc_ready),
    .loc_lambda     (loc_lambda),
    .loc_aux        (loc_aux),
    .loc_length     (loc_length),
    .loc_overflow   (loc_overflow),
    .loc_exponent   (loc_exponent),
    .loc_weight     (loc_weight),
    .loc_tag        (loc_tag),
    .dec_space      (dec_space),
    .dec_space_idle (dec_space_idle),
    .context_busy   (context_busy),
    .queue_room     (queue_room),
    .start_valid    (start_valid),
    .start_context  (start_context),
    .start_tag      (start_tag),
    .start_length   (start_length),
    .start_overflow (start_overflow),
    .start_exponent (start_exponent),
    .start_weight   (start_weight),
    .group_valid    (group_valid),
    .group_last     (group_last),
    .group_context  (group_context),
    .group_base     (group_base),
    .group_mask     (group_mask),
    .group_odd      (group_odd),
    .group_aux      (group_aux)
  );

  slice_root_queue #(
    .SYMBOLS_PER_CYCLE (P),
    .ENTRIES           (15)
  ) u_root_queue (
    .clk           (clk),
    .rst           (rst),
    .group_valid   (group_valid),
    .group_context (group_context),
    .group_base    (group_base),
    .group_mask    (group_mask),
    .group_odd     (group_odd),
    .group_aux     (group_aux),
    .room          (queue_room),
    .pending       (pending),
    .head_position (head_position),
    .head_odd      (head_odd),
    .head_aux      (head_aux),
    .pop           (pop),
    .pop_context   (pop_context)
  );

  // --------------------------------------------------------------------------
  // Error values
  // --------------------------------------------------------------------------

  slice_forney u_forney (
    .clk                   (clk),
    .rst                   (rst),
    .start_valid           (start_valid),
    .start_context         (start_context),
    .start_tag             (start_tag),
    .start_length          (start_length),
    .start_overflow        (start_overflow),
    .start_exponent        (start_exponent),
    .start_weight          (start_weight),
    .context_busy          (context_busy),
    .group_valid           (group_valid),
    .group_last            (group_last),
    .group_context         (group_context),
    .pending               (pending),
    .head_position         (head_position),
    .head_odd              (head_odd),
    .head_aux              (head_aux),
    .pop                   (pop),
    .pop_context           (pop_context),
    .dec_entry_valid       (dec_entry_valid),
    .dec_entry_position    (dec_entry_position),
    .dec_entry_value       (dec_entry_value),
    .dec_end_valid         (dec_end_valid),
    .dec_end_uncorrectable (dec_end_uncorrectable),
    .dec_end_count         (dec_end_count),
    .dec_end_tag           (dec_end_tag)
  );

  assign dec_idle = !(syndrome_holds || solver_holds || context_busy[0] || context_busy[1]);

endmodule
