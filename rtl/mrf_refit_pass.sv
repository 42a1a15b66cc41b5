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

    // Clamp to the signed 16-bit range
    function automatic logic [15:0] saturate(input logic [19:0] value);
        if (value[19:15] == {5{value[19]}}) begin
            return value[15:0];
        end
        return value[19] ? 16'h8000 : 16'h7fff;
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

    // Gate each stage clock
    logic s1_clk;
    logic s2_clk;
    logic s3_clk;
    logic s4_clk;
    logic s5_clk;
    logic s6_clk;
    logic s7_clk;
    logic s8_clk;

    mrf_clock_gate s1_gate (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(s1_clk));
    mrf_clock_gate s2_gate (.clk(clk), .enable(s1_valid), .scan_en(scan_en), .gated_clk(s2_clk));
    mrf_clock_gate s3_gate (.clk(clk), .enable(s2_valid), .scan_en(scan_en), .gated_clk(s3_clk));
    mrf_clock_gate s4_gate (.clk(clk), .enable(s3_valid), .scan_en(scan_en), .gated_clk(s4_clk));
    mrf_clock_gate s5_gate (.clk(clk), .enable(s4_valid), .scan_en(scan_en), .gated_clk(s5_clk));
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

    // Register the table word as read
    logic [11:0] s2_coef [12];
    logic [7:0]  s2_weight [6];

    always_ff @(posedge s2_clk) begin
        for (int index = 0; index < 12; index++) begin
            s2_coef[index] <= table_word[12 * index +: 12];
        end
        for (int layer = 0; layer < 6; layer++) begin
            s2_weight[layer] <= table_word[144 + 8 * layer +: 8];
        end
    end

    // Form the coefficient products in carry-save form.
    // Products 0 to 5 are the phi0 terms of layers 0 to 5 and products 6 to 11 the curvature terms. The
    // partial products are not sign-extended. Their sign bits are inverted instead, and the constant row
    // holds the correction -(2^17 + 2^19 + ... + 2^27) with the rounding constant 512 and the Booth
    // negation bits. The low LOW_WIDTH bits are added in this stage to shorten the adder of the next one.
    localparam logic [27:0] PRODUCT_CONSTANT = 28'h5560200;
    localparam int LOW_WIDTH = 12;

    logic [27-LOW_WIDTH:0] product_sum [12];
    logic [27-LOW_WIDTH:0] product_carry [12];
    logic [LOW_WIDTH-10:0] product_low [12];

    always_comb begin
        for (int product = 0; product < 12; product++) begin
            logic [12:0] coef_bits;
            logic [15:0] residual;
            logic [17:0] single;
            logic [17:0] double;
            logic [27:0] rows [7];
            logic [27:0] sum_a;
            logic [27:0] carry_a;
            logic [27:0] sum_b;
            logic [27:0] carry_b;
            logic [27:0] sum_c;
            logic [27:0] carry_c;
            logic [27:0] sum_d;
            logic [27:0] carry_d;
            logic [27:0] sum_e;
            logic [27:0] carry_e;

            coef_bits = {s2_coef[product], 1'b0};
            residual = s1_residual[product % 6];
            single = {{2{residual[15]}}, residual};
            double = {residual[15], residual, 1'b0};

            // Build partial products, zero outside the mask
            rows[6] = PRODUCT_CONSTANT;
            for (int digit = 0; digit < 6; digit++) begin
                logic [2:0]  select;
                logic [17:0] partial;
                select = booth_digit(coef_bits[2 * digit +: 3]) & {3{s1_mask[product % 6]}};
                partial = ({18{select[0]}} & single) | ({18{select[1]}} & double);
                partial = partial ^ {18{select[2]}};
                rows[digit] = {10'd0, ~partial[17], partial[16:0]} << (2 * digit);
                rows[6][2 * digit] = select[2];
            end

            // Reduce seven rows to two
            sum_a = rows[0] ^ rows[1] ^ rows[2];
            carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
            sum_b = rows[3] ^ rows[4] ^ rows[5];
            carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
            sum_c = sum_a ^ carry_a ^ rows[6];
            carry_c = ((sum_a & carry_a) | (sum_a & rows[6]) | (carry_a & rows[6])) << 1;
            sum_d = sum_b ^ carry_b ^ sum_c;
            carry_d = ((sum_b & carry_b) | (sum_b & sum_c) | (carry_b & sum_c)) << 1;
            sum_e = sum_d ^ carry_d ^ carry_c;
            carry_e = ((sum_d & carry_d) | (sum_d & carry_c) | (carry_d & carry_c)) << 1;

            product_sum[product] = sum_e[27:LOW_WIDTH];
            product_carry[product] = carry_e[27:LOW_WIDTH];
            product_low[product] = (LOW_WIDTH - 9)'(((LOW_WIDTH + 1)'(sum_e[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(carry_e[LOW_WIDTH-1:0])) >> 10);
        end
    end

    logic [27-LOW_WIDTH:0] s3_product_sum [12];
    logic [27-LOW_WIDTH:0] s3_product_carry [12];
    logic [LOW_WIDTH-10:0] s3_product_low [12];

    always_ff @(posedge s3_clk) begin
        for (int product = 0; product < 12; product++) begin
            s3_product_sum[product] <= product_sum[product];
            s3_product_carry[product] <= product_carry[product];
            s3_product_low[product] <= product_low[product];
        end
    end

    // Saturate the products and reduce both sums to carry-save form
    logic [18:0] phi_sum;
    logic [18:0] phi_carry;
    logic [18:0] curv_sum;
    logic [18:0] curv_carry;

    always_comb begin
        logic [18:0] terms [12];
        logic [18:0] sum_a;
        logic [18:0] carry_a;
        logic [18:0] sum_b;
        logic [18:0] carry_b;
        logic [18:0] sum_c;
        logic [18:0] carry_c;

        for (int product = 0; product < 12; product++) begin
            logic [27-LOW_WIDTH:0] high;
            logic [15:0]           rounded;
            high = s3_product_sum[product] + s3_product_carry[product] + (28 - LOW_WIDTH)'(s3_product_low[product][LOW_WIDTH-10]);
            rounded = saturate({{2{high[27-LOW_WIDTH]}}, high, s3_product_low[product][LOW_WIDTH-11:0]});
            terms[product] = {{3{rounded[15]}}, rounded};
        end

        // Reduce the phi0 terms
        sum_a = terms[0] ^ terms[1] ^ terms[2];
        carry_a = ((terms[0] & terms[1]) | (terms[0] & terms[2]) | (terms[1] & terms[2])) << 1;
        sum_b = terms[3] ^ terms[4] ^ terms[5];
        carry_b = ((terms[3] & terms[4]) | (terms[3] & terms[5]) | (terms[4] & terms[5])) << 1;
        sum_c = sum_a ^ carry_a ^ sum_b;
        carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
        phi_sum = sum_c ^ carry_c ^ carry_b;
        phi_carry = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

        // Reduce the curvature terms
        sum_a = terms[6] ^ terms[7] ^ terms[8];
        carry_a = ((terms[6] & terms[7]) | (terms[6] & terms[8]) | (terms[7] & terms[8])) << 1;
        sum_b = terms[9] ^ terms[10] ^ terms[11];
        carry_b = ((terms[9] & terms[10]) | (terms[9] & terms[11]) | (terms[10] & terms[11])) << 1;
        sum_c = sum_a ^ carry_a ^ sum_b;
        carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
        curv_sum = sum_c ^ carry_c ^ carry_b;
        curv_carry = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;
    end

    logic [18:0] s4_phi_sum;
    logic [18:0] s4_phi_carry;
    logic [18:0] s4_curv_sum;
    logic [18:0] s4_curv_carry;
    logic [7:0]  s4_weight [6];

    always_ff @(posedge s4_clk) begin
        s4_phi_sum <= phi_sum;
        s4_phi_carry <= phi_carry;
        s4_curv_sum <= curv_sum;
        s4_curv_carry <= curv_carry;
        for (int layer = 0; layer < 6; layer++) begin
            s4_weight[layer] <= s2_weight[layer];
        end
    end

    // Add up dphi0 and dcurv
    logic [15:0] dphi0;
    logic [15:0] dcurv;

    always_comb begin
        logic [18:0] phi_total;
        logic [18:0] curv_total;
        phi_total = s4_phi_sum + s4_phi_carry;
        curv_total = s4_curv_sum + s4_curv_carry;
        dphi0 = saturate({phi_total[18], phi_total});
        dcurv = saturate({curv_total[18], curv_total});
    end

    // Form -k * dcurv for each layer in carry-save form.
    // The partial products skip sign extension in the same way as the coefficient products.
    localparam logic [26:0] DEFLECTION_CONSTANT = 27'h5560000;

    logic [26:0] deflection_sum [6];
    logic [26:0] deflection_carry [6];

    always_comb begin
        logic [17:0] single;
        logic [17:0] double;
        single = {{2{dcurv[15]}}, dcurv};
        double = {dcurv[15], dcurv, 1'b0};

        for (int layer = 0; layer < 6; layer++) begin
            logic [10:0] k_bits;
            logic [26:0] rows [6];
            logic [26:0] sum_a;
            logic [26:0] carry_a;
            logic [26:0] sum_b;
            logic [26:0] carry_b;
            logic [26:0] sum_c;
            logic [26:0] carry_c;

            k_bits = {s3_k[layer], 1'b0};

            // Build negated partial products
            rows[5] = DEFLECTION_CONSTANT;
            for (int digit = 0; digit < 5; digit++) begin
                logic [2:0]  select;
                logic        negative;
                logic [17:0] partial;
                select = booth_digit(k_bits[2 * digit +: 3]);
                negative = (select[0] | select[1]) & ~select[2];
                partial = ({18{select[0]}} & single) | ({18{select[1]}} & double);
                partial = partial ^ {18{negative}};
                rows[digit] = {9'd0, ~partial[17], partial[16:0]} << (2 * digit);
                rows[5][2 * digit] = negative;
            end

            // Reduce six rows to two
            sum_a = rows[0] ^ rows[1] ^ rows[2];
            carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
            sum_b = rows[3] ^ rows[4] ^ rows[5];
            carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
            sum_c = sum_a ^ carry_a ^ sum_b;
            carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
            deflection_sum[layer] = sum_c ^ carry_c ^ carry_b;
            deflection_carry[layer] = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;
        end
    end

    logic [15:0] s5_dphi0;
    logic [15:0] s5_dcurv;
    logic [26:0] s5_deflection_sum [6];
    logic [26:0] s5_deflection_carry [6];

    always_ff @(posedge s5_clk) begin
        s5_dphi0 <= dphi0;
        s5_dcurv <= dcurv;
        for (int layer = 0; layer < 6; layer++) begin
            s5_deflection_sum[layer] <= deflection_sum[layer];
            s5_deflection_carry[layer] <= deflection_carry[layer];
        end
    end

    // Subtract dphi0 and the deflection from each residual.
    // With x = 256 * (r - dphi0) - k * dcurv + 127, x >>> 8 equals r - dphi0 - ((k * dcurv + 128) >>> 8),
    // so one carry-propagate add gives the fit residual.
    logic [14:0] fit_magnitude [6];
    logic        fit_negative [6];

    always_comb begin
        logic [26:0] dphi0_row;
        dphi0_row = {~{{3{s5_dphi0[15]}}, s5_dphi0}, 8'h00};

        for (int layer = 0; layer < 6; layer++) begin
            logic [26:0] deflection_sum_row;
            logic [26:0] deflection_carry_row;
            logic [26:0] residual_row;
            logic [26:0] sum_a;
            logic [26:0] carry_a;
            logic [26:0] sum_b;
            logic [26:0] carry_b;
            logic [26:0] sum_c;
            logic [26:0] carry_c;
            logic [18:0] shifted;
            logic [15:0] fit;

            deflection_sum_row = s5_deflection_sum[layer];
            deflection_carry_row = s5_deflection_carry[layer];
            residual_row = {{3{s5_residual[layer][15]}}, s5_residual[layer], 8'h7f};

            // Add the residual, -dphi0 and the rounding terms
            sum_a = deflection_sum_row ^ deflection_carry_row ^ residual_row;
            carry_a = ((deflection_sum_row & deflection_carry_row) | (deflection_sum_row & residual_row) | (deflection_carry_row & residual_row)) << 1;
            sum_b = sum_a ^ carry_a ^ dphi0_row;
            carry_b = ((sum_a & carry_a) | (sum_a & dphi0_row) | (carry_a & dphi0_row)) << 1;
            sum_c = sum_b ^ carry_b ^ 27'd256;
            carry_c = ((sum_b & carry_b) | (sum_b & 27'd256) | (carry_b & 27'd256)) << 1;

            shifted = 19'((sum_c + carry_c) >> 8);
            fit = saturate({shifted[18], shifted});
            fit_negative[layer] = fit[15];
            fit_magnitude[layer] = fit[14:0] ^ {15{fit[15]}};
        end
    end

    logic [14:0] s6_fit_magnitude [6];
    logic        s6_fit_negative [6];
    logic [7:0]  s6_weight [6];

    always_ff @(posedge s6_clk) begin
        for (int layer = 0; layer < 6; layer++) begin
            s6_fit_magnitude[layer] <= fit_magnitude[layer];
            s6_fit_negative[layer] <= fit_negative[layer];
            s6_weight[layer] <= s4_weight[layer];
        end
    end

    // Weight the fit residuals.
    // |f| * w is formed as (f ^ sign) * w + sign * w, an AND array of eight rows and a correction row.
    logic [22:0] weighted [6];

    always_comb begin
        for (int layer = 0; layer < 6; layer++) begin
            logic [22:0] rows [9];
            logic [22:0] sum_a;
            logic [22:0] carry_a;
            logic [22:0] sum_b;
            logic [22:0] carry_b;
            logic [22:0] sum_c;
            logic [22:0] carry_c;
            logic [22:0] sum_d;
            logic [22:0] carry_d;
            logic [22:0] sum_e;
            logic [22:0] carry_e;
            logic [22:0] sum_f;
            logic [22:0] carry_f;
            logic [22:0] sum_g;
            logic [22:0] carry_g;

            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                rows[bit_index] = 23'(s6_fit_magnitude[layer] & {15{s6_weight[layer][bit_index]}}) << bit_index;
            end
            rows[8] = 23'(s6_weight[layer] & {8{s6_fit_negative[layer]}});

            // Reduce nine rows to two
            sum_a = rows[0] ^ rows[1] ^ rows[2];
            carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
            sum_b = rows[3] ^ rows[4] ^ rows[5];
            carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
            sum_c = rows[6] ^ rows[7] ^ rows[8];
            carry_c = ((rows[6] & rows[7]) | (rows[6] & rows[8]) | (rows[7] & rows[8])) << 1;
            sum_d = sum_a ^ carry_a ^ sum_b;
            carry_d = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
            sum_e = carry_b ^ sum_c ^ carry_c;
            carry_e = ((carry_b & sum_c) | (carry_b & carry_c) | (sum_c & carry_c)) << 1;
            sum_f = sum_d ^ carry_d ^ sum_e;
            carry_f = ((sum_d & carry_d) | (sum_d & sum_e) | (carry_d & sum_e)) << 1;
            sum_g = sum_f ^ carry_f ^ carry_e;
            carry_g = ((sum_f & carry_f) | (sum_f & carry_e) | (carry_f & carry_e)) << 1;

            weighted[layer] = sum_g + carry_g;
        end
    end

    logic [22:0] s7_weighted [6];
    logic [15:0] s7_dphi0;
    logic [15:0] s7_dcurv;

    always_ff @(posedge s7_clk) begin
        for (int layer = 0; layer < 6; layer++) begin
            s7_weighted[layer] <= weighted[layer];
        end
        s7_dphi0 <= s5_dphi0;
        s7_dcurv <= s5_dcurv;
    end

    // Compare each layer against the threshold
    logic [5:0] over_threshold;

    always_comb begin
        for (int layer = 0; layer < 6; layer++) begin
            over_threshold[layer] = {1'b0, s7_weighted[layer][22:8]} > s7_threshold;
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
            logic [5:0]  worst;
            logic        drop;

            for (int low = 0; low < 5; low++) begin
                for (int high = 1; high < 6; high++) begin
                    if (high > low) begin
                        greater_equal[pair_index(low, high)] = s7_weighted[low] >= s7_weighted[high];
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
                qmax = qmax | (s7_weighted[layer] & {23{worst[layer]}});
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
        // and one after them. An entry is {in mask, over threshold, layer one-hot, q}. The right entry
        // wins only with a strictly larger q, so a tie keeps the lower layer.
        function automatic logic [30:0] contend(input logic [30:0] left, input logic [30:0] right);
            logic right_wins;
            right_wins = right[30] & (~left[30] | (right[22:0] > left[22:0]));
            return right_wins ? right : left;
        endfunction

        logic               s9_valid;
        logic               s9_clk;
        logic [30:0]        s8_winner_low;
        logic [30:0]        s8_winner_high;
        logic [5:0]         s9_next_mask;
        logic [22:0]        s9_qmax;
        logic [15:0]        s9_dphi0;
        logic [15:0]        s9_dcurv;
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

        // Run the first two tournament levels
        logic [30:0] winner_low;
        logic [30:0] winner_high;

        always_comb begin
            logic [30:0] entries [6];
            for (int layer = 0; layer < 6; layer++) begin
                entries[layer] = {s7_mask[layer], over_threshold[layer], 6'(1 << layer), s7_weighted[layer]};
            end
            winner_low = contend(contend(entries[0], entries[1]), contend(entries[2], entries[3]));
            winner_high = contend(entries[4], entries[5]);
        end

        always_ff @(posedge s8_clk) begin
            s8_winner_low <= winner_low;
            s8_winner_high <= winner_high;
        end

        // Run the last level and apply the drop rule
        always_comb begin
            logic [30:0] winner;
            logic [5:0]  worst;
            logic        drop;
            winner = contend(s8_winner_low, s8_winner_high);
            worst = winner[28:23] & {6{winner[30]}};
            qmax = winner[22:0] & {23{winner[30]}};
            drop = drop_allowed & winner[30] & winner[29];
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
