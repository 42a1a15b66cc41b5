// Best stub of one layer

module mrf_layer_select (
    input  logic               best_clk,
    input  logic               mask_clk,

    input  logic [3:0]         slot_hit,
    input  logic signed [12:0] slot_dphi [4],
    input  logic signed [12:0] slot_dz [4],

    output logic               score_mask_hit,
    output logic signed [12:0] score_mask_residual
);

    // Score each slot
    // The magnitudes are taken as ones' complements and the missing units are added
    // as two one-bit terms, so the score needs one carry-save layer and one adder.
    logic [12:0] slot_score [4];

    for (genvar slot = 0; slot < 4; slot++) begin : slot_score_unit
        logic        phi_negative;
        logic        z_negative;
        logic [11:0] phi_flipped;
        logic [11:0] z_flipped;
        logic        z_carry;

        assign phi_negative     = slot_dphi[slot][12];
        assign z_negative       = slot_dz[slot][12];
        assign phi_flipped      = slot_dphi[slot][11:0] ^ {12{phi_negative}};
        assign z_flipped        = slot_dz[slot][11:0] ^ {12{z_negative}};
        assign z_carry          = z_negative & z_flipped[1] & z_flipped[0];
        assign slot_score[slot] = 13'(phi_flipped) + 13'(z_flipped[11:2]) + 13'(phi_negative) + 13'(z_carry);
    end

    // Register the scores of all four slots
    logic [3:0]         score_best_hit;
    logic [12:0]        score_best_score [4];
    logic signed [12:0] score_best_dphi [4];

    always_ff @(posedge best_clk) begin
        score_best_hit <= slot_hit;
        for (int slot = 0; slot < 4; slot++) begin
            score_best_score[slot] <= slot_score[slot];
            score_best_dphi[slot]  <= slot_dphi[slot];
        end
    end

    // Rank every pair of slots once
    logic keep_0_over_1;
    logic keep_0_over_2;
    logic keep_0_over_3;
    logic keep_1_over_2;
    logic keep_1_over_3;
    logic keep_2_over_3;

    assign keep_0_over_1 = score_best_score[0] <= score_best_score[1];
    assign keep_0_over_2 = score_best_score[0] <= score_best_score[2];
    assign keep_0_over_3 = score_best_score[0] <= score_best_score[3];
    assign keep_1_over_2 = score_best_score[1] <= score_best_score[2];
    assign keep_1_over_3 = score_best_score[1] <= score_best_score[3];
    assign keep_2_over_3 = score_best_score[2] <= score_best_score[3];

    // Keep the lowest score, the lower slot on a tie
    logic [3:0]  slot_wins;
    logic [12:0] winner_dphi;

    assign slot_wins[0] = score_best_hit[0] & (~score_best_hit[1] | keep_0_over_1) & (~score_best_hit[2] | keep_0_over_2) & (~score_best_hit[3] | keep_0_over_3);
    assign slot_wins[1] = score_best_hit[1] & (~score_best_hit[0] | ~keep_0_over_1) & (~score_best_hit[2] | keep_1_over_2) & (~score_best_hit[3] | keep_1_over_3);
    assign slot_wins[2] = score_best_hit[2] & (~score_best_hit[0] | ~keep_0_over_2) & (~score_best_hit[1] | ~keep_1_over_2) & (~score_best_hit[3] | keep_2_over_3);
    assign slot_wins[3] = score_best_hit[3] & (~score_best_hit[0] | ~keep_0_over_3) & (~score_best_hit[1] | ~keep_1_over_3) & (~score_best_hit[2] | ~keep_2_over_3);

    // Zero the residual without a hit
    always_comb begin
        winner_dphi = '0;
        for (int slot = 0; slot < 4; slot++) begin
            winner_dphi = winner_dphi | ({13{slot_wins[slot]}} & score_best_dphi[slot]);
        end
    end

    always_ff @(posedge mask_clk) begin
        score_mask_hit      <= |score_best_hit;
        score_mask_residual <= winner_dphi;
    end

endmodule
