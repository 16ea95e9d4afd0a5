// ============================================================
// lku_dealer.sv  Window dealer and tile credit counters
// ============================================================

module lku_dealer
    import lku_pkg::*;
(
    input  logic                         clk,
    input  logic                         reset_n,

    input  logic                         op_accept,
    input  logic [2:0]                   op_kind,
    input  logic [123:0]                 op_data,
    input  logic                         op_last,
    input  logic                         op_end,
    output logic                         op_ready,

    input  logic                         weight_valid,
    input  logic [30:0]                  weight,

    output logic [123:0]                 row_data,
    output logic [2:0]                   row_kind,
    output logic                         row_last,
    output logic [TILES-1:0]             row_valid,
    input  logic [TILES-1:0]             credit_return,

    output logic                         window_push,
    output logic [WINDOW_ENTRY_BITS-1:0] window_entry,
    input  logic                         window_ready
);

    localparam int OPERATION_BITS  = 129;
    localparam int OPERATION_DEPTH = 4;

    // ------------------------------------------------------------
    // Operation and weight queues
    // ------------------------------------------------------------
    logic                      operation_push;
    logic                      operation_pop;
    logic [OPERATION_BITS-1:0] operation_head;
    logic                      operation_empty;
    logic                      operation_full;
    logic [30:0]               weight_head;
    logic                      weight_empty;
    logic                      weight_pop;

    assign operation_push = op_accept && op_kind != KIND_JOB;
    assign op_ready       = !operation_full;

    lku_fifo #(
        .WIDTH (OPERATION_BITS),
        .DEPTH (OPERATION_DEPTH)
    ) u_operation_fifo (
        .clk       (clk),
        .reset_n   (reset_n),
        .push      (operation_push),
        .push_data ({op_kind, op_last, op_end, op_data}),
        .pop       (operation_pop),
        .head      (operation_head),
        .empty     (operation_empty),
        .full      (operation_full),
        .count     ()
    );

    // Holds at most one weight for each table entry in the operation queue
    lku_fifo #(
        .WIDTH (31),
        .DEPTH (OPERATION_DEPTH)
    ) u_weight_fifo (
        .clk       (clk),
        .reset_n   (reset_n),
        .push      (weight_valid),
        .push_data (weight),
        .pop       (weight_pop),
        .head      (weight_head),
        .empty     (weight_empty),
        .full      (),
        .count     ()
    );

    // ------------------------------------------------------------
    // Head operation
    // ------------------------------------------------------------
    logic [2:0]   head_kind;
    logic         head_last;
    logic         head_end;
    logic [123:0] head_data;
    logic         head_is_row;
    logic         head_is_table;
    logic         head_is_beat;
    logic         head_is_close;
    logic         head_is_load;

    assign head_kind     = operation_head[128:126];
    assign head_last     = operation_head[125];
    assign head_end      = operation_head[124];
    assign head_data     = operation_head[123:0];
    assign head_is_row   = !operation_empty && head_kind == KIND_ROW;
    assign head_is_table = !operation_empty && head_kind == KIND_TABLE;
    assign head_is_beat  = head_is_row || head_is_table;
    assign head_is_close = !operation_empty && head_kind == KIND_CLOSE;
    assign head_is_load  = !operation_empty && (head_kind == KIND_LOAD_Z || head_kind == KIND_LOAD_ALPHA);

    // ------------------------------------------------------------
    // Credits and window state
    // ------------------------------------------------------------
    logic [3:0]       credit [TILES];
    logic [TILES-1:0] credit_available;
    logic [2:0]       window_tile;
    logic [2:0]       window_count;
    logic             window_table;
    logic             window_open;
    logic             closes_window;

    always_comb begin
        for (int t = 0; t < TILES; t++) begin
            credit_available[t] = credit[t] != 4'd0;
        end
    end

    assign window_open   = window_count != 3'd0;
    assign closes_window = window_count == 3'(WINDOW_ROWS - 1) || head_last;

    // ------------------------------------------------------------
    // Tile order
    // ------------------------------------------------------------
    // A tile is free once everything dealt to it has been released. Every
    // window and challenge is released in one run of credit pulses, and runs
    // of one tile are at least 79 cycles apart, so the start of a run retires
    // one dealt item. New windows go to the free tile that became free first.
    logic [TILES-1:0] return_previous;
    logic [TILES-1:0] return_start;
    logic [3:0]       outstanding [TILES];
    logic [3:0]       outstanding_next [TILES];
    logic [TILES-1:0] tile_free;
    logic [TILES-1:0] tile_free_next;
    logic [TILES-1:0] dealt;
    logic             older [TILES][TILES];
    logic [TILES-1:0] oldest_free;
    logic [2:0]       oldest_tile;
    logic             any_free;

    assign return_start = credit_return & ~return_previous;

    always_comb begin
        for (int t = 0; t < TILES; t++) begin
            outstanding_next[t] = outstanding[t] + 4'(dealt[t]) - 4'(return_start[t]);
            tile_free_next[t]   = outstanding_next[t] == 4'd0;
        end
    end

    // older[i][j], for i < j only: tile i became free before tile j, or in the same cycle
    always_comb begin
        oldest_free = tile_free;
        for (int t = 0; t < TILES; t++) begin
            for (int other = 0; other < TILES; other++) begin
                if (other < t && tile_free[other] && older[other][t]) begin
                    oldest_free[t] = 1'b0;
                end
                if (other > t && tile_free[other] && !older[t][other]) begin
                    oldest_free[t] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        oldest_tile = '0;
        for (int t = 0; t < TILES; t++) begin
            if (oldest_free[t]) begin
                oldest_tile = 3'(t);
            end
        end
    end

    assign any_free = |tile_free;

    // ------------------------------------------------------------
    // Send decision
    // ------------------------------------------------------------
    logic             send_beat;
    logic             send_close;
    logic             skip_close;
    logic             send_load;
    logic             target_ready;
    logic [2:0]       target_tile;
    logic [TILES-1:0] tile_select;
    logic [TILES-1:0] row_valid_next;

    assign target_tile  = window_open ? window_tile : oldest_tile;
    assign target_ready = window_open ? credit_available[window_tile] : any_free;

    assign send_beat  = head_is_beat && target_ready && (head_is_row || !weight_empty) && (window_ready || !closes_window);
    assign send_close = head_is_close && window_open && credit_available[window_tile] && window_ready;
    assign skip_close = head_is_close && !window_open && (window_ready || !head_end);
    assign send_load  = head_is_load && (&credit_available);

    assign operation_pop = send_beat || send_close || skip_close || send_load;
    assign weight_pop    = send_beat && head_is_table;

    assign tile_select = TILES'(1) << target_tile;

    always_comb begin
        row_valid_next = '0;
        if (send_load) begin
            row_valid_next = '1;
        end else if (send_beat || send_close) begin
            row_valid_next = tile_select;
        end
    end

    always_comb begin
        dealt = '0;
        if (send_load) begin
            dealt = '1;
        end else if (send_beat && !window_open) begin
            dealt = tile_select;
        end
    end

    // ------------------------------------------------------------
    // Window entry to the collector
    // ------------------------------------------------------------
    assign window_push = (send_beat && closes_window) || send_close || (skip_close && head_end);

    always_comb begin
        window_entry                   = '0;
        window_entry[ENTRY_TILE +: 3]  = target_tile;
        window_entry[ENTRY_HAS_WINDOW] = !skip_close;
        window_entry[ENTRY_END]        = head_end;
        window_entry[ENTRY_TABLE]      = send_beat ? head_is_table : window_table;
        window_entry[2:0]              = send_beat ? window_count : window_count - 3'd1;
    end

    // ------------------------------------------------------------
    // Row bus registers
    // ------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            row_valid <= '0;
        end else begin
            row_valid <= row_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (send_beat || send_close || send_load) begin
            row_kind  <= head_kind;
            row_last  <= head_last && head_is_beat;
            row_data[92:0] <= head_data[92:0];
            if (head_is_row) begin
                row_data[123:93] <= 31'd1;
            end else if (head_is_table) begin
                row_data[123:93] <= weight_head;
            end else begin
                row_data[123:93] <= head_data[123:93];
            end
        end
    end

    // ------------------------------------------------------------
    // Credit counters, tile order and window count
    // ------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int t = 0; t < TILES; t++) begin
                credit[t] <= 4'(TILE_ROW_CREDITS);
            end
        end else begin
            for (int t = 0; t < TILES; t++) begin
                credit[t] <= credit[t] - 4'(row_valid_next[t]) + 4'(credit_return[t]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            return_previous <= '0;
            tile_free       <= '1;
            for (int t = 0; t < TILES; t++) begin
                outstanding[t] <= '0;
            end
        end else begin
            return_previous <= credit_return;
            tile_free       <= tile_free_next;
            for (int t = 0; t < TILES; t++) begin
                outstanding[t] <= outstanding_next[t];
            end
        end
    end

    // Tiles that become free in one cycle queue in tile order
    always_ff @(posedge clk) begin
        for (int i = 0; i < TILES; i++) begin
            for (int j = i + 1; j < TILES; j++) begin
                if (!reset_n) begin
                    older[i][j] <= 1'b1;
                end else if (tile_free_next[j] && !tile_free[j]) begin
                    older[i][j] <= 1'b1;
                end else if (tile_free_next[i] && !tile_free[i]) begin
                    older[i][j] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            window_tile  <= '0;
            window_count <= '0;
        end else if ((send_beat && closes_window) || send_close) begin
            window_count <= '0;
        end else if (send_beat) begin
            window_tile  <= target_tile;
            window_count <= window_count + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (send_beat && !window_open) begin
            window_table <= head_is_table;
        end
    end

endmodule
