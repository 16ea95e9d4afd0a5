// ============================================================
// capture_tb.sv  Scan capture bench for the clock gates
// ============================================================

`timescale 1ns/1ps

module capture_tb;

    localparam int CHAINS   = `CAPTURE_CHAINS;
    localparam int LENGTH   = `CAPTURE_LENGTH;
    localparam int PATTERNS = `CAPTURE_PATTERNS;
    localparam int MINIMUM  = 8;

    // Jobs other than a fault
    localparam int FAULT_FREE = -1;
    localparam int REPEAT     = -2;

    logic              clk       = 1'b0;
    logic              scan_en   = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    logic [CHAINS-1:0] scan_out;

    // ------------------------------------------------------------
    // Tile
    // ------------------------------------------------------------
`ifdef CAPTURE_TILE
    localparam int PORT_BITS = 131;

    logic [PORT_BITS-1:0] ports;
    logic [123:0]         term_data;
    logic                 row_ready;
    logic                 term_flag;
    logic                 term_valid;

    lku_tile u_dut (
        .clk        (clk),
        .rst_n      (ports[130]),
        .row_valid  (ports[129]),
        .row_last   (ports[128]),
        .term_ready (ports[127]),
        .row_kind   (ports[126:124]),
        .row_data   (ports[123:0]),
        .row_ready  (row_ready),
        .term_data  (term_data),
        .term_flag  (term_flag),
        .term_valid (term_valid),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // ------------------------------------------------------------
    // Top
    // ------------------------------------------------------------
`ifdef CAPTURE_TOP
    localparam int PORT_BITS = 132;

    logic [PORT_BITS-1:0] ports;
    logic [127:0]         m_axis_tdata;
    logic                 s_axis_tready;
    logic                 m_axis_tvalid;
    logic                 m_axis_tlast;

    lku u_dut (
        .clk           (clk),
        .rst_n         (ports[131]),
        .s_axis_tvalid (ports[130]),
        .s_axis_tlast  (ports[129]),
        .m_axis_tready (ports[128]),
        .s_axis_tdata  (ports[127:0]),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`endif

    // Gates, fault sites, force and release
    `include "capture_sites.svh"

    // ------------------------------------------------------------
    // Patterns and expectations
    // ------------------------------------------------------------
    // A load word holds bit k of a chain at bit k, bit 0 shifted first; in
    // a plain shift it leaves the chain as unload bit k. A mask byte names
    // the gate that clocks the flop in bits 6 to 0 (0 for none), and bit 7
    // leaves it out of the fault comparison.
    logic [LENGTH-1:0]    load_word  [PATTERNS*CHAINS];
    logic [PORT_BITS-1:0] port_word  [PATTERNS];
    logic [7:0]           mask       [CHAINS*LENGTH];
    logic [16:0]          chain_word [CHAINS];
    logic [LENGTH-1:0]    unloaded   [CHAINS];
    logic [LENGTH-1:0]    reference  [CHAINS];

    int pattern_count;
    int patterns_run;
    int jobs_run;
    int errors;
    int repeats;
    int gate_closed    [GATES];
    int gate_kept      [GATES];
    int gate_open_test [GATES];
    int gate_bits      [GATES];
    int fault_tried    [FAULTS];
    int fault_excited  [FAULTS];
    int fault_detected [FAULTS];
    int fault_first    [FAULTS];
    int fault_bits     [FAULTS];

    function automatic int length_of(int chain);
        return int'(chain_word[chain][15:0]);
    endfunction

    // The first fault after a job that is still undetected, or FAULTS
    function automatic int next_fault(int job);
        for (int index = (job < 0 ? 0 : job + 1); index < FAULTS; index++) begin
            if (fault_detected[index] == 0) begin
                return index;
            end
        end
        return FAULTS;
    endfunction

    function automatic bit any_undetected();
        for (int index = 0; index < FAULTS; index++) begin
            if (fault_detected[index] == 0) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------
    // Unloads the previous job while loading the next pattern. Each chain
    // takes its bits in its last cycles, so that every chain is full after
    // the last edge.
    task automatic shift(input int load_pattern, input bit unload);
        for (int cycle = 0; cycle < LENGTH; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int length;
                int offset;
                length = length_of(chain);
                offset = cycle - (LENGTH - length);
                if (unload && cycle < length) begin
                    unloaded[chain][cycle] = scan_out[chain];
                end
                if (load_pattern >= 0 && offset >= 0) begin
                    scan_in[chain] = load_word[load_pattern*CHAINS + chain][offset];
                end else begin
                    scan_in[chain] = 1'b0;
                end
            end
            #5 clk = 1'b1;
            #5 clk = 1'b0;
        end
    endtask

    // ------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------
    // The clock stops low after the last load edge. scan_en falls, and
    // one capture edge comes a shift period later, with the fault forced
    // from before the edge until the clock is low again.
    task automatic capture(input int pattern, input int job);
        scan_en = 1'b0;
        ports   = port_word[pattern];
        #5;

        if (job == FAULT_FREE) begin
            for (int gate = 0; gate < GATES; gate++) begin
                if (site_value(gate_site[gate]) === 1'b0) begin
                    gate_closed[gate]++;
                end
                if (test_enable(gate) !== 1'b0) begin
                    gate_open_test[gate]++;
                end
            end
        end else if (job >= 0) begin
            fault_tried[job]++;
            if (site_value(job) === !fault_value[job]) begin
                fault_excited[job]++;
            end
            force_site(job);
        end

        #5 clk = 1'b1;
        #5 clk = 1'b0;

        if (job >= 0) begin
            release_site(job);
            #1;
            if (site_value(job) !== site_driver(job)) begin
                $display("ERROR fault %0d site does not follow its driver after release", job);
                errors++;
            end
        end else begin
            #1;
        end
        scan_en = 1'b1;
        #9;
    endtask

    // ------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------
    // A fault-free job sets the reference and checks the gated flops. A
    // repeat of it must unload the same bits, so that a difference under a
    // fault comes from the fault and not from state outside the chains.
    function automatic int differing_bits();
        int count;
        count = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < length_of(chain); bit_index++) begin
                if (!mask[chain*LENGTH + bit_index][7] && unloaded[chain][bit_index] !== reference[chain][bit_index])
                begin
                    count++;
                end
            end
        end
        return count;
    endfunction

    task automatic compare(input int pattern, input int job);
        if (job == FAULT_FREE) begin
            int mismatches [GATES];
            for (int gate = 0; gate < GATES; gate++) begin
                mismatches[gate] = 0;
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                reference[chain] = unloaded[chain];
                for (int bit_index = 0; bit_index < length_of(chain); bit_index++) begin
                    int   gate;
                    logic expected;
                    gate     = int'(mask[chain*LENGTH + bit_index][6:0]) - 1;
                    expected = load_word[pattern*CHAINS + chain][bit_index] ^ chain_word[chain][16];
                    if (gate >= 0 && unloaded[chain][bit_index] !== expected) begin
                        mismatches[gate]++;
                    end
                end
            end
            for (int gate = 0; gate < GATES; gate++) begin
                gate_bits[gate] += mismatches[gate];
                if (mismatches[gate] == 0) begin
                    gate_kept[gate]++;
                end
            end
        end else if (job == REPEAT) begin
            int differing;
            differing = differing_bits();
            repeats++;
            if (differing > 0) begin
                $display("ERROR pattern %0d unloads %0d other bits when repeated", pattern, differing);
                errors++;
            end
        end else begin
            int differing;
            differing = differing_bits();
            if (differing > 0) begin
                if (fault_detected[job] == 0) begin
                    fault_first[job] = pattern;
                    fault_bits[job]  = differing;
                end
                fault_detected[job]++;
            end
        end
    endtask

    // ------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------
    // Each pattern runs fault-free first, then again in the first
    // patterns, and then once with each fault not yet detected. Patterns
    // go on past the minimum until every fault is detected or the file is
    // used up.
    initial begin
        string file;
        int    pattern;
        int    job;
        int    next_pattern;
        int    next_job;

        errors  = 0;
        repeats = 0;
        for (int gate = 0; gate < GATES; gate++) begin
            gate_closed[gate]    = 0;
            gate_kept[gate]      = 0;
            gate_open_test[gate] = 0;
            gate_bits[gate]      = 0;
        end
        for (int index = 0; index < FAULTS; index++) begin
            fault_tried[index]    = 0;
            fault_excited[index]  = 0;
            fault_detected[index] = 0;
            fault_first[index]    = -1;
            fault_bits[index]     = 0;
        end

        if (!$value$plusargs("patterns=%s", file)) $fatal(1, "no +patterns");
        $readmemh(file, load_word);
        if (!$value$plusargs("ports=%s", file)) $fatal(1, "no +ports");
        $readmemh(file, port_word);
        if (!$value$plusargs("masks=%s", file)) $fatal(1, "no +masks");
        $readmemh(file, mask);
        if (!$value$plusargs("table=%s", file)) $fatal(1, "no +table");
        $readmemh(file, chain_word);
        if (!$value$plusargs("count=%d", pattern_count)) pattern_count = PATTERNS;
        if (pattern_count > PATTERNS) pattern_count = PATTERNS;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(chain_word[chain]) || length_of(chain) == 0 || length_of(chain) > LENGTH) begin
                $fatal(1, "chain %0d has no usable length", chain);
            end
        end

        // Held inputs from the start, so that the top's reset synchronizer
        // has settled long before the first capture
        ports = port_word[0];

        pattern      = 0;
        job          = FAULT_FREE;
        patterns_run = 1;
        jobs_run     = 0;
        shift(pattern, 1'b0);
        forever begin
            capture(pattern, job);
            jobs_run++;

            // Next job, known before this one unloads
            next_pattern = pattern;
            if (job == FAULT_FREE && pattern < MINIMUM) begin
                next_job = REPEAT;
            end else begin
                next_job = next_fault(job);
            end
            if (next_job == FAULTS) begin
                next_job     = FAULT_FREE;
                next_pattern = pattern + 1;
                if (next_pattern >= pattern_count || (next_pattern >= MINIMUM && !any_undetected())) begin
                    next_pattern = -1;
                end
            end

            shift(next_pattern, 1'b1);
            compare(pattern, job);
            if (next_pattern < 0) begin
                break;
            end
            if (next_pattern != pattern) begin
                patterns_run++;
            end
            pattern = next_pattern;
            job     = next_job;
        end

        // ------------------------------------------------------------
        // Report
        // ------------------------------------------------------------
        for (int gate = 0; gate < GATES; gate++) begin
            $display("GATE %0d closed %0d kept %0d of %0d mismatched %0d test_enable_high %0d", gate,
                     gate_closed[gate], gate_kept[gate], patterns_run, gate_bits[gate], gate_open_test[gate]);
        end
        for (int index = 0; index < FAULTS; index++) begin
            $display("FAULT %0d tried %0d excited %0d detected %0d first %0d bits %0d", index, fault_tried[index],
                     fault_excited[index], fault_detected[index], fault_first[index], fault_bits[index]);
        end
        $display("END patterns %0d jobs %0d repeats %0d errors %0d", patterns_run, jobs_run, repeats, errors);
        $finish;
    end

    // Watchdog
    initial begin
        #50ms;
        $display("ERROR watchdog");
        $finish;
    end

endmodule
