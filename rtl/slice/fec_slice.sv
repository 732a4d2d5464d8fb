// ============================================================================
// fec_slice.sv
// Decoder slice with codeword ring and result queue
// ============================================================================

module fec_slice #(
  parameter int SYMBOLS_PER_CYCLE = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [319:0] cw_data,
  input  logic         cw_load,
  input  logic         cw_start,
  input  logic [15:0]  cw_seq,
  input  logic         cw_abort,
  input  logic         cw_wake,

  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [31:0]  res_data,

  input  logic         frz_valid,
  input  logic [15:0]  frz_seq,
  input  logic         ctl_release,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int P = SYMBOLS_PER_CYCLE;

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  logic        rst;
  logic        gated_clk;
  logic        gate_enable;
  logic        freeze_pending;
  logic [15:0] freeze_seq;
  logic        release_pending;
  logic        core_wake;
  logic        work;

  slice_wake u_wake (
    .clk             (clk),
    .rst_n           (rst_n),
    .cw_wake         (cw_wake),
    .frz_valid       (frz_valid),
    .frz_seq         (frz_seq),
    .ctl_release     (ctl_release),
    .core_wake       (core_wake),
    .work            (work),
    .rst             (rst),
    .freeze_pending  (freeze_pending),
    .freeze_seq      (freeze_seq),
    .release_pending (release_pending),
    .gate_enable     (gate_enable)
  );

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Beat registers
  // ==========================================================================

  logic [319:0] cw_data_q;
  logic [15:0]  cw_seq_q;
  logic         cw_load_q;
  logic         cw_start_q;
  logic         cw_abort_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cw_load_q  <= 1'b0;
      cw_start_q <= 1'b0;
      cw_abort_q <= 1'b0;
    end else begin
      cw_load_q  <= cw_load;
      cw_start_q <= cw_start & cw_load;
      cw_abort_q <= cw_abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    cw_data_q <= cw_data;
    cw_seq_q  <= cw_seq;
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // The stop takes the registered core reset, so the reset pin reaches a
  // flop before any logic.
  logic        core_req;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  ring_stop u_ring_stop (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (~rst),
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
  // Ring writer
  // ==========================================================================

  logic       next_valid;
  logic [2:0] next_slot;
  logic [6:0] next_base;
  logic       alloc;
  logic       drop;
  logic       complete;
  logic       abort;
  logic [2:0] write_slot;
  logic       read_request;
  logic [6:0] read_address;
  logic       read_grant;
  logic       ring_request;
  logic [6:0] ring_address;
  logic [2:0] ring_sram;
  logic       ring_grant;
  logic [4:0] sram_chip_enable;
  logic       sram_write_enable;
  logic [6:0] sram_address;

  slice_writer u_writer (
    .clk               (gated_clk),
    .rst               (rst),
    .cw_load_q         (cw_load_q),
    .cw_start_q        (cw_start_q),
    .cw_abort_q        (cw_abort_q),
    .next_valid        (next_valid),
    .next_slot         (next_slot),
    .next_base         (next_base),
    .alloc             (alloc),
    .drop              (drop),
    .complete          (complete),
    .abort             (abort),
    .write_slot        (write_slot),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_grant        (read_grant),
    .ring_request      (ring_request),
    .ring_address      (ring_address),
    .ring_sram         (ring_sram),
    .ring_grant        (ring_grant),
    .sram_chip_enable  (sram_chip_enable),
    .sram_write_enable (sram_write_enable),
    .sram_address      (sram_address)
  );

  // ==========================================================================
  // Ring SRAMs
  // ==========================================================================

  logic [319:0] read_data;

  ring_sram u_ring0 (
    .clk          (gated_clk),
    .chip_enable  (sram_chip_enable[0]),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (cw_data_q[63:0]),
    .read_data    (read_data[63:0])
  );

  ring_sram u_ring1 (
    .clk          (gated_clk),
    .chip_enable  (sram_chip_enable[1]),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (cw_data_q[127:64]),
    .read_data    (read_data[127:64])
  );

  ring_sram u_ring2 (
    .clk          (gated_clk),
    .chip_enable  (sram_chip_enable[2]),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (cw_data_q[191:128]),
    .read_data    (read_data[191:128])
  );

  ring_sram u_ring3 (
    .clk          (gated_clk),
    .chip_enable  (sram_chip_enable[3]),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (cw_data_q[255:192]),
    .read_data    (read_data[255:192])
  );

  ring_sram u_ring4 (
    .clk          (gated_clk),
    .chip_enable  (sram_chip_enable[4]),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (cw_data_q[319:256]),
    .read_data    (read_data[319:256])
  );

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic             read_start;
  logic [2:0]       read_slot;
  logic             done;
  logic [2:0]       done_slot;
  logic [6:0][15:0] slot_seq;
  logic [6:0][2:0]  slot_state;
  logic [6:0]       slot_held;
  logic [6:0]       slot_valid;
  logic             capture_active;
  logic [15:0]      capture_seq;
  logic             slots_busy;

  slice_slots u_slots (
    .clk             (gated_clk),
    .rst             (rst),
    .alloc           (alloc),
    .complete        (complete),
    .abort           (abort),
    .write_slot      (write_slot),
    .alloc_seq       (cw_seq_q),
    .read_start      (read_start),
    .read_slot       (read_slot),
    .done            (done),
    .done_slot       (done_slot),
    .freeze_pending  (freeze_pending),
    .freeze_seq      (freeze_seq),
    .release_pending (release_pending),
    .next_valid      (next_valid),
    .next_slot       (next_slot),
    .next_base       (next_base),
    .slot_seq        (slot_seq),
    .slot_state      (slot_state),
    .slot_held       (slot_held),
    .slot_valid      (slot_valid),
    .capture_active  (capture_active),
    .capture_seq     (capture_seq),
    .busy            (slots_busy)
  );

  // ==========================================================================
  // Syndrome read-back
  // ==========================================================================

  logic            sym_valid;
  logic [10*P-1:0] sym_data;
  logic            sym_first;
  logic            sym_last;
  logic [18:0]     sym_tag;
  logic            syn_busy;
  logic            reader_busy;

  slice_reader #(
    .SYMBOLS_PER_CYCLE (P)
  ) u_reader (
    .clk          (gated_clk),
    .rst          (rst),
    .complete     (complete),
    .write_slot   (write_slot),
    .slot_seq     (slot_seq),
    .read_start   (read_start),
    .read_slot    (read_slot),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_data    (read_data),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .sym_first    (sym_first),
    .sym_last     (sym_last),
    .sym_tag      (sym_tag),
    .syn_busy     (syn_busy),
    .busy         (reader_busy)
  );

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic        dec_space;
  logic        dec_space_idle;
  logic        dec_entry_valid;
  logic [9:0]  dec_entry_position;
  logic [9:0]  dec_entry_value;
  logic        dec_end_valid;
  logic        dec_end_uncorrectable;
  logic [4:0]  dec_end_count;
  logic [18:0] dec_end_tag;
  logic        dec_idle;

  slice_decoder #(
    .SYMBOLS_PER_CYCLE (P)
  ) u_decoder (
    .clk                   (gated_clk),
    .rst                   (rst),
    .sym_valid             (sym_valid),
    .sym_data              (sym_data),
    .sym_first             (sym_first),
    .sym_last              (sym_last),
    .sym_tag               (sym_tag),
    .syn_busy              (syn_busy),
    .dec_space             (dec_space),
    .dec_space_idle        (dec_space_idle),
    .dec_entry_valid       (dec_entry_valid),
    .dec_entry_position    (dec_entry_position),
    .dec_entry_value       (dec_entry_value),
    .dec_end_valid         (dec_end_valid),
    .dec_end_uncorrectable (dec_end_uncorrectable),
    .dec_end_count         (dec_end_count),
    .dec_end_tag           (dec_end_tag),
    .dec_idle              (dec_idle)
  );

  // ==========================================================================
  // Order and result queues
  // ==========================================================================

  logic        head_valid;
  logic [15:0] head_seq;
  logic        head_decode;
  logic [11:0] head_dropped;
  logic [11:0] head_framing;
  logic        pop;
  logic [15:0] push_seq;
  logic        result_busy;

  always_comb begin
    push_seq = cw_seq_q;
    for (int n = 0; n < 7; n++) begin
      if (!drop && write_slot == 3'(n)) begin
        push_seq = slot_seq[n];
      end
    end
  end

  slice_order u_order (
    .clk          (gated_clk),
    .rst          (rst),
    .push_decode  (complete),
    .push_dropped (drop),
    .push_framing (abort),
    .push_seq     (push_seq),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_seq     (head_seq),
    .head_decode  (head_decode),
    .head_dropped (head_dropped),
    .head_framing (head_framing)
  );

  slice_result u_result (
    .clk                   (gated_clk),
    .rst                   (rst),
    .head_valid            (head_valid),
    .head_seq              (head_seq),
    .head_decode           (head_decode),
    .head_dropped          (head_dropped),
    .head_framing          (head_framing),
    .pop                   (pop),
    .dec_space             (dec_space),
    .dec_space_idle        (dec_space_idle),
    .dec_entry_valid       (dec_entry_valid),
    .dec_entry_position    (dec_entry_position),
    .dec_entry_value       (dec_entry_value),
    .dec_end_valid         (dec_end_valid),
    .dec_end_uncorrectable (dec_end_uncorrectable),
    .dec_end_count         (dec_end_count),
    .dec_end_tag           (dec_end_tag),
    .res_valid             (res_valid),
    .res_ready             (res_ready),
    .res_last              (res_last),
    .res_data              (res_data),
    .done                  (done),
    .done_slot             (done_slot),
    .busy                  (result_busy)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic registers_busy;

  slice_registers u_registers (
    .clk            (gated_clk),
    .rst            (rst),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_address   (core_address),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .capture_active (capture_active),
    .capture_seq    (capture_seq),
    .slot_seq       (slot_seq),
    .slot_state     (slot_state),
    .slot_held      (slot_held),
    .slot_valid     (slot_valid),
    .decoded        (dec_end_valid),
    .dropped        (drop),
    .framing        (abort),
    .ring_request   (ring_request),
    .ring_address   (ring_address),
    .ring_sram      (ring_sram),
    .ring_grant     (ring_grant),
    .read_data      (read_data),
    .busy           (registers_busy)
  );

  // ==========================================================================
  // Work and scan
  // ==========================================================================

  assign work     = slots_busy | reader_busy | result_busy | registers_busy | ~dec_idle;
  assign scan_out = 16'd0;

endmodule
