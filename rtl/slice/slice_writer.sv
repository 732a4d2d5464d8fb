// ============================================================================
// slice_writer.sv
// Ring writer and ring SRAM port select
// ============================================================================

module slice_writer (
  input  logic       clk,
  input  logic       rst,

  input  logic       cw_load_q,
  input  logic       cw_start_q,
  input  logic       cw_abort_q,

  input  logic       next_valid,
  input  logic [2:0] next_slot,
  input  logic [6:0] next_base,

  output logic       alloc,
  output logic       drop,
  output logic       complete,
  output logic       abort,
  output logic [2:0] write_slot,

  input  logic       read_request,
  input  logic [6:0] read_address,
  output logic       read_grant,
  input  logic       ring_request,
  input  logic [6:0] ring_address,
  input  logic [2:0] ring_sram,
  output logic       ring_grant,

  output logic [4:0] sram_chip_enable,
  output logic       sram_write_enable,
  output logic [6:0] sram_address
);

  // ==========================================================================
  // Write state
  // ==========================================================================

  localparam logic [4:0] LAST_BEAT = 5'd16;

  logic       storing;
  logic       open;
  logic [4:0] beat;
  logic [6:0] write_row;
  logic       write_go;

  assign alloc    = cw_load_q & cw_start_q & next_valid;
  assign drop     = cw_load_q & cw_start_q & ~next_valid;
  assign complete = cw_load_q & ~cw_start_q & open & beat == LAST_BEAT;
  assign abort    = cw_abort_q & open;
  assign write_go = cw_load_q & (cw_start_q ? next_valid : storing);

  always_ff @(posedge clk) begin
    if (rst) begin
      storing <= 1'b0;
      open    <= 1'b0;
    end else begin
      if (cw_load_q && cw_start_q) begin
        storing <= next_valid;
      end

      if (alloc) begin
        open <= 1'b1;
      end else if (complete || abort) begin
        open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      write_slot <= next_slot;
    end

    if (cw_load_q) begin
      beat      <= cw_start_q ? 5'd1 : beat + 5'd1;
      write_row <= (cw_start_q ? next_base : write_row) + 7'd1;
    end
  end

  // ==========================================================================
  // Port select
  // ==========================================================================

  // A beat is written in the cycle after it is registered, and nothing can
  // hold it back. A ring word read comes next, then the syndrome reader.
  // Every input of the select is a register.
  //
  // A dropped codeword holds the port for its start beat only, because
  // whether it has a slot is known only then. Its other 16 beats leave the
  // port to the readers, so that drops do not slow the syndrome pass.
  logic write_hold;

  assign write_hold = cw_load_q & (cw_start_q | storing);
  assign ring_grant = ~write_hold & ring_request;
  assign read_grant = ~write_hold & ~ring_request & read_request;

  assign sram_write_enable = write_hold;

  always_comb begin
    if (write_hold) begin
      sram_chip_enable = {5{write_go}};
      sram_address     = cw_start_q ? next_base : write_row;
    end else if (ring_request) begin
      sram_chip_enable = 5'b00001 << ring_sram;
      sram_address     = ring_address;
    end else begin
      sram_chip_enable = {5{read_request}};
      sram_address     = read_address;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cw_load_q && cw_abort_q));
      assert (!(cw_load_q && cw_start_q && open));
    end
  end

endmodule
