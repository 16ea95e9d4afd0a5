// ============================================================
// lku_tile_datapath.sv  Multipliers and operand routing of the tile
// ============================================================

module lku_tile_datapath
    import lku_tile_arith_pkg::*;
    import lku_tile_schedule_pkg::*;
(
    input  logic          datapath_clk,
    input  logic          challenge_clk,

    // sequencer
    input  logic [6:0]    phase,
    input  logic          phase_hold,
    input  logic [1:0]    bank_next [STAGES],
    input  logic          parity_next [STAGES],
    input  logic          stage0_window,
    input  logic [3:0]    stage0_rows,
    input  logic          alpha_mode,
    input  logic          alpha_mode_next,
    input  logic          load_z,
    input  logic          load_alpha,

    // input buffer entry at head + row offset
    input  logic [123:0]  entry_data,
    input  logic [2:0]    entry_kind,
    output logic [2:0]    row_offset,
    output logic          row_load,
    output logic          release_rows,

    // term push
    output logic          push,
    output logic          push_ahead,
    output logic [2:0]    push_row,
    output logic [1:0]    push_stage,
    output logic [123:0]  term_value,
    output logic          term_zero
);

    localparam int MUL_STRIDE = C_MUL1_A_LANE - C_MUL0_A_LANE;

    // ------------------------------------------------------------
    // Control word
    // ------------------------------------------------------------
    // Registered from the column tables one cycle ahead, so every
    // control comes straight from a flop. The next phase is phase + 1
    // unless the sequencer holds the last phase, so each column is read
    // rotated by one at the current phase, which keeps the phase
    // increment out of the lookup. Only the columns that differ between
    // the last phase and phase 0 see the hold.
    logic [CONTROL_BITS-1:0] control_ahead;
    logic [CONTROL_BITS-1:0] control;

    always_comb begin
        for (int b = 0; b < CONTROL_BITS; b++) begin
            logic [PERIOD-1:0] rotated;
            rotated          = {CONTROL_TABLE[b][0], CONTROL_TABLE[b][PERIOD-1:1]};
            control_ahead[b] = rotated[phase];
            if (CONTROL_TABLE[b][PERIOD-1] != CONTROL_TABLE[b][0] && phase_hold) begin
                control_ahead[b] = CONTROL_TABLE[b][PERIOD-1];
            end
        end
    end

    always_ff @(posedge datapath_clk) begin
        control <= control_ahead;
    end

    function automatic logic [30:0] pick(input logic select, input logic [30:0] value);
        return {31{select}} & value;
    endfunction


    // ------------------------------------------------------------
    // Bank and parity selects
    // ------------------------------------------------------------
    // Decoded from the stage fields one cycle ahead, like the control word,
    // so that no select passes through the period count.
    logic                    mul_parity [MULTIPLIERS];
    logic [1:0]              exp_select [MULTIPLIERS];
    logic                    copy_parity;
    logic                    asm_parity;
    logic [BANKS-1:0]        read_bank;
    logic [BANKS-1:0]        limb_bank;
    logic [BANKS-1:0]        compress_bank;
    logic [BANKS-1:0]        zero_bank;

    always_ff @(posedge datapath_clk) begin
        logic [1:0] read_stage_bank;
        logic [1:0] limb_stage_bank;
        logic [1:0] push_bank;
        for (int j = 0; j < MULTIPLIERS; j++) begin
            logic single_parity;
            mul_parity[j] <= parity_next[control_ahead[C_MUL0_STAGE + j * MUL_STRIDE +: 2]];
            single_parity  = parity_next[control_ahead[C_SGL0_STAGE + j * MUL_STRIDE +: 2]];
            for (int p = 0; p < 2; p++) begin
                exp_select[j][p] <= control_ahead[C_SGL0_EXP + j * MUL_STRIDE] && single_parity == 1'(p);
            end
        end
        copy_parity <= parity_next[control_ahead[C_COPY_STAGE +: 2]];
        asm_parity  <= parity_next[control_ahead[C_ASM_STAGE +: 2]];

        read_stage_bank = bank_next[control_ahead[C_RD_STAGE +: 2]];
        limb_stage_bank = bank_next[control_ahead[C_BW_STAGE +: 2]];
        push_bank       = bank_next[control_ahead[C_PUSH_STAGE +: 2]];
        for (int b = 0; b < BANKS; b++) begin
            read_bank[b]     <= read_stage_bank == 2'(b);
            limb_bank[b]     <= limb_stage_bank == 2'(b);
            compress_bank[b] <= bank_next[0] == 2'(b);
            zero_bank[b]     <= push_bank == 2'(b);
        end
    end

    // ------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------
    logic [123:0] qr;
    logic [123:0] br [2];
    logic [123:0] inverse;
    logic [61:0]  norm;
    logic [123:0] conjugate [2];
    logic [30:0]  power [2];
    logic [30:0]  power_x0 [2];
    logic [30:0]  power_a4 [2];
    logic [30:0]  power_s [2];
    logic [123:0] compress_sum;
    logic [92:0]  row;
    logic [30:0]  weight [8];
    logic [123:0] z;
    logic [123:0] alpha;
    logic [123:0] alpha2;
    logic [30:0]  product [MULTIPLIERS];
    logic [30:0]  product_sum [MULTIPLIERS];
    logic [30:0]  product_carry [MULTIPLIERS];

    function automatic logic [30:0] limb(input logic [123:0] value, input int index);
        return value[31*index +: 31];
    endfunction

    // ------------------------------------------------------------
    // Window store
    // ------------------------------------------------------------
    logic [123:0] read_data;
    logic [123:0] read_q;
    logic         store_compress;
    logic [2:0]   store_compress_row;
    logic [123:0] store_compress_value;
    logic         store_compress_zero;
    logic [3:0]   store_limb_write;
    logic [123:0] store_limb_value;

    lku_tile_window_store u_store (
        .clk              (datapath_clk),
        .read_entry       (control[C_RD_ENTRY0 +: READ_ENTRIES]),
        .read_bank        (read_bank),
        .read_data        (read_data),
        .compress_write   (store_compress),
        .compress_bank    (compress_bank),
        .compress_row     (store_compress_row),
        .compress_value   (store_compress_value),
        .compress_zero    (store_compress_zero),
        .limb_write       (store_limb_write),
        .limb_bank        (limb_bank),
        .limb_entry       (control[C_BW_ENTRY6 +: 8]),
        .limb_value       (store_limb_value),
        .zero_bank        (zero_bank),
        .zero_row         (push_row),
        .zero_flag        (term_zero)
    );

    // The read port is registered; the control word selects an entry one
    // cycle before its use by a single product, two before a lane.
    always_ff @(posedge datapath_clk) begin
        read_q <= read_data;
    end

    // ------------------------------------------------------------
    // Lane operands: one CM31 product across the multipliers
    // ------------------------------------------------------------
    // Sources, sums and negation take one cycle and are registered, so the
    // multiplier operand select only picks the registered lane.
    // alpha^2 takes alpha on both lanes in the same cycle: one register
    // selects it for both (the schedule has one control bit for it).
    logic         lane_alpha_source;
    logic [3:1]   lane_a_source;
    logic [3:1]   lane_b_source;
    logic [123:0] lane_a_value;
    logic [123:0] lane_b_value;
    logic [92:0]  lane_a;
    logic [92:0]  lane_b;

    // In a LOAD_ALPHA period alpha replaces the table's sources.
    always_ff @(posedge datapath_clk) begin
        logic alpha_l;
        alpha_l = alpha_mode_next && control_ahead[C_ALPHA_L];

        lane_alpha_source <= alpha_l;
        lane_a_source[1]  <= !alpha_l && control_ahead[C_LA_QR];
        lane_a_source[2]  <= !alpha_l && control_ahead[C_LA_BR0];
        lane_a_source[3]  <= !alpha_l && control_ahead[C_LA_BR1];

        lane_b_source[1]  <= !alpha_l && control_ahead[C_LB_BANK];
        lane_b_source[2]  <= !alpha_l && control_ahead[C_LB_N];
        lane_b_source[3]  <= !alpha_l && control_ahead[C_LB_QR];
    end

    assign lane_a_value = ({124{lane_alpha_source}} & alpha) |
                          ({124{lane_a_source[1]}} & qr) |
                          ({124{lane_a_source[2]}} & br[0]) |
                          ({124{lane_a_source[3]}} & br[1]);
    assign lane_b_value = ({124{lane_alpha_source}} & alpha) |
                          ({124{lane_b_source[1]}} & read_q) |
                          ({124{lane_b_source[2]}} & {62'd0, norm}) |
                          ({124{lane_b_source[3]}} & qr);

    // part select, negation per component, Karatsuba sums
    // {r + i, i, r} of the selected part, each component negated on request
    function automatic logic [92:0] lane_operands(input logic [123:0] value,
                                                  input logic         use_x,
                                                  input logic         use_y,
                                                  input logic         negate_r,
                                                  input logic         negate_i);
        logic [30:0] xr;
        logic [30:0] xi;
        logic [30:0] yr;
        logic [30:0] yi;
        xr = {31{use_x}} & value[30:0];
        xi = {31{use_x}} & value[61:31];
        yr = {31{use_y}} & value[92:62];
        yi = {31{use_y}} & value[123:93];
        xr = {31{negate_r}} ^ xr;
        yr = {31{negate_r}} ^ yr;
        xi = {31{negate_i}} ^ xi;
        yi = {31{negate_i}} ^ yi;
        return {sum4_loose(xr, xi, yr, yi), add_loose(xi, yi), add_loose(xr, yr)};
    endfunction

    always_ff @(posedge datapath_clk) begin
        lane_a <= lane_operands(lane_a_value, control[C_LA_X], control[C_LA_Y], 1'b0, 1'b0);
        lane_b <= lane_operands(lane_b_value, control[C_LB_X], control[C_LB_Y], control[C_LB_NEG_R],
                                control[C_LB_NEG_I]);
    end

    // ------------------------------------------------------------
    // Multipliers and their operand selects
    // ------------------------------------------------------------
    logic [30:0] weight_read;

    assign weight_read = weight[control[C_W_ROW +: 3]];

    for (genvar j = 0; j < MULTIPLIERS; j++) begin : g_mul
        localparam int BASE = j * MUL_STRIDE;

        logic        parity;
        logic [30:0] operand_a;
        logic [30:0] operand_b;

        assign parity = mul_parity[j];

        always_comb begin
            operand_a = pick(control[C_MUL0_A_LANE + BASE], lane_a[31*j +: 31]);
            for (int n = 0; n < 4; n++) begin
                operand_a |= pick(control[C_MUL0_A_CHAL0 + BASE + n], limb(alpha, n));
                operand_a |= pick(control[C_MUL0_A_CHAL4 + BASE + n], limb(alpha2, n));
                operand_a |= pick(control[C_MUL0_A_QR0 + BASE + n], limb(qr, n));
                operand_a |= pick(control[C_MUL0_A_RD0 + BASE + n], limb(read_q, n));
                operand_a |= pick(control[C_MUL0_A_UV0 + BASE + n], limb(conjugate[parity], n));
            end
            operand_a |= pick(control[C_MUL0_A_EXP + BASE], power[parity]);
            operand_a |= pick(control[C_MUL0_A_NR + BASE], norm[30:0]);
            operand_a |= pick(control[C_MUL0_A_NI + BASE], norm[61:31]);

            operand_b = pick(control[C_MUL0_B_LANE + BASE], lane_b[31*j +: 31]);
            operand_b |= pick(control[C_MUL0_B_V1 + BASE], row[61:31]);
            operand_b |= pick(control[C_MUL0_B_V2 + BASE], row[92:62]);
            operand_b |= pick(control[C_MUL0_B_W + BASE], weight_read);
            operand_b |= pick(control[C_MUL0_B_EXP + BASE], power[parity]);
            operand_b |= pick(control[C_MUL0_B_X0 + BASE], power_x0[parity]);
            operand_b |= pick(control[C_MUL0_B_A4 + BASE], power_a4[parity]);
            operand_b |= pick(control[C_MUL0_B_S + BASE], power_s[parity]);
            operand_b |= pick(control[C_MUL0_B_NR + BASE], norm[30:0]);
            operand_b |= pick(control[C_MUL0_B_NI + BASE], norm[61:31]);
        end

        lku_mul u_mul (
            .clk           (datapath_clk),
            .operand_a     (operand_a),
            .operand_b     (operand_b),
            .product_sum   (product_sum[j]),
            .product_carry (product_carry[j]),
            .product       (product[j])
        );
    end

    // ------------------------------------------------------------
    // Lane assembler
    // ------------------------------------------------------------
    // C = (m0 - m1, m2 - m0 - m1) for product n of a QM31 multiply;
    // P0 holds C0, P1 gives X = C0 + (2 + i) C1 and holds C0 + C1,
    // P2 gives Y = C2 - C0 - C1. Negation is the complement, doubling
    // a rotation. The carry-save products enter a tree that is registered
    // one cycle before the canonical add, and the hold register stays in
    // carry-save form.
    logic        mode_p1;
    logic        mode_p2;
    logic [30:0] s0;
    logic [30:0] c0;
    logic [30:0] s1;
    logic [30:0] c1;
    logic [30:0] s2;
    logic [30:0] c2;
    logic [61:0] hold_sum;
    logic [61:0] hold_carry;
    logic [61:0] tree_real;
    logic [61:0] tree_imaginary;
    logic [61:0] hold_real;
    logic [61:0] hold_imaginary;
    logic [61:0] assembly_sum;
    logic [61:0] assembly_carry;
    logic [61:0] assembled;

    assign mode_p1 = control[C_ASM_P1];
    assign mode_p2 = control[C_ASM_P2];
    assign s0      = product_sum[0];
    assign c0      = product_carry[0];
    assign s1      = product_sum[1];
    assign c1      = product_carry[1];
    assign s2      = product_sum[2];
    assign c2      = product_carry[2];

    always_comb begin
        logic [30:0] hold_term [4];
        logic [30:0] rows [10];
        for (int n = 0; n < 4; n++) begin
            logic [30:0] part;
            part         = (n % 2 == 0) ? hold_sum[31*(n/2) +: 31] : hold_carry[31*(n/2) +: 31];
            hold_term[n] = mode_p1 ? part : (mode_p2 ? ~part : '0);
        end

        rows[0] = s0;
        rows[1] = c0;
        rows[2] = ~s1;
        rows[3] = ~c1;
        rows[4] = {31{mode_p1}} & rotate_left(s0);
        rows[5] = {31{mode_p1}} & rotate_left(c0);
        rows[6] = {31{mode_p1}} & ~s2;
        rows[7] = {31{mode_p1}} & ~c2;
        rows[8] = hold_term[0];
        rows[9] = hold_term[1];
        tree_real = reduce_rows(rows);

        rows[0] = mode_p1 ? rotate_left(s2) : s2;
        rows[1] = mode_p1 ? rotate_left(c2) : c2;
        rows[2] = ~s0;
        rows[3] = ~c0;
        rows[4] = ~s1;
        rows[5] = ~c1;
        rows[6] = {31{mode_p1}} & ~rotate_left(s1);
        rows[7] = {31{mode_p1}} & ~rotate_left(c1);
        rows[8] = hold_term[2];
        rows[9] = hold_term[3];
        tree_imaginary = reduce_rows(rows);

        rows[0] = s0;
        rows[1] = c0;
        rows[2] = ~s1;
        rows[3] = ~c1;
        rows[4] = {31{mode_p1}} & hold_sum[30:0];
        rows[5] = {31{mode_p1}} & hold_carry[30:0];
        rows[6] = '0;
        rows[7] = '0;
        rows[8] = '0;
        rows[9] = '0;
        hold_real = reduce_rows(rows);

        rows[0] = s2;
        rows[1] = c2;
        rows[2] = ~s0;
        rows[3] = ~c0;
        rows[4] = ~s1;
        rows[5] = ~c1;
        rows[6] = {31{mode_p1}} & hold_sum[61:31];
        rows[7] = {31{mode_p1}} & hold_carry[61:31];
        rows[8] = '0;
        rows[9] = '0;
        hold_imaginary = reduce_rows(rows);
    end

    always_ff @(posedge datapath_clk) begin
        assembly_sum   <= {tree_imaginary[30:0], tree_real[30:0]};
        assembly_carry <= {tree_imaginary[61:31], tree_real[61:31]};
        if (control[C_ASM_P0] | mode_p1) begin
            hold_sum   <= {hold_imaginary[30:0], hold_real[30:0]};
            hold_carry <= {hold_imaginary[61:31], hold_real[61:31]};
        end
    end

    assign assembled[30:0]  = add_canonical(assembly_sum[30:0], assembly_carry[30:0]);
    assign assembled[61:31] = add_canonical(assembly_sum[61:31], assembly_carry[61:31]);

    // ------------------------------------------------------------
    // Single products
    // ------------------------------------------------------------
    logic [30:0] power_next [2];
    logic [1:0]  power_write;
    logic [30:0] bank_limb [4];

    always_comb begin
        power_write = '0;
        for (int p = 0; p < 2; p++) begin
            logic [30:0] term [3];
            for (int j = 0; j < 3; j++) begin
                term[j] = {31{exp_select[j][p]}} & product[j];
                power_write[p] |= exp_select[j][p];
            end
            // The norm adds multiplier 1 to one other product, and a single step
            // writes one product.
            power_next[p] = add_canonical(term[0] | term[2], term[1]);
        end
        for (int n = 0; n < 4; n++) begin
            bank_limb[n] = '0;
            for (int j = 0; j < 3; j++) begin
                bank_limb[n] |= {31{control[C_SGL0_BANK0 + j * MUL_STRIDE + n]}} & product[j];
            end
        end
    end

    always_comb begin
        store_limb_write = '0;
        for (int n = 0; n < 4; n++) begin
            for (int j = 0; j < 3; j++) begin
                store_limb_write[n] |= control[C_SGL0_BANK0 + j * MUL_STRIDE + n];
            end
            store_limb_value[31*n +: 31] = bank_limb[n];
        end
    end

    // exponentiation registers, one set per window parity
    always_ff @(posedge datapath_clk) begin
        for (int p = 0; p < 2; p++) begin
            if (power_write[p]) begin
                power[p] <= power_next[p];
                if (control[C_COPY_X0] && copy_parity == 1'(p)) begin
                    power_x0[p] <= power_next[p];
                end
                if (control[C_COPY_A4] && copy_parity == 1'(p)) begin
                    power_a4[p] <= power_next[p];
                end
                if (control[C_COPY_S] && copy_parity == 1'(p)) begin
                    power_s[p] <= power_next[p];
                end
            end
        end
    end

    // ------------------------------------------------------------
    // QM31 and CM31 registers
    // ------------------------------------------------------------
    always_ff @(posedge datapath_clk) begin
        if (control[C_QR_LOAD]) begin
            qr <= read_q;
        end
        if (control[C_ASM_QR_X]) begin
            qr[61:0] <= assembled;
        end
        if (control[C_ASM_QR_Y]) begin
            qr[123:62] <= assembled;
        end

        if (control[C_ASM_BR0_X]) begin
            br[0][61:0] <= assembled;
        end
        if (control[C_ASM_BR0_Y]) begin
            br[0][123:62] <= assembled;
        end
        if (control[C_ASM_BR1_X]) begin
            br[1][61:0] <= assembled;
        end
        if (control[C_ASM_BR1_Y]) begin
            br[1][123:62] <= assembled;
        end
        for (int n = 0; n < 4; n++) begin
            for (int j = 0; j < 3; j++) begin
                if (control[C_SGL0_BR0 + j * MUL_STRIDE + n]) begin
                    br[1][31*n +: 31] <= product[j];
                end
            end
        end

        if (control[C_ASM_INV_X]) begin
            inverse[61:0] <= assembled;
        end
        if (control[C_ASM_INV_Y]) begin
            inverse[123:62] <= assembled;
        end

        if (control[C_ASM_N]) begin
            norm <= assembled;
        end
        if (control[C_ASM_U]) begin
            conjugate[asm_parity][61:0] <= assembled;
        end
        if (control[C_ASM_V]) begin
            conjugate[asm_parity][123:62] <= assembled;
        end
    end

    // ------------------------------------------------------------
    // Compress: d = z - v0 - alpha v1 - alpha^2 v2
    // ------------------------------------------------------------
    logic [123:0] compress_next;
    logic [30:0]  compress_term [4];
    logic [3:0]   compress_valid;
    logic [30:0]  start_limb0;
    logic         row_real;
    logic         sum_zero;

    // z(0) - v0 of the row
    always_ff @(posedge datapath_clk) begin
        start_limb0 <= add_canonical(z[30:0], ~row[30:0]);
    end

    // registered limb products
    always_ff @(posedge datapath_clk) begin
        for (int n = 0; n < 4; n++) begin
            logic        update;
            logic [30:0] selected;
            update   = 1'b0;
            selected = '0;
            for (int j = 0; j < 3; j++) begin
                update   |= control[C_CMP_L0_M0 + 3 * n + j];
                selected |= {31{control[C_CMP_L0_M0 + 3 * n + j]}} & product[j];
            end
            compress_term[n]  <= selected;
            compress_valid[n] <= update;
        end
    end

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            logic [30:0] base;
            base = limb(compress_sum, n);
            if (control[C_CMP_INIT0 + n]) begin
                base = (n == 0) ? start_limb0 : limb(z, n);
            end
            compress_next[31*n +: 31] = limb(compress_sum, n);
            if (compress_valid[n]) begin
                compress_next[31*n +: 31] = add_canonical(base, ~compress_term[n]);
            end
        end
    end

    // d(k) is stored one cycle after its last accumulation, from the register
    assign row_real             = stage0_window && ({1'b0, control[C_CMP_ROW +: 3]} < stage0_rows);
    assign sum_zero             = (compress_sum == '0);
    assign store_compress       = control[C_CMP_DONE];
    assign store_compress_row   = control[C_CMP_ROW +: 3];
    assign store_compress_zero  = row_real & sum_zero;
    assign store_compress_value = (row_real & ~sum_zero) ? compress_sum : 124'd1;

    always_ff @(posedge datapath_clk) begin
        compress_sum <= compress_next;
    end

    // row and weight from the input buffer
    assign row_offset   = control[C_ROW_LOAD_ROW +: 3];
    assign row_load     = control[C_ROW_LOAD];
    assign release_rows = control[C_RELEASE];

    always_ff @(posedge datapath_clk) begin
        if (row_load) begin
            row                 <= entry_data[92:0];
            weight[row_offset]  <= (entry_kind == 3'd1) ? entry_data[123:93] : 31'd1;
        end
    end

    // ------------------------------------------------------------
    // Challenges, on the challenge clock
    // ------------------------------------------------------------
    always_ff @(posedge challenge_clk) begin
        if (load_z) begin
            z <= entry_data;
        end
        if (load_alpha) begin
            alpha <= entry_data;
        end
        if (alpha_mode && control[C_ALPHA_ASM] && control[C_ASM_QR_X]) begin
            alpha2[61:0] <= assembled;
        end
        if (alpha_mode && control[C_ALPHA_ASM] && control[C_ASM_QR_Y]) begin
            alpha2[123:62] <= assembled;
        end
    end

    // ------------------------------------------------------------
    // Terms
    // ------------------------------------------------------------
    assign push       = control[C_PUSH];
    assign push_ahead = control_ahead[C_PUSH];
    assign push_row   = control[C_PUSH_ROW +: 3];
    assign push_stage = control[C_PUSH_STAGE +: 2];
    assign term_value = inverse;

endmodule
