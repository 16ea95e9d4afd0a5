// ============================================================
// lku_spine_stage.sv  Per-column row, return and reset registers
// ============================================================

module lku_spine_stage
    import lku_pkg::*;
#(
    parameter int COLUMN = 0
) (
    input  logic             clk,
    input  logic             scan_en,

    input  logic             reset_west_n,
    output logic             reset_n,

    input  logic [123:0]     row_data_west,
    input  logic [2:0]       row_kind_west,
    input  logic             row_last_west,
    input  logic [TILES-1:0] row_valid_west,
    output logic [123:0]     row_data,
    output logic [2:0]       row_kind,
    output logic             row_last,
    output logic [TILES-1:0] row_valid,

    input  logic [123:0]     term_data_east,
    input  logic             term_flag_east,
    input  logic             term_valid_east,
    input  logic [123:0]     term_data_south,
    input  logic             term_flag_south,
    input  logic             term_valid_south,
    input  logic [123:0]     term_data_north,
    input  logic             term_flag_north,
    input  logic             term_valid_north,
    output logic [123:0]     term_data,
    output logic             term_flag,
    output logic             term_valid,

    input  logic [TILES-1:0] credit_east,
    input  logic             credit_south,
    input  logic             credit_north,
    output logic [TILES-1:0] credit,

    input  logic [TILES-1:0] grant_west,
    output logic [TILES-1:0] grant
);

    localparam int               SOUTH_TILE   = 2 * COLUMN;
    localparam int               NORTH_TILE   = 2 * COLUMN + 1;
    localparam logic [TILES-1:0] REACHED      = {TILES{1'b1}} << SOUTH_TILE;
    localparam logic [TILES-1:0] FURTHER_EAST = {TILES{1'b1}} << (SOUTH_TILE + 2);

    // ------------------------------------------------------------
    // Column reset
    // ------------------------------------------------------------
    always_ff @(posedge clk) begin
        reset_n <= reset_west_n;
    end

    // ------------------------------------------------------------
    // Valids, credits and grants
    // ------------------------------------------------------------
    logic [TILES-1:0] credit_next;

    always_comb begin
        credit_next             = credit_east & FURTHER_EAST;
        credit_next[SOUTH_TILE] = credit_south;
        credit_next[NORTH_TILE] = credit_north;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            row_valid  <= '0;
            term_valid <= 1'b0;
            credit     <= '0;
            grant      <= '0;
        end else begin
            row_valid  <= row_valid_west & REACHED;
            term_valid <= term_valid_south || term_valid_north || term_valid_east;
            credit     <= credit_next;
            grant      <= grant_west & REACHED;
        end
    end

    // ------------------------------------------------------------
    // Row bus data, clocked only when a beat enters
    // ------------------------------------------------------------
    logic row_clk;

    lku_clock_gate u_row_gate (
        .clk         (clk),
        .enable      ((|(row_valid_west & REACHED)) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        row_data <= row_data_west;
        row_kind <= row_kind_west;
        row_last <= row_last_west;
    end

    // ------------------------------------------------------------
    // Windows expected from the column's tiles
    // ------------------------------------------------------------
    // The term gate takes its enable from these flops because it sits near the
    // clock root, where a tile's term_valid pin arrives too late. A window is
    // expected from its grant to the cycle after its last term, since its terms
    // leave the tile in consecutive cycles.
    logic south_expected;
    logic north_expected;
    logic south_sent;
    logic north_sent;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            south_expected <= 1'b0;
            north_expected <= 1'b0;
            south_sent     <= 1'b0;
            north_sent     <= 1'b0;
        end else begin
            south_expected <= grant[SOUTH_TILE] || (south_expected && !(south_sent && !term_valid_south));
            north_expected <= grant[NORTH_TILE] || (north_expected && !(north_sent && !term_valid_north));
            south_sent     <= term_valid_south;
            north_sent     <= term_valid_north;
        end
    end

    // ------------------------------------------------------------
    // Return bus data, clocked while a term may enter
    // ------------------------------------------------------------
    logic term_clk;

    lku_clock_gate u_term_gate (
        .clk         (clk),
        .enable      (south_expected || north_expected || term_valid_east || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    // Grant timing lets at most one of the three sources be valid in a cycle
    always_ff @(posedge term_clk) begin
        if (term_valid_south) begin
            term_data <= term_data_south;
            term_flag <= term_flag_south;
        end else if (term_valid_north) begin
            term_data <= term_data_north;
            term_flag <= term_flag_north;
        end else begin
            term_data <= term_data_east;
            term_flag <= term_flag_east;
        end
    end

endmodule
