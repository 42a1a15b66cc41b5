// Best stub of one layer

module mrf_layer_select (
    input  logic               best_clk,
    input  logic               mask_clk,

    input  logic [3:0]         slot_hit,
    input  logic [11:0]        slot_dphi_magnitude [4],
    input  logic [9:0]         slot_dz_quarter [4],
    input  logic signed [12:0] slot_dphi [4],

    output logic               score_mask_hit,
    output logic signed [12:0] score_mask_residual
);

    // Score each slot
    logic [12:0] slot_score [4];

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            slot_score[slot] = {1'b0, slot_dphi_magnitude[slot]} + {3'b000, slot_dz_quarter[slot]};
        end
    end

    // Keep the better stub of each word
    logic               score_best_hit [2];
    logic [12:0]        score_best_score [2];
    logic signed [12:0] score_best_dphi [2];

    for (genvar word = 0; word < 2; word++) begin : word_pair
        logic even_wins;

        assign even_wins = slot_hit[2*word] & (~slot_hit[2*word+1] | (slot_score[2*word] <= slot_score[2*word+1]));

        always_ff @(posedge best_clk) begin
            score_best_hit[word]   <= slot_hit[2*word] | slot_hit[2*word+1];
            score_best_score[word] <= even_wins ? slot_score[2*word] : slot_score[2*word+1];
            score_best_dphi[word]  <= even_wins ? slot_dphi[2*word] : slot_dphi[2*word+1];
        end
    end

    // Keep the better word, word 0 on a tie, and zero the residual without a hit
    logic word0_wins;
    logic word1_wins;

    assign word0_wins = score_best_hit[0] & (~score_best_hit[1] | (score_best_score[0] <= score_best_score[1]));
    assign word1_wins = score_best_hit[1] & ~word0_wins;

    always_ff @(posedge mask_clk) begin
        score_mask_hit      <= score_best_hit[0] | score_best_hit[1];
        score_mask_residual <= ({13{word0_wins}} & score_best_dphi[0]) | ({13{word1_wins}} & score_best_dphi[1]);
    end

endmodule
