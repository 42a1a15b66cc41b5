// Extrapolation to the six layers

module mrf_extrap (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               link_decode_valid,
    input  logic [2:0]         link_decode_event,
    input  logic [6:0]         link_decode_eta,
    input  logic [11:0]        link_decode_track,
    input  logic [12:0]        link_decode_phi0,
    input  logic signed [12:0] link_decode_curv,
    input  logic signed [13:0] link_decode_z0,
    input  logic [63:0]        ftable_read_data,

    output logic               extrap_predict_valid,
    output logic [2:0]         extrap_predict_event,
    output logic signed [15:0] extrap_predict_phi [6],
    output logic signed [15:0] extrap_predict_z [6],
    output logic [4:0]         extrap_predict_bin [6],
    output logic [6:0]         extrap_predict_eta,
    output logic [11:0]        extrap_predict_track,
    output logic [12:0]        extrap_predict_phi0,
    output logic signed [12:0] extrap_predict_curv,
    output logic signed [13:0] extrap_predict_z0,
    output logic signed [9:0]  extrap_predict_k [6]
);

    // Layer radii for z, seven bits each with layer 0 lowest
    localparam logic [41:0] RZ = {7'd36, 7'd28, 7'd22, 7'd16, 7'd12, 7'd8};

    // Valid bits
    logic ftable_read_valid;
    logic ftable_word_valid;
    logic extrap_product_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ftable_read_valid    <= 1'b0;
            ftable_word_valid    <= 1'b0;
            extrap_product_valid <= 1'b0;
            extrap_predict_valid <= 1'b0;
        end else begin
            ftable_read_valid    <= link_decode_valid;
            ftable_word_valid    <= ftable_read_valid;
            extrap_product_valid <= ftable_word_valid;
            extrap_predict_valid <= extrap_product_valid;
        end
    end

    // Form the z offsets beside the table read
    logic signed [7:0]  eta_offset;
    logic signed [13:0] z_offset [6];

    assign eta_offset = signed'({1'b0, link_decode_eta}) - 8'sd64;

    always_comb begin
        for (int layer = 0; layer < 6; layer++)
            z_offset[layer] = 14'(eta_offset * signed'(RZ[7*layer +: 7]));
    end

    // Register the table word and the candidate
    logic               ftable_word_clk;
    logic signed [9:0]  ftable_word_k [6];
    logic signed [13:0] ftable_word_z_offset [6];
    logic [2:0]         ftable_word_event;
    logic [6:0]         ftable_word_eta;
    logic [11:0]        ftable_word_track;
    logic [12:0]        ftable_word_phi0;
    logic signed [12:0] ftable_word_curv;
    logic signed [13:0] ftable_word_z0;

    mrf_clock_gate u_ftable_word_gate (
        .clk       (clk),
        .enable    (ftable_read_valid),
        .scan_en   (scan_en),
        .gated_clk (ftable_word_clk)
    );

    always_ff @(posedge ftable_word_clk) begin
        for (int layer = 0; layer < 6; layer++) begin
            ftable_word_k[layer]        <= ftable_read_data[10 * layer +: 10];
            ftable_word_z_offset[layer] <= z_offset[layer];
        end
        ftable_word_event <= link_decode_event;
        ftable_word_eta   <= link_decode_eta;
        ftable_word_track <= link_decode_track;
        ftable_word_phi0  <= link_decode_phi0;
        ftable_word_curv  <= link_decode_curv;
        ftable_word_z0    <= link_decode_z0;
    end

    // Sum the product rows and the phi0 seed down to two rows.
    // Only the carry out of the rounding byte is resolved here. The rest of
    // the carry chain is left to the next cycle, where the bins then sit
    // behind one two-input adder. The rows are kept modulo 2^23, which is
    // exact because phi_pred lies in -8192 to 16383.
    function automatic logic [45:0] compress(logic [22:0] a, logic [22:0] b, logic [22:0] c);
        logic [22:0] sum;
        logic [22:0] carry;

        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    logic [22:0] product_row [6][12];
    logic [22:0] tree_one [6][8];
    logic [22:0] tree_two [6][6];
    logic [22:0] tree_three [6][4];
    logic [22:0] tree_four [6][3];
    logic [22:0] product_sum [6];
    logic [22:0] product_carry [6];
    logic [8:0]  low_total [6];

    always_comb begin
        for (int layer = 0; layer < 6; layer++) begin
            // Select one row per coefficient bit
            for (int bit_index = 0; bit_index < 9; bit_index++)
                product_row[layer][bit_index] = (23'(ftable_word_curv) & {23{ftable_word_k[layer][bit_index]}}) << bit_index;

            // Negate the sign row as its inverse plus one
            product_row[layer][9]  = (~23'(ftable_word_curv) & {23{ftable_word_k[layer][9]}}) << 9;
            product_row[layer][10] = 23'(ftable_word_k[layer][9]) << 9;

            // Seed with phi0 and the rounding constant
            product_row[layer][11] = 23'({ftable_word_phi0, 8'd128});

            // Reduce twelve rows to two
            {tree_one[layer][1], tree_one[layer][0]} = compress(product_row[layer][0], product_row[layer][1], product_row[layer][2]);
            {tree_one[layer][3], tree_one[layer][2]} = compress(product_row[layer][3], product_row[layer][4], product_row[layer][5]);
            {tree_one[layer][5], tree_one[layer][4]} = compress(product_row[layer][6], product_row[layer][7], product_row[layer][8]);
            {tree_one[layer][7], tree_one[layer][6]} = compress(product_row[layer][9], product_row[layer][10], product_row[layer][11]);

            {tree_two[layer][1], tree_two[layer][0]} = compress(tree_one[layer][0], tree_one[layer][1], tree_one[layer][2]);
            {tree_two[layer][3], tree_two[layer][2]} = compress(tree_one[layer][3], tree_one[layer][4], tree_one[layer][5]);
            tree_two[layer][4] = tree_one[layer][6];
            tree_two[layer][5] = tree_one[layer][7];

            {tree_three[layer][1], tree_three[layer][0]} = compress(tree_two[layer][0], tree_two[layer][1], tree_two[layer][2]);
            {tree_three[layer][3], tree_three[layer][2]} = compress(tree_two[layer][3], tree_two[layer][4], tree_two[layer][5]);

            {tree_four[layer][1], tree_four[layer][0]} = compress(tree_three[layer][0], tree_three[layer][1], tree_three[layer][2]);
            tree_four[layer][2] = tree_three[layer][3];

            {product_carry[layer], product_sum[layer]} = compress(tree_four[layer][0], tree_four[layer][1], tree_four[layer][2]);

            // Resolve the rounding byte to its carry
            low_total[layer] = {1'b0, product_sum[layer][7:0]} + {1'b0, product_carry[layer][7:0]};
        end
    end

    logic               extrap_product_clk;
    logic [14:0]        extrap_product_sum [6];
    logic [14:0]        extrap_product_carry [6];
    logic               extrap_product_round [6];

    mrf_clock_gate u_extrap_product_gate (
        .clk       (clk),
        .enable    (ftable_word_valid),
        .scan_en   (scan_en),
        .gated_clk (extrap_product_clk)
    );

    always_ff @(posedge extrap_product_clk) begin
        for (int layer = 0; layer < 6; layer++) begin
            extrap_product_sum[layer]   <= product_sum[layer][22:8];
            extrap_product_carry[layer] <= product_carry[layer][22:8];
            extrap_product_round[layer] <= low_total[layer][8];
        end
    end

    // Resolve the two rows into predictions and bins.
    // The table word is still held in this cycle because the next candidate
    // is at least two cycles behind.
    logic [15:0]        phi_sum [6];
    logic signed [15:0] phi_pred [6];
    logic signed [15:0] z_pred [6];
    logic [4:0]         phi_bin [6];

    always_comb begin
        for (int layer = 0; layer < 6; layer++) begin
            // Enter the rounding carry through a spare low bit, which keeps
            // this a two-input adder.
            phi_sum[layer]  = {extrap_product_sum[layer], extrap_product_round[layer]}
                            + {extrap_product_carry[layer], 1'b1};
            phi_pred[layer] = 16'(signed'(phi_sum[layer][15:1]));
            z_pred[layer]   = 16'(ftable_word_z0) + 16'(ftable_word_z_offset[layer]);

            if (phi_pred[layer] < 0)
                phi_bin[layer] = 5'd0;
            else if (phi_pred[layer] > 16'sd8191)
                phi_bin[layer] = 5'd31;
            else
                phi_bin[layer] = phi_pred[layer][12:8];
        end
    end

    logic extrap_predict_clk;

    mrf_clock_gate u_extrap_predict_gate (
        .clk       (clk),
        .enable    (extrap_product_valid),
        .scan_en   (scan_en),
        .gated_clk (extrap_predict_clk)
    );

    always_ff @(posedge extrap_predict_clk) begin
        for (int layer = 0; layer < 6; layer++) begin
            extrap_predict_phi[layer] <= phi_pred[layer];
            extrap_predict_z[layer]   <= z_pred[layer];
            extrap_predict_bin[layer] <= phi_bin[layer];
            extrap_predict_k[layer]   <= ftable_word_k[layer];
        end
        extrap_predict_event <= ftable_word_event;
        extrap_predict_eta   <= ftable_word_eta;
        extrap_predict_track <= ftable_word_track;
        extrap_predict_phi0  <= ftable_word_phi0;
        extrap_predict_curv  <= ftable_word_curv;
        extrap_predict_z0    <= ftable_word_z0;
    end

endmodule
