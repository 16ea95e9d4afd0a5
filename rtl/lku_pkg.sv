// ============================================================
// lku_pkg.sv  Common encodings of the lookup engine
// ============================================================

package lku_pkg;

    // ------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------
    localparam int TILES            = 8;
    localparam int COLUMNS          = 4;
    localparam int TILE_ROW_CREDITS = 8;
    localparam int WINDOW_ROWS      = 8;

    // Must equal the default MULTIPLIERS of lku_tile; the STATUS beat reports it
    localparam int TILE_MULTIPLIERS = 3;

    localparam logic [30:0] MODULUS = 31'h7FFF_FFFF;

    // ------------------------------------------------------------
    // Input packet kinds, s_axis_tdata[127:124]
    // ------------------------------------------------------------
    localparam logic [3:0] PACKET_CHAL_Z     = 4'h1;
    localparam logic [3:0] PACKET_CHAL_ALPHA = 4'h2;
    localparam logic [3:0] PACKET_JOB        = 4'h3;
    localparam logic [3:0] PACKET_ROW        = 4'h4;
    localparam logic [3:0] PACKET_TABLE      = 4'h5;

    // ------------------------------------------------------------
    // Output beat kinds, m_axis_tdata[127:124]
    // ------------------------------------------------------------
    localparam logic [3:0] BEAT_ROW_SUM   = 4'h1;
    localparam logic [3:0] BEAT_TABLE_SUM = 4'h2;
    localparam logic [3:0] BEAT_STATUS    = 4'h3;

    // ------------------------------------------------------------
    // Operation kinds; 0 to 4 are also the row bus kinds
    // ------------------------------------------------------------
    localparam logic [2:0] KIND_ROW        = 3'd0;
    localparam logic [2:0] KIND_TABLE      = 3'd1;
    localparam logic [2:0] KIND_CLOSE      = 3'd2;
    localparam logic [2:0] KIND_LOAD_Z     = 3'd3;
    localparam logic [2:0] KIND_LOAD_ALPHA = 3'd4;
    localparam logic [2:0] KIND_JOB        = 3'd5;

    // ------------------------------------------------------------
    // Error flags, STATUS bits [8:1]
    // ------------------------------------------------------------
    localparam int FLAG_VALUE  = 0;
    localparam int FLAG_KIND   = 1;
    localparam int FLAG_EARLY  = 2;
    localparam int FLAG_EXTRA  = 3;
    localparam int FLAG_ORDER  = 4;
    localparam int FLAG_ZERO   = 5;
    localparam int FLAG_STRAY  = 6;
    localparam int FLAG_CONFIG = 7;

    // ------------------------------------------------------------
    // Window entry from dealer to collector
    // ------------------------------------------------------------
    localparam int WINDOW_ENTRY_BITS = 9;
    localparam int ENTRY_TILE        = 6;
    localparam int ENTRY_HAS_WINDOW  = 5;
    localparam int ENTRY_END         = 4;
    localparam int ENTRY_TABLE       = 3;

endpackage
