// Refit pass

module mrf_refit_pass #(
    parameter int STAGES = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               in_valid,
    input  logic [5:0]         in_mask,
    input  logic [5:0][15:0]   in_residual,
    input  logic [5:0][9:0]    in_k,
    input  logic [15:0]        in_threshold,
    input  logic [2:0]         in_min_hits,
    input  logic               in_no_data,
    input  logic [5:0]         in_hit_mask,
    input  logic [191:0]       table_word,

    output logic               out_valid,
    output logic [5:0]         out_next_mask,
    output logic [5:0]         out_fit_mask,
    output logic signed [15:0] out_dphi0,
    output logic signed [15:0] out_dcurv,
    output logic [23:0]        out_qmax,
    output logic [5:0][15:0]   out_residual,
    output logic [5:0][9:0]    out_k,
    output logic [15:0]        out_threshold,
    output logic [2:0]         out_min_hits,
    output logic               out_no_data,
    output logic [5:0]         out_hit_mask
);

    // Recode three multiplier bits into a Booth digit {negative, double, single}
    function automatic logic [2:0] booth_digit(input logic [2:0] bits);
        logic single;
        logic double;
        logic negative;
        single = bits[1] ^ bits[0];
        double = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        negative = bits[2] & ~(bits[1] & bits[0]);
        return {negative, double, single};
    endfunction

    // Add three rows in carry-save form, sum in [0] and carry in [1]
    function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        logic [1:0][31:0] result;
        result[0] = a ^ b ^ c;
        result[1] = ((a & b) | (a & c) | (b & c)) << 1;
        return result;
    endfunction

    // Clamp a 19-bit value to the signed 16-bit range
    function automatic logic [15:0] saturate(input logic [18:0] value);
        if (value[18:15] == {4{value[18]}}) begin
            return value[15:0];
        end
        return value[18] ? 16'h8000 : 16'h7fff;
    endfunction

    // Index a layer pair (low, high) in the comparison vector
    function automatic int pair_index(input int low, input int high);
        return low * (11 - low) / 2 + high - low - 1;
    endfunction

    // Shift the stage valid bits
    logic s1_valid;
    logic s2_valid;
    logic s3_valid;
    logic s4_valid;
    logic s5_valid;
    logic s6_valid;
    logic s7_valid;
    logic s8_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
            s7_valid <= 1'b0;
            s8_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
            s7_valid <= s6_valid;
            s8_valid <= s7_valid;
        end
    end

    // Gate each stage clock.
    // The shared multipliers and adders take one half of the candidate in each cycle of its slot, and the
    // registers behind them load in both cycles. Stages s2, s4 and s5 therefore have a second gate that
    // stays open for the whole slot.
    logic s1_clk;
    logic s2_clk;
    logic s2_slot_clk;
    logic s3_clk;
    logic s4_clk;
    logic s4_slot_clk;
    logic s5_clk;
    logic s5_slot_clk;
    logic s6_clk;
    logic s7_clk;
    logic s8_clk;

    mrf_clock_gate s1_gate (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(s1_clk));
    mrf_clock_gate s2_gate (.clk(clk), .enable(s1_valid), .scan_en(scan_en), .gated_clk(s2_clk));
    mrf_clock_gate s2_slot_gate (.clk(clk), .enable(s1_valid | s2_valid), .scan_en(scan_en), .gated_clk(s2_slot_clk));
    mrf_clock_gate s3_gate (.clk(clk), .enable(s2_valid), .scan_en(scan_en), .gated_clk(s3_clk));
    mrf_clock_gate s4_gate (.clk(clk), .enable(s3_valid), .scan_en(scan_en), .gated_clk(s4_clk));
    mrf_clock_gate s4_slot_gate (.clk(clk), .enable(s3_valid | s4_valid), .scan_en(scan_en), .gated_clk(s4_slot_clk));
    mrf_clock_gate s5_gate (.clk(clk), .enable(s4_valid), .scan_en(scan_en), .gated_clk(s5_clk));
    mrf_clock_gate s5_slot_gate (.clk(clk), .enable(s4_valid | s5_valid), .scan_en(scan_en), .gated_clk(s5_slot_clk));
    mrf_clock_gate s6_gate (.clk(clk), .enable(s5_valid), .scan_en(scan_en), .gated_clk(s6_clk));
    mrf_clock_gate s7_gate (.clk(clk), .enable(s6_valid), .scan_en(scan_en), .gated_clk(s7_clk));
    mrf_clock_gate s8_gate (.clk(clk), .enable(s7_valid), .scan_en(scan_en), .gated_clk(s8_clk));

    // Hold the candidate context in the odd stages only. Such a register keeps its value for two cycles
    // because candidates are at least one slot apart, and the even stages read the one before them.
    logic signed [15:0] s1_residual [6];
    logic signed [9:0]  s1_k [6];
    logic [5:0]         s1_mask;
    logic [15:0]        s1_threshold;
    logic [2:0]         s1_min_hits;
    logic               s1_no_data;
    logic [5:0]         s1_hit_mask;

    logic signed [15:0] s3_residual [6];
    logic signed [9:0]  s3_k [6];
    logic [5:0]         s3_mask;
    logic [15:0]        s3_threshold;
    logic [2:0]         s3_min_hits;
    logic               s3_no_data;
    logic [5:0]         s3_hit_mask;

    logic signed [15:0] s5_residual [6];
    logic signed [9:0]  s5_k [6];
    logic [5:0]         s5_mask;
    logic [15:0]        s5_threshold;
    logic [2:0]         s5_min_hits;
    logic               s5_no_data;
    logic [5:0]         s5_hit_mask;

    logic signed [15:0] s7_residual [6];
    logic signed [9:0]  s7_k [6];
    logic [5:0]         s7_mask;
    logic [15:0]        s7_threshold;
    logic [2:0]         s7_min_hits;
    logic               s7_no_data;
    logic [5:0]         s7_hit_mask;

    always_ff @(posedge s1_clk) begin
        for (int layer = 0; layer < 6; layer++) begin
            s1_residual[layer] <= in_residual[layer];
            s1_k[layer] <= in_k[layer];
        end
        s1_mask <= in_mask;
        s1_threshold <= in_threshold;
        s1_min_hits <= in_min_hits;
        s1_no_data <= in_no_data;
        s1_hit_mask <= in_hit_mask;
    end

    always_ff @(posedge s3_clk) begin
        for (int layer = 0; layer < 6; layer++) begin
            s3_residual[layer] <= s1_residual[layer];
            s3_k[layer] <= s1_k[layer];
        end
        s3_mask <= s1_mask;
        s3_threshold <= s1_threshold;
        s3_min_hits <= s1_min_hits;
        s3_no_data <= s1_no_data;
        s3_hit_mask <= s1_hit_mask;
    end

    always_ff @(posedge s5_clk) begin
        for (int layer = 0; layer < 6; layer++) begin
            s5_residual[layer] <= s3_residual[layer];
            s5_k[layer] <= s3_k[layer];
        end
        s5_mask <= s3_mask;
        s5_threshold <= s3_threshold;
        s5_min_hits <= s3_min_hits;
        s5_no_data <= s3_no_data;
        s5_hit_mask <= s3_hit_mask;
    end

    always_ff @(posedge s7_clk) begin
        for (int layer = 0; layer < 6; layer++) begin
            s7_residual[layer] <= s5_residual[layer];
            s7_k[layer] <= s5_k[layer];
        end
        s7_mask <= s5_mask;
        s7_threshold <= s5_threshold;
        s7_min_hits <= s5_min_hits;
        s7_no_data <= s5_no_data;
        s7_hit_mask <= s5_hit_mask;
    end

    // Keep the phi0 coefficients and the weights of the table word
    logic [11:0] s2_phi_coef [6];
    logic [7:0]  s2_weight [6];

    always_ff @(posedge s2_clk) begin
        for (int layer = 0; layer < 6; layer++) begin
            s2_phi_coef[layer] <= table_word[12 * layer +: 12];
            s2_weight[layer] <= table_word[144 + 8 * layer +: 8];
        end
    end

    // Recode each residual into eight Booth digits, zero outside the mask
    logic [2:0] residual_digit [6][8];

    always_comb begin
        for (int layer = 0; layer < 6; layer++) begin
            logic [16:0] bits;
            bits = {s1_residual[layer], 1'b0};
            for (int digit = 0; digit < 8; digit++) begin
                residual_digit[layer][digit] = booth_digit(bits[2 * digit +: 3]) & {3{s1_mask[layer]}};
            end
        end
    end

    // Multiply each residual by its coefficient in carry-save form.
    // The curvature products are formed from the table output in the first cycle of the slot and the phi0
    // products from s2 in the second, because dcurv is needed a cycle before dphi0. The partial products
    // are not sign-extended. Their sign bits are inverted, the constant row holds -(2^13 * 21845) + 512,
    // and each negation bit sits in the free low bits of the next row.
    localparam logic [28:0] PRODUCT_CONSTANT = 29'h15556200;

    logic [18:0] product_high [8];
    logic [4:0]  product_low [6];

    always_comb begin
        logic [31:0] high_rows [12];

        for (int layer = 0; layer < 6; layer++) begin
            logic [11:0]      coef;
            logic [13:0]      single;
            logic [13:0]      double;
            logic [31:0]      rows [9];
            logic [1:0][31:0] level_a;
            logic [1:0][31:0] level_b;
            logic [1:0][31:0] level_c;
            logic [1:0][31:0] level_d;
            logic [1:0][31:0] level_e;
            logic [1:0][31:0] level_f;
            logic [1:0][31:0] level_g;
            logic [9:0]       generate_bits;
            logic [9:1]       propagate_bits;

            coef = s2_valid ? s2_phi_coef[layer] : table_word[72 + 12 * layer +: 12];
            single = {{2{coef[11]}}, coef};
            double = {coef[11], coef, 1'b0};

            // Build the partial products
            for (int digit = 0; digit < 8; digit++) begin
                logic [2:0]  select;
                logic [13:0] partial;
                select = residual_digit[layer][digit];
                partial = ({14{select[0]}} & single) | ({14{select[1]}} & double);
                partial = partial ^ {14{select[2]}};
                rows[digit] = 32'({~partial[13], partial[12:0]}) << (2 * digit);
            end
            for (int digit = 0; digit < 7; digit++) begin
                rows[digit + 1][2 * digit] = residual_digit[layer][digit][2];
            end
            rows[0][14] = residual_digit[layer][7][2];
            rows[8] = 32'(PRODUCT_CONSTANT);

            // Reduce nine rows to two
            level_a = compress(rows[0], rows[1], rows[2]);
            level_b = compress(rows[3], rows[4], rows[5]);
            level_c = compress(rows[6], rows[7], rows[8]);
            level_d = compress(level_a[0], level_a[1], level_b[0]);
            level_e = compress(level_b[1], level_c[0], level_c[1]);
            level_f = compress(level_d[0], level_d[1], level_e[0]);
            level_g = compress(level_f[0], level_f[1], level_e[1]);

            // Reduce the ten fraction bits to carry lookahead groups of 4, 4 and 2 bits
            high_rows[2 * layer] = 32'(level_g[0][28:10]);
            high_rows[2 * layer + 1] = 32'(level_g[1][28:10]);
            generate_bits = level_g[0][9:0] & level_g[1][9:0];
            propagate_bits = level_g[0][9:1] | level_g[1][9:1];
            product_low[layer][0] = generate_bits[3] | (propagate_bits[3] & generate_bits[2])
                                  | (&propagate_bits[3:2] & generate_bits[1]) | (&propagate_bits[3:1] & generate_bits[0]);
            product_low[layer][1] = generate_bits[7] | (propagate_bits[7] & generate_bits[6])
                                  | (&propagate_bits[7:6] & generate_bits[5]) | (&propagate_bits[7:5] & generate_bits[4]);
            product_low[layer][2] = &propagate_bits[7:4];
            product_low[layer][3] = generate_bits[9] | (propagate_bits[9] & generate_bits[8]);
            product_low[layer][4] = &propagate_bits[9:8];
        end

        // Fold the twelve high rows into eight
        for (int group = 0; group < 4; group++) begin
            logic [1:0][31:0] folded;
            folded = compress(high_rows[3 * group], high_rows[3 * group + 1], high_rows[3 * group + 2]);
            product_high[2 * group] = folded[0][18:0];
            product_high[2 * group + 1] = folded[1][18:0];
        end
    end

    logic [18:0] s2_product_high [8];
    logic [4:0]  s2_product_low [6];

    always_ff @(posedge s2_slot_clk) begin
        for (int row = 0; row < 8; row++) begin
            s2_product_high[row] <= product_high[row];
        end
        for (int layer = 0; layer < 6; layer++) begin
            s2_product_low[layer] <= product_low[layer];
        end
    end

    // Sum the six products of the half, dcurv in the first cycle and dphi0 in the second.
    // A residual from the scoring stage lies within +-16383, so a rounded product stays within +-32766 and
    // is summed without saturation. The rounding carry of each product fills a free bit of a carry row.
    logic [15:0] product_total;

    always_comb begin
        logic [5:0]       low_carry;
        logic [31:0]      rows [8];
        logic [1:0][31:0] level_a;
        logic [1:0][31:0] level_b;
        logic [1:0][31:0] level_c;
        logic [1:0][31:0] level_d;
        logic [1:0][31:0] level_e;
        logic [1:0][31:0] level_f;
        logic [18:0]      total;

        for (int layer = 0; layer < 6; layer++) begin
            logic [4:0] groups;
            groups = s2_product_low[layer];
            low_carry[layer] = groups[3] | (groups[4] & (groups[1] | (groups[2] & groups[0])));
        end
        for (int row = 0; row < 8; row++) begin
            rows[row] = 32'(s2_product_high[row]);
        end

        // Reduce eight rows to two
        level_a = compress(rows[0], rows[1], rows[2]);
        level_b = compress(rows[3], rows[4], rows[5]);
        level_c = compress(level_a[0], level_a[1] | 32'(low_carry[0]), level_b[0]);
        level_d = compress(level_b[1] | 32'(low_carry[1]), rows[6], rows[7] | 32'(low_carry[2]));
        level_e = compress(level_c[0], level_c[1] | 32'(low_carry[3]), level_d[0]);
        level_f = compress(level_e[0], level_e[1] | 32'(low_carry[5]), level_d[1] | 32'(low_carry[4]));

        total = 19'(level_f[0] + level_f[1]);
        product_total = saturate(total);
    end

    logic [15:0] s3_dcurv;

    always_ff @(posedge s3_clk) begin
        s3_dcurv <= product_total;
    end

    // Form 256 * r + 127 - k * dcurv in carry-save form, layers 0 to 2 and then 3 to 5.
    // The constant row also carries the 256 that completes the negation of dphi0 in the next stage.
    localparam logic [26:0] DEFLECTION_CONSTANT = 27'h5560000;

    logic [26:0] deflection_sum [3];
    logic [26:0] deflection_carry [3];

    always_comb begin
        logic [17:0] single;
        logic [17:0] double;
        single = {{2{s3_dcurv[15]}}, s3_dcurv};
        double = {s3_dcurv[15], s3_dcurv, 1'b0};

        for (int slot = 0; slot < 3; slot++) begin
            logic [10:0]      k_bits;
            logic [15:0]      residual;
            logic [31:0]      rows [7];
            logic [1:0][31:0] level_a;
            logic [1:0][31:0] level_b;
            logic [1:0][31:0] level_c;
            logic [1:0][31:0] level_d;
            logic [1:0][31:0] level_e;

            k_bits = {s4_valid ? s3_k[slot + 3] : s3_k[slot], 1'b0};
            residual = s4_valid ? s3_residual[slot + 3] : s3_residual[slot];

            // Build the negated partial products and the fixed rows
            rows[5] = 32'(DEFLECTION_CONSTANT);
            for (int digit = 0; digit < 5; digit++) begin
                logic [2:0]  select;
                logic        negative;
                logic [17:0] partial;
                select = booth_digit(k_bits[2 * digit +: 3]);
                negative = (select[0] | select[1]) & ~select[2];
                partial = ({18{select[0]}} & single) | ({18{select[1]}} & double);
                partial = partial ^ {18{negative}};
                rows[digit] = 32'({~partial[17], partial[16:0]}) << (2 * digit);
                if (digit < 4) begin
                    rows[5][2 * digit] = negative;
                end else begin
                    rows[5][9:8] = {negative, ~negative};
                end
            end
            rows[6] = 32'({{3{residual[15]}}, residual, 8'h7f});

            // Reduce seven rows to two
            level_a = compress(rows[5], rows[6], rows[0]);
            level_b = compress(rows[1], rows[2], rows[3]);
            level_c = compress(level_a[0], level_a[1], level_b[0]);
            level_d = compress(level_b[1], rows[4], level_c[0]);
            level_e = compress(level_d[0], level_d[1], level_c[1]);

            deflection_sum[slot] = level_e[0][26:0];
            deflection_carry[slot] = level_e[1][26:0];
        end
    end

    logic [26:0] s4_deflection_sum [3];
    logic [26:0] s4_deflection_carry [3];
    logic [15:0] s4_dphi0;
    logic [7:0]  s4_weight [6];

    always_ff @(posedge s4_slot_clk) begin
        for (int slot = 0; slot < 3; slot++) begin
            s4_deflection_sum[slot] <= deflection_sum[slot];
            s4_deflection_carry[slot] <= deflection_carry[slot];
        end
    end

    always_ff @(posedge s4_clk) begin
        s4_dphi0 <= product_total;
        for (int layer = 0; layer < 6; layer++) begin
            s4_weight[layer] <= s2_weight[layer];
        end
    end

    // Subtract dphi0 for the fit residuals of the half.
    // With x = 256 * (r - dphi0) - k * dcurv + 127, x >>> 8 equals r - dphi0 - ((k * dcurv + 128) >>> 8),
    // so one carry-propagate add gives the fit residual.
    logic [14:0] fit_magnitude [3];
    logic        fit_negative [3];

    always_comb begin
        logic [31:0] dphi0_row;
        dphi0_row = 32'({~{{3{s4_dphi0[15]}}, s4_dphi0}, 8'h00});

        for (int slot = 0; slot < 3; slot++) begin
            logic [1:0][31:0] level_a;
            logic [18:0]      shifted;
            logic [15:0]      fit;

            level_a = compress(32'(s4_deflection_sum[slot]), 32'(s4_deflection_carry[slot]), dphi0_row);
            shifted = 19'((level_a[0] + level_a[1]) >> 8);
            fit = saturate(shifted);
            fit_negative[slot] = fit[15];
            fit_magnitude[slot] = fit[14:0] ^ {15{fit[15]}};
        end
    end

    // Pick the weights of the half in step with its fit residuals
    logic [14:0] s5_fit_magnitude [3];
    logic        s5_fit_negative [3];
    logic [7:0]  s5_weight [3];

    always_ff @(posedge s5_slot_clk) begin
        for (int slot = 0; slot < 3; slot++) begin
            s5_fit_magnitude[slot] <= fit_magnitude[slot];
            s5_fit_negative[slot] <= fit_negative[slot];
            s5_weight[slot] <= s5_valid ? s4_weight[slot + 3] : s4_weight[slot];
        end
    end

    logic [15:0] s5_dphi0;
    logic [15:0] s5_dcurv;

    always_ff @(posedge s5_clk) begin
        s5_dphi0 <= s4_dphi0;
        s5_dcurv <= s3_dcurv;
    end

    // Weight the fit residuals of the half.
    // |f| * w is formed as (f ^ sign) * w + sign * w, an AND array of eight rows and a correction row.
    logic [22:0] weighted [3];

    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            logic [31:0]      rows [9];
            logic [1:0][31:0] level_a;
            logic [1:0][31:0] level_b;
            logic [1:0][31:0] level_c;
            logic [1:0][31:0] level_d;
            logic [1:0][31:0] level_e;
            logic [1:0][31:0] level_f;
            logic [1:0][31:0] level_g;

            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                rows[bit_index] = 32'(s5_fit_magnitude[slot] & {15{s5_weight[slot][bit_index]}}) << bit_index;
            end
            rows[8] = 32'(s5_weight[slot] & {8{s5_fit_negative[slot]}});

            // Reduce nine rows to two
            level_a = compress(rows[0], rows[1], rows[2]);
            level_b = compress(rows[3], rows[4], rows[5]);
            level_c = compress(rows[6], rows[7], rows[8]);
            level_d = compress(level_a[0], level_a[1], level_b[0]);
            level_e = compress(level_b[1], level_c[0], level_c[1]);
            level_f = compress(level_d[0], level_d[1], level_e[0]);
            level_g = compress(level_f[0], level_f[1], level_e[1]);

            weighted[slot] = 23'(level_g[0] + level_g[1]);
        end
    end

    logic [22:0] s6_weighted [3];

    always_ff @(posedge s6_clk) begin
        for (int slot = 0; slot < 3; slot++) begin
            s6_weighted[slot] <= weighted[slot];
        end
    end

    logic [22:0] s7_weighted [3];
    logic [15:0] s7_dphi0;
    logic [15:0] s7_dcurv;

    always_ff @(posedge s7_clk) begin
        for (int slot = 0; slot < 3; slot++) begin
            s7_weighted[slot] <= weighted[slot];
        end
        s7_dphi0 <= s5_dphi0;
        s7_dcurv <= s5_dcurv;
    end

    // Line up the six layers for the worst-layer search
    logic [22:0] layer_weighted [6];

    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            layer_weighted[slot] = s6_weighted[slot];
            layer_weighted[slot + 3] = s7_weighted[slot];
        end
    end

    // Allow a drop only from a mask of more than min_hits layers
    logic drop_allowed;

    always_comb begin
        logic [2:0] hits;
        hits = 3'd0;
        for (int layer = 0; layer < 6; layer++) begin
            hits = hits + 3'(s7_mask[layer]);
        end
        drop_allowed = hits > s7_min_hits;
    end

    logic [5:0]  next_mask;
    logic [22:0] qmax;

    if (STAGES == 8) begin : tail
        logic [5:0]  s8_next_mask;
        logic [22:0] s8_qmax;

        // Find the worst layer from every pairwise comparison
        always_comb begin
            logic [14:0] greater_equal;
            logic [5:0]  over_threshold;
            logic [5:0]  worst;
            logic        drop;

            for (int layer = 0; layer < 6; layer++) begin
                over_threshold[layer] = {1'b0, layer_weighted[layer][22:8]} > s7_threshold;
            end

            for (int low = 0; low < 5; low++) begin
                for (int high = 1; high < 6; high++) begin
                    if (high > low) begin
                        greater_equal[pair_index(low, high)] = layer_weighted[low] >= layer_weighted[high];
                    end
                end
            end

            for (int layer = 0; layer < 6; layer++) begin
                worst[layer] = s7_mask[layer];
                for (int other = 0; other < 6; other++) begin
                    if (other < layer) begin
                        worst[layer] = worst[layer] & (~s7_mask[other] | ~greater_equal[pair_index(other, layer)]);
                    end else if (other > layer) begin
                        worst[layer] = worst[layer] & (~s7_mask[other] | greater_equal[pair_index(layer, other)]);
                    end
                end
            end

            qmax = 23'd0;
            for (int layer = 0; layer < 6; layer++) begin
                qmax = qmax | (layer_weighted[layer] & {23{worst[layer]}});
            end

            drop = drop_allowed & (|(worst & over_threshold));
            next_mask = s7_mask & ~(worst & {6{drop}});
        end

        always_ff @(posedge s8_clk) begin
            s8_next_mask <= next_mask;
            s8_qmax <= qmax;
        end

        assign out_valid = s8_valid;
        assign out_next_mask = s8_next_mask;
        assign out_qmax = {1'b0, s8_qmax};
        assign out_fit_mask = s7_mask;
        assign out_dphi0 = s7_dphi0;
        assign out_dcurv = s7_dcurv;
        always_comb begin
            for (int layer = 0; layer < 6; layer++) begin
                out_residual[layer] = s7_residual[layer];
                out_k[layer] = s7_k[layer];
            end
        end
        assign out_threshold = s7_threshold;
        assign out_min_hits = s7_min_hits;
        assign out_no_data = s7_no_data;
        assign out_hit_mask = s7_hit_mask;
    end else begin : tail
        // Find the worst layer by a tournament of five comparisons, two levels before the s8 registers
        // and one after them, followed by the threshold test of the winner. An entry is {in mask, layer
        // one-hot, q}. The right entry wins only with a strictly larger q, so a tie keeps the lower layer.
        function automatic logic [29:0] contend(input logic [29:0] left, input logic [29:0] right);
            logic right_wins;
            right_wins = right[29] & (~left[29] | (right[22:0] > left[22:0]));
            return right_wins ? right : left;
        endfunction

        logic               s9_valid;
        logic               s9_clk;
        logic [29:0]        s8_winner_low;
        logic [29:0]        s8_winner_high;
        logic [5:0]         s9_next_mask;
        logic [15:0]        s9_dphi0;
        logic [15:0]        s9_dcurv;
        logic [22:0]        s9_qmax;
        logic signed [15:0] s9_residual [6];
        logic signed [9:0]  s9_k [6];
        logic [5:0]         s9_mask;
        logic [15:0]        s9_threshold;
        logic [2:0]         s9_min_hits;
        logic               s9_no_data;
        logic [5:0]         s9_hit_mask;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                s9_valid <= 1'b0;
            end else begin
                s9_valid <= s8_valid;
            end
        end

        mrf_clock_gate s9_gate (.clk(clk), .enable(s8_valid), .scan_en(scan_en), .gated_clk(s9_clk));

        // Run the first two tournament levels on layers 0 to 2 and on layers 3 to 5
        logic [29:0] winner_low;
        logic [29:0] winner_high;

        always_comb begin
            logic [29:0] entries [6];
            for (int layer = 0; layer < 6; layer++) begin
                entries[layer] = {s7_mask[layer], 6'(1 << layer), layer_weighted[layer]};
            end
            winner_low = contend(contend(entries[0], entries[1]), entries[2]);
            winner_high = contend(contend(entries[3], entries[4]), entries[5]);
        end

        always_ff @(posedge s8_clk) begin
            s8_winner_low <= winner_low;
            s8_winner_high <= winner_high;
        end

        // Run the last level and apply the drop rule
        always_comb begin
            logic [29:0] winner;
            logic [5:0]  worst;
            logic        drop;
            winner = contend(s8_winner_low, s8_winner_high);
            worst = winner[28:23] & {6{winner[29]}};
            qmax = winner[22:0] & {23{winner[29]}};
            drop = drop_allowed & winner[29] & ({1'b0, winner[22:8]} > s7_threshold);
            next_mask = s7_mask & ~(worst & {6{drop}});
        end

        always_ff @(posedge s9_clk) begin
            s9_next_mask <= next_mask;
            s9_qmax <= qmax;
            s9_dphi0 <= s7_dphi0;
            s9_dcurv <= s7_dcurv;
            for (int layer = 0; layer < 6; layer++) begin
                s9_residual[layer] <= s7_residual[layer];
                s9_k[layer] <= s7_k[layer];
            end
            s9_mask <= s7_mask;
            s9_threshold <= s7_threshold;
            s9_min_hits <= s7_min_hits;
            s9_no_data <= s7_no_data;
            s9_hit_mask <= s7_hit_mask;
        end

        assign out_valid = s9_valid;
        assign out_next_mask = s9_next_mask;
        assign out_qmax = {1'b0, s9_qmax};
        assign out_fit_mask = s9_mask;
        assign out_dphi0 = s9_dphi0;
        assign out_dcurv = s9_dcurv;
        always_comb begin
            for (int layer = 0; layer < 6; layer++) begin
                out_residual[layer] = s9_residual[layer];
                out_k[layer] = s9_k[layer];
            end
        end
        assign out_threshold = s9_threshold;
        assign out_min_hits = s9_min_hits;
        assign out_no_data = s9_no_data;
        assign out_hit_mask = s9_hit_mask;
    end

endmodule
