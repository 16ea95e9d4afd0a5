// ============================================================
// lku_collector.sv  In-order term collector and running sum
// ============================================================

module lku_collector
    import lku_pkg::*;
(
    input  logic                         clk,
    input  logic                         reset_n,
    input  logic                         scan_en,

    input  logic                         window_push,
    input  logic [WINDOW_ENTRY_BITS-1:0] window_entry,
    output logic                         window_ready,

    input  logic                         flags_push,
    input  logic [7:0]                   flags,
    output logic                         flags_ready,

    input  logic [123:0]                 term_data,
    input  logic                         term_flag,
    input  logic                         term_valid,
    output logic [TILES-1:0]             grant,

    output logic [127:0]                 m_axis_tdata,
    output logic                         m_axis_tvalid,
    input  logic                         m_axis_tready,
    output logic                         m_axis_tlast
);

    localparam int WINDOW_DEPTH = 32;
    localparam int FLAGS_DEPTH  = 4;
    localparam int BUFFER_DEPTH = 16;
    localparam int BUFFER_BITS  = 127;

    // Grant to first term at the collector: stage 0 grant register, tile pin
    // register, tile term register, stage 0 return register, then two a column
    localparam int LATENCY_BASE       = 4;
    localparam int LATENCY_PER_COLUMN = 2;

    // ------------------------------------------------------------
    // Window and flag queues
    // ------------------------------------------------------------
    logic                         window_pop;
    logic [WINDOW_ENTRY_BITS-1:0] window_head;
    logic                         window_empty;
    logic                         window_full;
    logic                         flags_pop;
    logic [7:0]                   flags_head;
    logic                         flags_empty;
    logic                         flags_full;

    lku_fifo #(
        .WIDTH (WINDOW_ENTRY_BITS),
        .DEPTH (WINDOW_DEPTH)
    ) u_window_fifo (
        .clk       (clk),
        .reset_n   (reset_n),
        .push      (window_push),
        .push_data (window_entry),
        .pop       (window_pop),
        .head      (window_head),
        .empty     (window_empty),
        .full      (window_full),
        .count     ()
    );

    lku_fifo #(
        .WIDTH (8),
        .DEPTH (FLAGS_DEPTH)
    ) u_flags_fifo (
        .clk       (clk),
        .reset_n   (reset_n),
        .push      (flags_push),
        .push_data (flags),
        .pop       (flags_pop),
        .head      (flags_head),
        .empty     (flags_empty),
        .full      (flags_full),
        .count     ()
    );

    assign window_ready = !window_full;
    assign flags_ready  = !flags_full;

    // ------------------------------------------------------------
    // Arrival tracking
    // ------------------------------------------------------------
    logic       pending_valid;
    logic [2:0] pending_count;
    logic       pending_table;
    logic [2:0] current_remaining;
    logic       current_table;
    logic       arrival_first;
    logic [2:0] remaining_after;
    logic       waiting_after;
    logic       arrival_table;

    assign arrival_first = term_valid && current_remaining == 3'd0;
    assign waiting_after = pending_valid && !arrival_first;
    assign arrival_table = arrival_first ? pending_table : current_table;

    always_comb begin
        if (arrival_first) begin
            remaining_after = pending_count;
        end else if (term_valid) begin
            remaining_after = current_remaining - 3'd1;
        end else begin
            remaining_after = current_remaining;
        end
    end

    // ------------------------------------------------------------
    // Grant and status marker
    // ------------------------------------------------------------
    logic                         head_has_window;
    logic                         head_end;
    logic                         head_table;
    logic [2:0]                   head_count;
    logic [2:0]                   head_tile;
    logic                         head_granted;
    logic [3:0]                   grant_latency;
    logic [4:0]                   outstanding;
    logic [$clog2(BUFFER_DEPTH):0] buffer_count;
    logic [5:0]                   room_used;
    logic                         grant_fits;
    logic                         send_grant;
    logic                         send_marker;
    logic                         marker_write;
    logic [7:0]                   marker_flags;

    assign head_has_window = window_head[ENTRY_HAS_WINDOW];
    assign head_end        = window_head[ENTRY_END];
    assign head_table      = window_head[ENTRY_TABLE];
    assign head_count      = window_head[2:0];
    assign head_tile       = window_head[ENTRY_TILE +: 3];

    assign grant_latency = 4'(LATENCY_BASE) + 4'(LATENCY_PER_COLUMN) * {2'b00, head_tile[2:1]};
    assign outstanding   = (pending_valid ? 5'(pending_count) + 5'd1 : 5'd0) + 5'(current_remaining);
    assign room_used     = 6'(buffer_count) + 6'(outstanding) + 6'(marker_write);
    assign grant_fits    = room_used + 6'(head_count) + 6'd1 <= 6'(BUFFER_DEPTH);

    // A spine stage stops clocking a tile's terms in the cycle after its last one, so a
    // second window of the tile granted last waits until every term of the first is in
    logic [2:0] granted_tile;
    logic       tile_clear;

    assign tile_clear = head_tile != granted_tile || remaining_after == 3'd0;

    // The next window's first term must reach the collector after the last term now on the way
    assign send_grant  = !window_empty && head_has_window && !head_granted && !waiting_after
                         && 4'(remaining_after) <= grant_latency && grant_fits && tile_clear;
    assign send_marker = !window_empty && head_end && (head_granted || !head_has_window) && !waiting_after
                         && remaining_after == 3'd0 && room_used < 6'(BUFFER_DEPTH) && !flags_empty;

    assign window_pop = (send_grant && !head_end) || send_marker;
    assign flags_pop  = send_marker;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending_valid     <= 1'b0;
            current_remaining <= '0;
            head_granted      <= 1'b0;
            grant             <= '0;
            granted_tile      <= '0;
            marker_write      <= 1'b0;
        end else begin
            pending_valid     <= send_grant || waiting_after;
            current_remaining <= remaining_after;
            marker_write      <= send_marker;
            grant             <= '0;
            if (send_grant) begin
                grant        <= TILES'(1) << head_tile;
                granted_tile <= head_tile;
            end
            if (send_grant && head_end) begin
                head_granted <= 1'b1;
            end else if (send_marker) begin
                head_granted <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send_grant) begin
            pending_count <= head_count;
            pending_table <= head_table;
        end
        if (arrival_first) begin
            current_table <= pending_table;
        end
        if (send_marker) begin
            marker_flags <= flags_head;
        end
    end

    // ------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------
    logic enable;
    logic enable_next;
    logic gated_clk;

    lku_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------
    // Term buffer (gated clock)
    // ------------------------------------------------------------
    logic                   buffer_push;
    logic [BUFFER_BITS-1:0] buffer_push_data;
    logic                   buffer_pop;
    logic [BUFFER_BITS-1:0] buffer_head;
    logic                   buffer_empty;

    assign buffer_push = term_valid || marker_write;

    always_comb begin
        if (marker_write) begin
            buffer_push_data      = '0;
            buffer_push_data[126] = 1'b1;
            buffer_push_data[7:0] = marker_flags;
        end else begin
            buffer_push_data = {1'b0, arrival_table, term_flag, term_data};
        end
    end

    lku_fifo #(
        .WIDTH (BUFFER_BITS),
        .DEPTH (BUFFER_DEPTH)
    ) u_term_buffer (
        .clk       (gated_clk),
        .reset_n   (reset_n),
        .push      (buffer_push),
        .push_data (buffer_push_data),
        .pop       (buffer_pop),
        .head      (buffer_head),
        .empty     (buffer_empty),
        .full      (),
        .count     (buffer_count)
    );

    // ------------------------------------------------------------
    // Pipeline control; every move out of the gated branch waits for its enable
    // ------------------------------------------------------------
    logic                   next_valid;
    logic [BUFFER_BITS-1:0] next_entry;
    logic                   sum_pending;
    logic                   out_valid;
    logic                   out_load;
    logic                   sum_load;
    logic                   next_load;
    logic                   out_valid_next;
    logic                   sum_pending_next;

    logic                   skid_valid;
    logic                   skid_valid_next;
    logic                   beat_pop;

    // m_axis_tready moves beats only between the output and skid registers,
    // so that its input budget does not reach the buffer and sum stages
    assign beat_pop   = out_valid && m_axis_tready;
    assign out_load   = enable && sum_pending && !skid_valid;
    assign sum_load   = enable && next_valid && (!sum_pending || out_load);
    assign next_load  = enable && !buffer_empty && (!next_valid || sum_load);
    assign buffer_pop = next_load;

    assign out_valid_next   = skid_valid || out_load || (out_valid && !beat_pop);
    assign skid_valid_next  = skid_valid ? !beat_pop : (out_load && out_valid && !beat_pop);
    assign sum_pending_next = sum_load || (sum_pending && !out_load);

    // ------------------------------------------------------------
    // Next term register (gated clock)
    // ------------------------------------------------------------
    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            next_valid <= 1'b0;
        end else if (next_load) begin
            next_valid <= 1'b1;
        end else if (sum_load) begin
            next_valid <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (next_load) begin
            next_entry <= buffer_head;
        end
    end

    // ------------------------------------------------------------
    // Running sum (gated clock)
    // ------------------------------------------------------------
    function automatic logic [30:0] add_modular(input logic [30:0] a, input logic [30:0] b);
        logic [31:0] sum;
        logic [31:0] sum_plus_one;
        sum          = {1'b0, a} + {1'b0, b};
        sum_plus_one = {1'b0, a} + {1'b0, b} + 32'd1;
        add_modular  = sum[31] ? sum_plus_one[30:0] : sum[30:0];
    endfunction

    function automatic logic [30:0] canonical(input logic [30:0] limb);
        canonical = limb == MODULUS ? 31'd0 : limb;
    endfunction

    logic         next_marker;
    logic         next_table;
    logic         next_flag;
    logic [123:0] next_term;
    logic [123:0] sum;
    logic [123:0] sum_added;
    logic [123:0] sum_canonical;
    logic         sum_table;
    logic         sum_status;
    logic         zero_seen;
    logic [7:0]   status_flags;
    logic         status_zero;

    assign next_marker = next_entry[126];
    assign next_table  = next_entry[125];
    assign next_flag   = next_entry[124];
    assign next_term   = next_entry[123:0];

    always_comb begin
        for (int limb = 0; limb < 4; limb++) begin
            sum_added[31*limb +: 31]     = add_modular(sum[31*limb +: 31], next_term[31*limb +: 31]);
            sum_canonical[31*limb +: 31] = canonical(sum[31*limb +: 31]);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            sum         <= '0;
            sum_pending <= 1'b0;
            zero_seen   <= 1'b0;
        end else begin
            sum_pending <= sum_pending_next;
            if (sum_load && next_marker) begin
                sum       <= '0;
                zero_seen <= 1'b0;
            end else if (sum_load) begin
                sum       <= sum_added;
                zero_seen <= zero_seen || next_flag;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (sum_load) begin
            sum_status <= next_marker;
            sum_table  <= next_table;
        end
        if (sum_load && next_marker) begin
            status_flags            <= next_entry[7:0];
            status_flags[FLAG_ZERO] <= zero_seen;
            status_zero             <= sum_canonical == '0;
        end
    end

    // ------------------------------------------------------------
    // Output and skid registers (free-running clock)
    // ------------------------------------------------------------
    logic [127:0] beat_data;
    logic [127:0] out_data;
    logic         out_last;
    logic [127:0] skid_data;
    logic         skid_last;

    always_comb begin
        beat_data = '0;
        if (sum_status) begin
            beat_data[127:124] = BEAT_STATUS;
            beat_data[15:12]   = 4'(TILE_MULTIPLIERS);
            beat_data[8:1]     = status_flags;
            beat_data[0]       = status_zero;
        end else begin
            beat_data[127:124] = sum_table ? BEAT_TABLE_SUM : BEAT_ROW_SUM;
            beat_data[123:0]   = sum_canonical;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            out_valid  <= out_valid_next;
            skid_valid <= skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_last <= 1'b0;
        end else if (skid_valid && beat_pop) begin
            out_last <= skid_last;
        end else if (out_load && (!out_valid || beat_pop)) begin
            out_last <= sum_status;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_valid && beat_pop) begin
            out_data <= skid_data;
        end else if (out_load && (!out_valid || beat_pop)) begin
            out_data <= beat_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid && out_load && out_valid && !beat_pop) begin
            skid_data <= beat_data;
            skid_last <= sum_status;
        end
    end

    assign m_axis_tdata  = out_data;
    assign m_axis_tvalid = out_valid;
    assign m_axis_tlast  = out_last;

    // ------------------------------------------------------------
    // Enable for the next cycle
    // ------------------------------------------------------------
    // The branch closes while the skid register is full and a sum waits.
    // A stall costs no cycle once tready returns, because the skid register
    // holds the next beat.
    logic work;
    logic stalled;

    assign work    = buffer_count != '0 || buffer_push || next_valid || sum_pending;
    assign stalled = skid_valid_next && sum_pending_next;

    assign enable_next = send_grant || waiting_after || remaining_after != 3'd0 || send_marker
                         || (work && !stalled);

    always_ff @(posedge clk) begin
        enable <= enable_next;
    end

endmodule
