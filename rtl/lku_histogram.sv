// ============================================================
// lku_histogram.sv  Multiplicity counts and table-entry weights
// ============================================================

module lku_histogram
    import lku_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        op_accept,
    input  logic [2:0]  op_kind,
    input  logic [7:0]  op_index,
    output logic        drained,

    output logic        weight_valid,
    output logic [30:0] weight
);

    // ------------------------------------------------------------
    // Stage flags and indices (free-running clock)
    // ------------------------------------------------------------
    logic       a_row;
    logic       a_table;
    logic       a_job;
    logic [7:0] a_index;
    logic       b_row;
    logic       b_table;
    logic       b_job;
    logic [7:0] b_index;
    logic       c_row;
    logic       c_table;
    logic [7:0] c_index;
    logic       c_from_d;
    logic       c_from_e;
    logic       c_from_f;
    logic       d_row;
    logic [7:0] d_index;
    logic       e_row;
    logic [7:0] e_index;

    logic       a_row_next;
    logic       a_table_next;
    logic       a_job_next;
    logic [6:0] b_word;

    assign a_row_next   = op_accept && op_kind == KIND_ROW;
    assign a_table_next = op_accept && op_kind == KIND_TABLE;
    assign a_job_next   = op_accept && op_kind == KIND_JOB;
    assign b_word       = b_index[7:1];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            a_row   <= 1'b0;
            a_table <= 1'b0;
            a_job   <= 1'b0;
            b_row   <= 1'b0;
            b_table <= 1'b0;
            b_job   <= 1'b0;
            c_row   <= 1'b0;
            c_table <= 1'b0;
            d_row   <= 1'b0;
            e_row   <= 1'b0;
        end else begin
            a_row   <= a_row_next;
            a_table <= a_table_next;
            a_job   <= a_job_next;
            b_row   <= a_row;
            b_table <= a_table;
            b_job   <= a_job;
            c_row   <= b_row;
            c_table <= b_table;
            d_row   <= c_row;
            e_row   <= d_row;
        end
    end

    // Forwarding matches are found one stage early, by word address
    always_ff @(posedge clk) begin
        a_index  <= op_index;
        b_index  <= a_index;
        c_index  <= b_index;
        d_index  <= c_index;
        e_index  <= d_index;
        c_from_d <= c_row && c_index[7:1] == b_word;
        c_from_e <= d_row && d_index[7:1] == b_word;
        c_from_f <= e_row && e_index[7:1] == b_word;
    end

    // A table read or a job start waits until no row update can still miss the memory
    assign drained = !(a_row || b_row || c_row);

    // ------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------
    logic enable_next;
    logic enable;
    logic gated_clk;

    assign enable_next = a_row_next || a_table_next || a_row || a_table || a_job || b_row || c_row || d_row;

    always_ff @(posedge clk) begin
        enable <= enable_next;
    end

    lku_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------
    // Count memory
    // ------------------------------------------------------------
    logic [63:0] read_data;
    logic [63:0] d_word;

    lku_histogram_ram u_ram (
        .clk           (gated_clk),
        .read_enable   (a_row || a_table),
        .read_address  (a_index[7:1]),
        .read_data     (read_data),
        .write_enable  (d_row),
        .write_address (d_index[7:1]),
        .write_data    (d_word)
    );

    // ------------------------------------------------------------
    // Valid bits and read masking (stage B)
    // ------------------------------------------------------------
    logic [255:0] count_valid;
    logic [63:0]  c_read;

    always_ff @(posedge gated_clk) begin
        if (b_job) begin
            count_valid <= '0;
        end else if (b_row) begin
            count_valid[b_index] <= 1'b1;
        end
    end

    always_ff @(posedge gated_clk) begin
        c_read[31:0]  <= count_valid[{b_word, 1'b0}] ? read_data[31:0] : 32'd0;
        c_read[63:32] <= count_valid[{b_word, 1'b1}] ? read_data[63:32] : 32'd0;
    end

    // ------------------------------------------------------------
    // Increment with forwarding (stage C)
    // ------------------------------------------------------------
    logic [63:0] e_word;
    logic [63:0] f_word;
    logic [63:0] base_word;
    logic [31:0] row_count;
    logic [31:0] row_count_next;
    logic [63:0] word_next;

    always_comb begin
        if (c_from_d) begin
            base_word = d_word;
        end else if (c_from_e) begin
            base_word = e_word;
        end else if (c_from_f) begin
            base_word = f_word;
        end else begin
            base_word = c_read;
        end
    end

    assign row_count      = c_index[0] ? base_word[63:32] : base_word[31:0];
    assign row_count_next = row_count + 32'd1;
    assign word_next      = c_index[0] ? {row_count_next, base_word[31:0]} : {base_word[63:32], row_count_next};

    // Write, then keep the last two written words for forwarding
    always_ff @(posedge gated_clk) begin
        d_word <= word_next;
        e_word <= d_word;
        f_word <= e_word;
    end

    // ------------------------------------------------------------
    // Table weight (stage C)
    // ------------------------------------------------------------
    logic [31:0] table_count;

    assign table_count  = c_index[0] ? c_read[63:32] : c_read[31:0];
    assign weight_valid = c_table;

    // p - count is the inverted count; a zero count gives weight zero
    assign weight = table_count[30:0] == '0 ? 31'd0 : ~table_count[30:0];

endmodule
