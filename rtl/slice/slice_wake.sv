// ============================================================================
// slice_wake.sv
// Ungated input registers and root clock gate enable
// ============================================================================

module slice_wake (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cw_wake,
  input  logic        frz_valid,
  input  logic [15:0] frz_seq,
  input  logic        ctl_release,
  input  logic        core_wake,
  input  logic        work,

  output logic        rst,
  output logic        freeze_pending,
  output logic [15:0] freeze_seq,
  output logic        release_pending,
  output logic        gate_enable
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic cw_wake_q;
  logic work_q;

  // A pending freeze or release lasts one cycle and opens the gate for the
  // edge that acts on it. Work started on that edge reaches work_q one cycle
  // later, so the gate may skip one edge before it reopens.
  always_ff @(posedge clk) begin
    if (rst) begin
      cw_wake_q       <= 1'b0;
      freeze_pending  <= 1'b0;
      release_pending <= 1'b0;
      work_q          <= 1'b0;
    end else begin
      cw_wake_q       <= cw_wake;
      freeze_pending  <= frz_valid;
      release_pending <= ctl_release;
      work_q          <= work;
    end
  end

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // frz_seq carries the latest summary's seq in every cycle, and the freeze's
  // seq with frz_valid.
  always_ff @(posedge clk) begin
    freeze_seq <= frz_seq;
  end

  // ==========================================================================
  // Gate enable
  // ==========================================================================

  assign gate_enable = rst | cw_wake_q | core_wake | freeze_pending | release_pending | work_q;

endmodule
