// ============================================================================
// top_registers.sv
// Top-level ring registers
// ============================================================================

module top_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_req,
  input  logic        core_write,
  input  logic [15:0] core_address,
  input  logic        core_wdata_bit,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  input  logic [15:0] codewords,
  input  logic [31:0] framing_errors,
  input  logic [31:0] discarded_beats,
  output logic        armed,
  output logic        release_pulse
);

  // ==========================================================================
  // Map
  // ==========================================================================

  localparam logic [15:0] ADDRESS_ID              = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL         = 16'h0001;
  localparam logic [15:0] ADDRESS_RELEASE         = 16'h0002;
  localparam logic [15:0] ADDRESS_CODEWORDS       = 16'h0003;
  localparam logic [15:0] ADDRESS_FRAMING_ERRORS  = 16'h0004;
  localparam logic [15:0] ADDRESS_DISCARDED_BEATS = 16'h0005;

  localparam logic [23:0] ID_BLOCK                = 24'hDF0C00;
  localparam logic [7:0]  STEPPING                = 8'h01;

  // ==========================================================================
  // Access
  // ==========================================================================

  // The answer comes one cycle after the request. Only bit 0 of the write
  // data is ever stored. The stop holds core_req low while the core domain
  // is in reset, so these flops settle to 0 there without a reset.
  logic access;
  logic write_access;

  assign access       = core_req & ~core_ack;
  assign write_access = access & core_write;

  always_ff @(posedge clk) begin
    core_ack      <= access;
    release_pulse <= write_access & core_address == ADDRESS_RELEASE & core_wdata_bit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (write_access && core_address == ADDRESS_CONTROL) begin
      armed <= core_wdata_bit;
    end
  end

  // ==========================================================================
  // Revision field
  // ==========================================================================

  // ID bits 7:0 come from revision cells, which synthesis keeps whole, so
  // that a later stepping can change them in metal alone. A bit reads 1 only
  // while its value is high and its complement low. The nets keep their
  // names for the layout script that swaps them.
  (* keep *) logic [7:0] revision_value;
  (* keep *) logic [7:0] revision_complement;
  logic [7:0] stepping;

  for (genvar index = 0; index < 8; index++) begin : g_revision
    top_revision_cell #(
      .VALUE (STEPPING[index])
    ) u_cell (
      .value      (revision_value[index]),
      .complement (revision_complement[index])
    );
  end

  assign stepping = revision_value & ~revision_complement;

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The address comes from the ring clock domain, so it is sampled only
  // while core_req says it holds still.
  always_ff @(posedge clk) begin
    if (access) begin
      case (core_address)
        ADDRESS_ID:              core_rdata <= {ID_BLOCK, stepping};
        ADDRESS_CONTROL:         core_rdata <= {31'd0, armed};
        ADDRESS_CODEWORDS:       core_rdata <= {16'd0, codewords};
        ADDRESS_FRAMING_ERRORS:  core_rdata <= framing_errors;
        ADDRESS_DISCARDED_BEATS: core_rdata <= discarded_beats;
        default:                 core_rdata <= 32'd0;
      endcase
    end
  end

endmodule
