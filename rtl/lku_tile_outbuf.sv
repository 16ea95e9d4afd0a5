// ============================================================
// lku_tile_outbuf.sv  Term buffer, window grants and term beats
// ============================================================

module lku_tile_outbuf #(
    parameter int DEPTH = 8
) (
    input  logic         clk,
    input  logic         storage_clk,
    input  logic         reset,

    // write possible next cycle
    input  logic         write_soon,
    output logic         storage_enable,

    input  logic         write,
    input  logic [123:0] write_data,
    input  logic         write_flag,
    input  logic         write_last,
    output logic [$clog2(DEPTH+1)-1:0] occupancy,

    input  logic         grant,

    output logic [123:0] term_data,
    output logic         term_flag,
    output logic         term_valid
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS   = $clog2(DEPTH + 1);

    // ------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------
    logic [125:0]            entry [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [COUNT_BITS-1:0]   complete;
    logic [4:0]              grants;
    logic                    sending;
    logic                    start;
    logic                    send;
    logic                    head_last;
    logic [COUNT_BITS-1:0]   count_next;

    function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
        return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
    endfunction

    always_ff @(posedge storage_clk) begin
        if (write) begin
            entry[write_pointer] <= {write_last, write_flag, write_data};
        end
    end

    // ------------------------------------------------------------
    // Send a whole window once it is complete and granted
    // ------------------------------------------------------------
    assign head_last = entry[read_pointer][125];
    // a grant in the input register starts a complete window at once
    assign start     = !sending && complete != '0 && (grants != '0 || grant);
    assign send      = sending || start;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            complete      <= '0;
            grants        <= '0;
            sending       <= 1'b0;
        end else begin
            if (write) begin
                write_pointer <= step(write_pointer);
            end
            if (send) begin
                read_pointer <= step(read_pointer);
            end
            count    <= count_next;
            complete <= complete + COUNT_BITS'(write && write_last) - COUNT_BITS'(start);
            grants   <= grants + 5'(grant && grants != 5'h1F) - 5'(start);
            sending  <= send && !head_last;
        end
    end

    assign occupancy  = count;
    assign count_next = count + COUNT_BITS'(write) - COUNT_BITS'(send);

    // ------------------------------------------------------------
    // Storage clock enable
    // ------------------------------------------------------------
    // Open in a cycle that holds an entry (a term may be sent) or may
    // take one.
    always_ff @(posedge clk) begin
        storage_enable <= write_soon || count_next != '0;
    end

    // ------------------------------------------------------------
    // Term beats, straight from flops
    // ------------------------------------------------------------
    // term_valid and term_flag reset: the flag is a control bit that the
    // spine reads, so it is known from reset on, not only after the first
    // term. term_data is qualified by term_valid and has no reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            term_valid <= 1'b0;
            term_flag  <= 1'b0;
        end else begin
            term_valid <= send;
            if (send) begin
                term_flag <= entry[read_pointer][124];
            end
        end
    end

    always_ff @(posedge storage_clk) begin
        if (send) begin
            term_data <= entry[read_pointer][123:0];
        end
    end

endmodule
