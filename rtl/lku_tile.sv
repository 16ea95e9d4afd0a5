// ============================================================
// lku_tile.sv  Lookup tile: compress, batch inversion, terms
// ============================================================

module lku_tile
    import lku_tile_schedule_pkg::STAGES;
#(
    parameter int MULTIPLIERS      = 3,
    parameter int TILE_SCAN_CHAINS = 40
) (
    input  logic                        clk,
    input  logic                        rst_n,

    input  logic [123:0]                row_data,
    input  logic [2:0]                  row_kind,
    input  logic                        row_last,
    input  logic                        row_valid,
    output logic                        row_ready,

    output logic [123:0]                term_data,
    output logic                        term_flag,
    output logic                        term_valid,
    input  logic                        term_ready,

    input  logic                        scan_en,
    input  logic                        test_mode,
    input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
    output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

    // The generated schedule serves one multiplier count only: any other
    // value names a module that does not exist, so elaboration stops.
    if (MULTIPLIERS != lku_tile_schedule_pkg::MULTIPLIERS) begin : g_unsupported
        lku_tile_multipliers_not_scheduled u_stop ();
    end

    // ------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------
    logic         rst_n_q;
    logic [123:0] row_data_q;
    logic [2:0]   row_kind_q;
    logic         row_last_q;
    logic         row_valid_q;
    logic         term_ready_q;
    logic         reset;
    logic         row_clk;

    always_ff @(posedge clk) begin
        rst_n_q      <= rst_n;
        row_valid_q  <= row_valid;
        term_ready_q <= term_ready;
    end

    // beat fields, read only with row_valid_q
    always_ff @(posedge row_clk) begin
        row_data_q <= row_data;
        row_kind_q <= row_kind;
        row_last_q <= row_last;
    end

    assign reset = ~rst_n_q;

    // ------------------------------------------------------------
    // Root clock gates
    // ------------------------------------------------------------
    // The row gate's latch samples the row_valid pin, so the beat fields
    // are clocked only in the cycle of a beat. No flop behind it has a
    // reset.
    // Each gate's test enable is scan_en, which opens it in shift only, so
    // that in a capture cycle each gate follows its own enable. test_mode
    // is read by nothing: it keeps its pin, since the pins are frozen.
    logic datapath_enable;
    logic challenge_enable;
    logic input_enable;
    logic output_enable;
    logic output_storage_enable;
    logic datapath_clk;
    logic challenge_clk;
    logic input_clk;
    logic output_clk;

    assign input_enable  = reset || row_valid_q;
    assign output_enable = reset || output_storage_enable;

    lku_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_valid),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    lku_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (input_enable),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    lku_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    lku_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    lku_clock_gate u_challenge_gate (
        .clk         (clk),
        .enable      (challenge_enable),
        .test_enable (scan_en),
        .gated_clk   (challenge_clk)
    );

    // ------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------
    logic [2:0]   read_offset;
    logic [2:0]   row_offset;
    logic [123:0] entry_data;
    logic [2:0]   entry_kind;
    logic         free;
    logic [3:0]   free_count;
    logic         descriptor_valid;
    logic [1:0]   descriptor_type;
    logic [3:0]   descriptor_rows;
    logic         descriptor_close;
    logic         descriptor_pop;
    logic         challenge_read;

    assign read_offset = challenge_read ? 3'd0 : row_offset;

    lku_tile_input u_input (
        .clk              (clk),
        .storage_clk      (input_clk),
        .reset            (reset),
        .beat_valid       (row_valid_q),
        .beat_kind        (row_kind_q),
        .beat_last        (row_last_q),
        .beat_data        (row_data_q),
        .read_offset      (read_offset),
        .entry_data       (entry_data),
        .entry_kind       (entry_kind),
        .free             (free),
        .free_count       (free_count),
        .descriptor_valid (descriptor_valid),
        .descriptor_type  (descriptor_type),
        .descriptor_rows  (descriptor_rows),
        .descriptor_close (descriptor_close),
        .descriptor_pop   (descriptor_pop),
        .row_ready        (row_ready)
    );

    // ------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------
    logic [6:0]   phase;
    logic         phase_hold;
    logic [1:0]   bank_next [STAGES];
    logic         parity_next [STAGES];
    logic         stage0_window;
    logic [3:0]   stage0_rows;
    logic         alpha_mode;
    logic         alpha_mode_next;
    logic         load_z;
    logic         load_alpha;
    logic         release_rows;
    logic         push_request;
    logic [2:0]   push_row;
    logic [1:0]   push_stage;
    logic         push_ahead;
    logic [3:0]   output_occupancy;
    logic         term_write;
    logic         term_last;

    lku_tile_sequencer u_sequencer (
        .clk              (clk),
        .reset            (reset),
        .descriptor_valid (descriptor_valid),
        .descriptor_type  (descriptor_type),
        .descriptor_rows  (descriptor_rows),
        .descriptor_close (descriptor_close),
        .descriptor_pop   (descriptor_pop),
        .release_rows     (release_rows),
        .push_request     (push_request),
        .push_row         (push_row),
        .push_stage       (push_stage),
        .push_ahead       (push_ahead),
        .output_occupancy (output_occupancy),
        .phase            (phase),
        .phase_hold       (phase_hold),
        .bank_next        (bank_next),
        .parity_next      (parity_next),
        .stage0_window    (stage0_window),
        .stage0_rows      (stage0_rows),
        .alpha_mode       (alpha_mode),
        .alpha_mode_next  (alpha_mode_next),
        .load_z           (load_z),
        .load_alpha       (load_alpha),
        .challenge_read   (challenge_read),
        .free             (free),
        .free_count       (free_count),
        .term_write       (term_write),
        .term_last        (term_last),
        .datapath_enable  (datapath_enable),
        .challenge_enable (challenge_enable)
    );

    // ------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------
    logic         row_load;
    logic [123:0] term_value;
    logic         term_zero;

    lku_tile_datapath u_datapath (
        .datapath_clk    (datapath_clk),
        .challenge_clk   (challenge_clk),
        .phase           (phase),
        .phase_hold      (phase_hold),
        .bank_next       (bank_next),
        .parity_next     (parity_next),
        .stage0_window   (stage0_window),
        .stage0_rows     (stage0_rows),
        .alpha_mode      (alpha_mode),
        .alpha_mode_next (alpha_mode_next),
        .load_z          (load_z),
        .load_alpha      (load_alpha),
        .entry_data      (entry_data),
        .entry_kind      (entry_kind),
        .row_offset      (row_offset),
        .row_load        (row_load),
        .release_rows    (release_rows),
        .push            (push_request),
        .push_ahead      (push_ahead),
        .push_row        (push_row),
        .push_stage      (push_stage),
        .term_value      (term_value),
        .term_zero       (term_zero)
    );

    // ------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------
    lku_tile_outbuf u_outbuf (
        .clk            (clk),
        .storage_clk    (output_clk),
        .reset          (reset),
        .write_soon     (push_request || push_ahead),
        .storage_enable (output_storage_enable),
        .write          (term_write),
        .write_data     (term_zero ? 124'd0 : term_value),
        .write_flag     (term_zero),
        .write_last     (term_last),
        .occupancy      (output_occupancy),
        .grant          (term_ready_q),
        .term_data      (term_data),
        .term_flag      (term_flag),
        .term_valid     (term_valid)
    );

    // scan chains are stitched in the flow
    assign scan_out = '0;

endmodule
