// ============================================================
// lku.sv  LogUp lookup engine, top level
// ============================================================

module lku
    import lku_pkg::*;
#(
    parameter int TOP_SCAN_CHAINS  = 21,
    parameter int TILE_SCAN_CHAINS = 40
) (
    input  logic                                            clk,
    input  logic                                            rst_n,

    input  logic [127:0]                                    s_axis_tdata,
    input  logic                                            s_axis_tvalid,
    output logic                                            s_axis_tready,
    input  logic                                            s_axis_tlast,

    output logic [127:0]                                    m_axis_tdata,
    output logic                                            m_axis_tvalid,
    input  logic                                            m_axis_tready,
    output logic                                            m_axis_tlast,

    input  logic                                            scan_en,
    input  logic                                            test_mode,
    input  logic [TOP_SCAN_CHAINS+TILES*TILE_SCAN_CHAINS-1:0] scan_in,
    output logic [TOP_SCAN_CHAINS+TILES*TILE_SCAN_CHAINS-1:0] scan_out
);

    // Head logic leaves reset one cycle after the tiles of the last column
    localparam int HEAD_RESET_STAGES = COLUMNS + 2;

    // The clock gates' test enable is scan_en, which opens them in shift
    // only. test_mode goes to the tiles' pins alone, where nothing reads it:
    // it keeps its pins, since the pins are frozen.

    // The top's own chains are stitched after synthesis
    assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

    // ------------------------------------------------------------
    // Reset pipeline
    // ------------------------------------------------------------
    logic                         reset_sync_n;
    logic [HEAD_RESET_STAGES-1:0] head_reset_stage_n;
    logic                         head_reset_n;

    lku_reset_sync u_reset_sync (
        .clk          (clk),
        .rst_n        (rst_n),
        .reset_sync_n (reset_sync_n)
    );

    // Assertion reaches every stage at once; release ripples through them
    always_ff @(posedge clk) begin
        head_reset_stage_n <= {head_reset_stage_n[HEAD_RESET_STAGES-2:0], 1'b1} & {HEAD_RESET_STAGES{reset_sync_n}};
    end

    assign head_reset_n = head_reset_stage_n[HEAD_RESET_STAGES-1];

    // ------------------------------------------------------------
    // Stream handshakes, closed while the head is in reset
    // ------------------------------------------------------------
    // The ports are gated by the head reset register and never by the
    // synchronizer, whose output falls asynchronously. They close just after
    // the edge that loads the reset, and the head takes a transfer at that edge.
    logic decoder_ready;
    logic decoder_valid;
    logic collector_valid;
    logic collector_ready;

    assign s_axis_tready   = decoder_ready && head_reset_n;
    assign decoder_valid   = s_axis_tvalid && head_reset_n;
    assign m_axis_tvalid   = collector_valid && head_reset_n;
    assign collector_ready = m_axis_tready && head_reset_n;

    // ------------------------------------------------------------
    // Packet decoder
    // ------------------------------------------------------------
    logic         dealer_ready;
    logic         histogram_drained;
    logic         flags_ready;
    logic         op_accept;
    logic [2:0]   op_kind;
    logic [123:0] op_data;
    logic [7:0]   op_index;
    logic         op_last;
    logic         op_end;
    logic [7:0]   op_flags;

    lku_decoder u_decoder (
        .clk               (clk),
        .reset_n           (head_reset_n),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (decoder_valid),
        .s_axis_tready     (decoder_ready),
        .dealer_ready      (dealer_ready),
        .histogram_drained (histogram_drained),
        .flags_ready       (flags_ready),
        .op_accept         (op_accept),
        .op_kind           (op_kind),
        .op_data           (op_data),
        .op_index          (op_index),
        .op_last           (op_last),
        .op_end            (op_end),
        .op_flags          (op_flags)
    );

    // ------------------------------------------------------------
    // Multiplicity histogram
    // ------------------------------------------------------------
    logic        weight_valid;
    logic [30:0] weight;

    lku_histogram u_histogram (
        .clk          (clk),
        .reset_n      (head_reset_n),
        .scan_en      (scan_en),
        .op_accept    (op_accept),
        .op_kind      (op_kind),
        .op_index     (op_index),
        .drained      (histogram_drained),
        .weight_valid (weight_valid),
        .weight       (weight)
    );

    // ------------------------------------------------------------
    // Row dealer
    // ------------------------------------------------------------
    logic [123:0]                 dealer_row_data;
    logic [2:0]                   dealer_row_kind;
    logic                         dealer_row_last;
    logic [TILES-1:0]             dealer_row_valid;
    logic                         window_push;
    logic [WINDOW_ENTRY_BITS-1:0] window_entry;
    logic                         window_ready;
    logic [TILES-1:0]             column_credit [COLUMNS];

    lku_dealer u_dealer (
        .clk           (clk),
        .reset_n       (head_reset_n),
        .op_accept     (op_accept),
        .op_kind       (op_kind),
        .op_data       (op_data),
        .op_last       (op_last),
        .op_end        (op_end),
        .op_ready      (dealer_ready),
        .weight_valid  (weight_valid),
        .weight        (weight),
        .row_data      (dealer_row_data),
        .row_kind      (dealer_row_kind),
        .row_last      (dealer_row_last),
        .row_valid     (dealer_row_valid),
        .credit_return (column_credit[0]),
        .window_push   (window_push),
        .window_entry  (window_entry),
        .window_ready  (window_ready)
    );

    // ------------------------------------------------------------
    // In-order collector
    // ------------------------------------------------------------
    logic [TILES-1:0] collector_grant;
    logic [123:0]     column_term_data [COLUMNS];
    logic             column_term_flag [COLUMNS];
    logic             column_term_valid [COLUMNS];

    lku_collector u_collector (
        .clk           (clk),
        .reset_n       (head_reset_n),
        .scan_en       (scan_en),
        .window_push   (window_push),
        .window_entry  (window_entry),
        .window_ready  (window_ready),
        .flags_push    (op_accept && op_end),
        .flags         (op_flags),
        .flags_ready   (flags_ready),
        .term_data     (column_term_data[0]),
        .term_flag     (column_term_flag[0]),
        .term_valid    (column_term_valid[0]),
        .grant         (collector_grant),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (collector_valid),
        .m_axis_tready (collector_ready),
        .m_axis_tlast  (m_axis_tlast)
    );

    // ------------------------------------------------------------
    // Spine stages, one a column
    // ------------------------------------------------------------
    logic             column_reset_n [COLUMNS];
    logic [123:0]     column_row_data [COLUMNS];
    logic [2:0]       column_row_kind [COLUMNS];
    logic             column_row_last [COLUMNS];
    logic [TILES-1:0] column_row_valid [COLUMNS];
    logic [TILES-1:0] column_grant [COLUMNS];
    logic [TILES-1:0] tile_row_ready;
    logic [123:0]     tile_term_data [TILES];
    logic [TILES-1:0] tile_term_flag;
    logic [TILES-1:0] tile_term_valid;

    lku_spine_stage #(
        .COLUMN (0)
    ) u_spine_0 (
        .clk              (clk),
        .scan_en          (scan_en),
        .reset_west_n     (reset_sync_n),
        .reset_n          (column_reset_n[0]),
        .row_data_west    (dealer_row_data),
        .row_kind_west    (dealer_row_kind),
        .row_last_west    (dealer_row_last),
        .row_valid_west   (dealer_row_valid),
        .row_data         (column_row_data[0]),
        .row_kind         (column_row_kind[0]),
        .row_last         (column_row_last[0]),
        .row_valid        (column_row_valid[0]),
        .term_data_east   (column_term_data[1]),
        .term_flag_east   (column_term_flag[1]),
        .term_valid_east  (column_term_valid[1]),
        .term_data_south  (tile_term_data[0]),
        .term_flag_south  (tile_term_flag[0]),
        .term_valid_south (tile_term_valid[0]),
        .term_data_north  (tile_term_data[1]),
        .term_flag_north  (tile_term_flag[1]),
        .term_valid_north (tile_term_valid[1]),
        .term_data        (column_term_data[0]),
        .term_flag        (column_term_flag[0]),
        .term_valid       (column_term_valid[0]),
        .credit_east      (column_credit[1]),
        .credit_south     (tile_row_ready[0]),
        .credit_north     (tile_row_ready[1]),
        .credit           (column_credit[0]),
        .grant_west       (collector_grant),
        .grant            (column_grant[0])
    );

    lku_spine_stage #(
        .COLUMN (1)
    ) u_spine_1 (
        .clk              (clk),
        .scan_en          (scan_en),
        .reset_west_n     (column_reset_n[0]),
        .reset_n          (column_reset_n[1]),
        .row_data_west    (column_row_data[0]),
        .row_kind_west    (column_row_kind[0]),
        .row_last_west    (column_row_last[0]),
        .row_valid_west   (column_row_valid[0]),
        .row_data         (column_row_data[1]),
        .row_kind         (column_row_kind[1]),
        .row_last         (column_row_last[1]),
        .row_valid        (column_row_valid[1]),
        .term_data_east   (column_term_data[2]),
        .term_flag_east   (column_term_flag[2]),
        .term_valid_east  (column_term_valid[2]),
        .term_data_south  (tile_term_data[2]),
        .term_flag_south  (tile_term_flag[2]),
        .term_valid_south (tile_term_valid[2]),
        .term_data_north  (tile_term_data[3]),
        .term_flag_north  (tile_term_flag[3]),
        .term_valid_north (tile_term_valid[3]),
        .term_data        (column_term_data[1]),
        .term_flag        (column_term_flag[1]),
        .term_valid       (column_term_valid[1]),
        .credit_east      (column_credit[2]),
        .credit_south     (tile_row_ready[2]),
        .credit_north     (tile_row_ready[3]),
        .credit           (column_credit[1]),
        .grant_west       (column_grant[0]),
        .grant            (column_grant[1])
    );

    lku_spine_stage #(
        .COLUMN (2)
    ) u_spine_2 (
        .clk              (clk),
        .scan_en          (scan_en),
        .reset_west_n     (column_reset_n[1]),
        .reset_n          (column_reset_n[2]),
        .row_data_west    (column_row_data[1]),
        .row_kind_west    (column_row_kind[1]),
        .row_last_west    (column_row_last[1]),
        .row_valid_west   (column_row_valid[1]),
        .row_data         (column_row_data[2]),
        .row_kind         (column_row_kind[2]),
        .row_last         (column_row_last[2]),
        .row_valid        (column_row_valid[2]),
        .term_data_east   (column_term_data[3]),
        .term_flag_east   (column_term_flag[3]),
        .term_valid_east  (column_term_valid[3]),
        .term_data_south  (tile_term_data[4]),
        .term_flag_south  (tile_term_flag[4]),
        .term_valid_south (tile_term_valid[4]),
        .term_data_north  (tile_term_data[5]),
        .term_flag_north  (tile_term_flag[5]),
        .term_valid_north (tile_term_valid[5]),
        .term_data        (column_term_data[2]),
        .term_flag        (column_term_flag[2]),
        .term_valid       (column_term_valid[2]),
        .credit_east      (column_credit[3]),
        .credit_south     (tile_row_ready[4]),
        .credit_north     (tile_row_ready[5]),
        .credit           (column_credit[2]),
        .grant_west       (column_grant[1]),
        .grant            (column_grant[2])
    );

    lku_spine_stage #(
        .COLUMN (3)
    ) u_spine_3 (
        .clk              (clk),
        .scan_en          (scan_en),
        .reset_west_n     (column_reset_n[2]),
        .reset_n          (column_reset_n[3]),
        .row_data_west    (column_row_data[2]),
        .row_kind_west    (column_row_kind[2]),
        .row_last_west    (column_row_last[2]),
        .row_valid_west   (column_row_valid[2]),
        .row_data         (column_row_data[3]),
        .row_kind         (column_row_kind[3]),
        .row_last         (column_row_last[3]),
        .row_valid        (column_row_valid[3]),
        .term_data_east   (124'd0),
        .term_flag_east   (1'b0),
        .term_valid_east  (1'b0),
        .term_data_south  (tile_term_data[6]),
        .term_flag_south  (tile_term_flag[6]),
        .term_valid_south (tile_term_valid[6]),
        .term_data_north  (tile_term_data[7]),
        .term_flag_north  (tile_term_flag[7]),
        .term_valid_north (tile_term_valid[7]),
        .term_data        (column_term_data[3]),
        .term_flag        (column_term_flag[3]),
        .term_valid       (column_term_valid[3]),
        .credit_east      ('0),
        .credit_south     (tile_row_ready[6]),
        .credit_north     (tile_row_ready[7]),
        .credit           (column_credit[3]),
        .grant_west       (column_grant[2]),
        .grant            (column_grant[3])
    );

    // ------------------------------------------------------------
    // Tiles; tile t sits in column t/2, south row when t is even
    // ------------------------------------------------------------
    logic [TILE_SCAN_CHAINS-1:0] tile_scan_out [TILES];

    // Tile chains pass straight to their own ports
    assign scan_out[TOP_SCAN_CHAINS + 0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[0];
    assign scan_out[TOP_SCAN_CHAINS + 1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[1];
    assign scan_out[TOP_SCAN_CHAINS + 2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[2];
    assign scan_out[TOP_SCAN_CHAINS + 3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[3];
    assign scan_out[TOP_SCAN_CHAINS + 4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[4];
    assign scan_out[TOP_SCAN_CHAINS + 5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[5];
    assign scan_out[TOP_SCAN_CHAINS + 6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[6];
    assign scan_out[TOP_SCAN_CHAINS + 7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[7];

    lku_tile u_tile_0 (
        .clk        (clk),
        .rst_n      (column_reset_n[0]),
        .row_data   (column_row_data[0]),
        .row_kind   (column_row_kind[0]),
        .row_last   (column_row_last[0]),
        .row_valid  (column_row_valid[0][0]),
        .row_ready  (tile_row_ready[0]),
        .term_data  (tile_term_data[0]),
        .term_flag  (tile_term_flag[0]),
        .term_valid (tile_term_valid[0]),
        .term_ready (column_grant[0][0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[TOP_SCAN_CHAINS + 0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (tile_scan_out[0])
    );

    lku_tile u_tile_1 (
        .clk        (clk),
        .rst_n      (column_reset_n[0]),
        .row_data   (column_row_data[0]),
        .row_kind   (column_row_kind[0]),
        .row_last   (column_row_last[0]),
        .row_valid  (column_row_valid[0][1]),
        .row_ready  (tile_row_ready[1]),
        .term_data  (tile_term_data[1]),
        .term_flag  (tile_term_flag[1]),
        .term_valid (tile_term_valid[1]),
        .term_ready (column_grant[0][1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[TOP_SCAN_CHAINS + 1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (tile_scan_out[1])
    );

    lku_tile u_tile_2 (
        .clk        (clk),
        .rst_n      (column_reset_n[1]),
        .row_data   (column_row_data[1]),
        .row_kind   (column_row_kind[1]),
        .row_last   (column_row_last[1]),
        .row_valid  (column_row_valid[1][2]),
        .row_ready  (tile_row_ready[2]),
        .term_data  (tile_term_data[2]),
        .term_flag  (tile_term_flag[2]),
        .term_valid (tile_term_valid[2]),
        .term_ready (column_grant[1][2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[TOP_SCAN_CHAINS + 2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (tile_scan_out[2])
    );

    lku_tile u_tile_3 (
        .clk        (clk),
        .rst_n      (column_reset_n[1]),
        .row_data   (column_row_data[1]),
        .row_kind   (column_row_kind[1]),
        .row_last   (column_row_last[1]),
        .row_valid  (column_row_valid[1][3]),
        .row_ready  (tile_row_ready[3]),
        .term_data  (tile_term_data[3]),
        .term_flag  (tile_term_flag[3]),
        .term_valid (tile_term_valid[3]),
        .term_ready (column_grant[1][3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[TOP_SCAN_CHAINS + 3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (tile_scan_out[3])
    );

    lku_tile u_tile_4 (
        .clk        (clk),
        .rst_n      (column_reset_n[2]),
        .row_data   (column_row_data[2]),
        .row_kind   (column_row_kind[2]),
        .row_last   (column_row_last[2]),
        .row_valid  (column_row_valid[2][4]),
        .row_ready  (tile_row_ready[4]),
        .term_data  (tile_term_data[4]),
        .term_flag  (tile_term_flag[4]),
        .term_valid (tile_term_valid[4]),
        .term_ready (column_grant[2][4]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[TOP_SCAN_CHAINS + 4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (tile_scan_out[4])
    );

    lku_tile u_tile_5 (
        .clk        (clk),
        .rst_n      (column_reset_n[2]),
        .row_data   (column_row_data[2]),
        .row_kind   (column_row_kind[2]),
        .row_last   (column_row_last[2]),
        .row_valid  (column_row_valid[2][5]),
        .row_ready  (tile_row_ready[5]),
        .term_data  (tile_term_data[5]),
        .term_flag  (tile_term_flag[5]),
        .term_valid (tile_term_valid[5]),
        .term_ready (column_grant[2][5]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[TOP_SCAN_CHAINS + 5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (tile_scan_out[5])
    );

    lku_tile u_tile_6 (
        .clk        (clk),
        .rst_n      (column_reset_n[3]),
        .row_data   (column_row_data[3]),
        .row_kind   (column_row_kind[3]),
        .row_last   (column_row_last[3]),
        .row_valid  (column_row_valid[3][6]),
        .row_ready  (tile_row_ready[6]),
        .term_data  (tile_term_data[6]),
        .term_flag  (tile_term_flag[6]),
        .term_valid (tile_term_valid[6]),
        .term_ready (column_grant[3][6]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[TOP_SCAN_CHAINS + 6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (tile_scan_out[6])
    );

    lku_tile u_tile_7 (
        .clk        (clk),
        .rst_n      (column_reset_n[3]),
        .row_data   (column_row_data[3]),
        .row_kind   (column_row_kind[3]),
        .row_last   (column_row_last[3]),
        .row_valid  (column_row_valid[3][7]),
        .row_ready  (tile_row_ready[7]),
        .term_data  (tile_term_data[7]),
        .term_flag  (tile_term_flag[7]),
        .term_valid (tile_term_valid[7]),
        .term_ready (column_grant[3][7]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[TOP_SCAN_CHAINS + 7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (tile_scan_out[7])
    );

endmodule
