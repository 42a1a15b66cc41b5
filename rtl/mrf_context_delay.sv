// Candidate context delay

module mrf_context_delay #(
    parameter int N_PASSES = 3
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               extrap_predict_valid,
    input  logic [2:0]         extrap_predict_event,
    input  logic [6:0]         extrap_predict_eta,
    input  logic [11:0]        extrap_predict_track,
    input  logic [12:0]        extrap_predict_phi0,
    input  logic signed [12:0] extrap_predict_curv,
    input  logic signed [13:0] extrap_predict_z0,
    input  logic signed [9:0]  extrap_predict_k [6],
    input  logic [15:0]        config_refit_threshold,
    input  logic [2:0]         config_min_hits,

    output logic signed [9:0]  refit_k [6],
    output logic [15:0]        refit_threshold,
    output logic [2:0]         refit_min_hits,

    output logic [2:0]         format_event,
    output logic [6:0]         format_eta,
    output logic [11:0]        format_track,
    output logic [12:0]        format_phi0,
    output logic signed [12:0] format_curv,
    output logic signed [13:0] format_z0
);

    typedef struct packed {
        logic [2:0]  event_tag;
        logic [6:0]  eta;
        logic [11:0] track;
        logic [12:0] phi0;
        logic [12:0] curv;
        logic [13:0] z0;
    } context_t;

    context_t extrap_predict_context;
    context_t tail_context;

    assign extrap_predict_context = {
        extrap_predict_event,
        extrap_predict_eta,
        extrap_predict_track,
        extrap_predict_phi0,
        extrap_predict_curv,
        extrap_predict_z0
    };

    // Valid bits from bank_check to refit2_s6
    logic bank_check_valid;
    logic score_word0_valid;
    logic score_word1_valid;
    logic score_best_valid;
    logic score_mask_valid;
    logic refit1_s1_valid;
    logic refit1_s2_valid;
    logic refit1_s3_valid;
    logic refit1_s4_valid;
    logic refit1_s5_valid;
    logic refit1_s6_valid;
    logic refit1_s7_valid;
    logic refit1_s8_valid;
    logic refit2_s1_valid;
    logic refit2_s2_valid;
    logic refit2_s3_valid;
    logic refit2_s4_valid;
    logic refit2_s5_valid;
    logic refit2_s6_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_check_valid  <= 1'b0;
            score_word0_valid <= 1'b0;
            score_word1_valid <= 1'b0;
            score_best_valid  <= 1'b0;
            score_mask_valid  <= 1'b0;
            refit1_s1_valid   <= 1'b0;
            refit1_s2_valid   <= 1'b0;
            refit1_s3_valid   <= 1'b0;
            refit1_s4_valid   <= 1'b0;
            refit1_s5_valid   <= 1'b0;
            refit1_s6_valid   <= 1'b0;
            refit1_s7_valid   <= 1'b0;
            refit1_s8_valid   <= 1'b0;
            refit2_s1_valid   <= 1'b0;
            refit2_s2_valid   <= 1'b0;
            refit2_s3_valid   <= 1'b0;
            refit2_s4_valid   <= 1'b0;
            refit2_s5_valid   <= 1'b0;
            refit2_s6_valid   <= 1'b0;
        end else begin
            bank_check_valid  <= extrap_predict_valid;
            score_word0_valid <= bank_check_valid;
            score_word1_valid <= score_word0_valid;
            score_best_valid  <= score_word1_valid;
            score_mask_valid  <= score_best_valid;
            refit1_s1_valid   <= score_mask_valid;
            refit1_s2_valid   <= refit1_s1_valid;
            refit1_s3_valid   <= refit1_s2_valid;
            refit1_s4_valid   <= refit1_s3_valid;
            refit1_s5_valid   <= refit1_s4_valid;
            refit1_s6_valid   <= refit1_s5_valid;
            refit1_s7_valid   <= refit1_s6_valid;
            refit1_s8_valid   <= refit1_s7_valid;
            refit2_s1_valid   <= refit1_s8_valid;
            refit2_s2_valid   <= refit2_s1_valid;
            refit2_s3_valid   <= refit2_s2_valid;
            refit2_s4_valid   <= refit2_s3_valid;
            refit2_s5_valid   <= refit2_s4_valid;
            refit2_s6_valid   <= refit2_s5_valid;
        end
    end

    // Each register below holds a candidate for a whole slot, so it loads
    // once every two cycles and covers two pipeline stages. It is named
    // after the first of the two.

    // Shift the coefficients to score_mask
    logic               score_word0_clk;
    context_t           score_word0_context;
    logic signed [9:0]  score_word0_k [6];

    mrf_clock_gate u_score_word0_gate (
        .clk       (clk),
        .enable    (bank_check_valid),
        .scan_en   (scan_en),
        .gated_clk (score_word0_clk)
    );

    always_ff @(posedge score_word0_clk) begin
        score_word0_context <= extrap_predict_context;
        for (int layer = 0; layer < 6; layer++) begin
            score_word0_k[layer] <= extrap_predict_k[layer];
        end
    end

    // Sample the refit settings in c+9, which saves a register stage. A
    // register write lands at the end of b+7 of an empty slot, so the value
    // of c+9 always equals the value of c+7 and c+8.
    logic               score_best_clk;
    context_t           score_best_context;
    logic signed [9:0]  score_best_k [6];
    logic [15:0]        score_best_threshold;
    logic [2:0]         score_best_min_hits;

    mrf_clock_gate u_score_best_gate (
        .clk       (clk),
        .enable    (score_word1_valid),
        .scan_en   (scan_en),
        .gated_clk (score_best_clk)
    );

    always_ff @(posedge score_best_clk) begin
        score_best_context   <= score_word0_context;
        for (int layer = 0; layer < 6; layer++) begin
            score_best_k[layer] <= score_word0_k[layer];
        end
        score_best_threshold <= config_refit_threshold;
        score_best_min_hits  <= config_min_hits;
    end

    assign refit_k         = score_best_k;
    assign refit_threshold = score_best_threshold;
    assign refit_min_hits  = score_best_min_hits;

    // Carry the context through pass 1
    logic     refit1_s1_clk;
    logic     refit1_s3_clk;
    logic     refit1_s5_clk;
    logic     refit1_s7_clk;
    context_t refit1_s1_context;
    context_t refit1_s3_context;
    context_t refit1_s5_context;
    context_t refit1_s7_context;

    mrf_clock_gate u_refit1_s1_gate (
        .clk       (clk),
        .enable    (score_mask_valid),
        .scan_en   (scan_en),
        .gated_clk (refit1_s1_clk)
    );

    mrf_clock_gate u_refit1_s3_gate (
        .clk       (clk),
        .enable    (refit1_s2_valid),
        .scan_en   (scan_en),
        .gated_clk (refit1_s3_clk)
    );

    mrf_clock_gate u_refit1_s5_gate (
        .clk       (clk),
        .enable    (refit1_s4_valid),
        .scan_en   (scan_en),
        .gated_clk (refit1_s5_clk)
    );

    mrf_clock_gate u_refit1_s7_gate (
        .clk       (clk),
        .enable    (refit1_s6_valid),
        .scan_en   (scan_en),
        .gated_clk (refit1_s7_clk)
    );

    always_ff @(posedge refit1_s1_clk) begin
        refit1_s1_context <= score_best_context;
    end

    always_ff @(posedge refit1_s3_clk) begin
        refit1_s3_context <= refit1_s1_context;
    end

    always_ff @(posedge refit1_s5_clk) begin
        refit1_s5_context <= refit1_s3_context;
    end

    always_ff @(posedge refit1_s7_clk) begin
        refit1_s7_context <= refit1_s5_context;
    end

    // Carry the context through pass 2
    logic     refit2_s1_clk;
    logic     refit2_s3_clk;
    logic     refit2_s5_clk;
    logic     refit2_s7_clk;
    context_t refit2_s1_context;
    context_t refit2_s3_context;
    context_t refit2_s5_context;
    context_t refit2_s7_context;

    mrf_clock_gate u_refit2_s1_gate (
        .clk       (clk),
        .enable    (refit1_s8_valid),
        .scan_en   (scan_en),
        .gated_clk (refit2_s1_clk)
    );

    mrf_clock_gate u_refit2_s3_gate (
        .clk       (clk),
        .enable    (refit2_s2_valid),
        .scan_en   (scan_en),
        .gated_clk (refit2_s3_clk)
    );

    mrf_clock_gate u_refit2_s5_gate (
        .clk       (clk),
        .enable    (refit2_s4_valid),
        .scan_en   (scan_en),
        .gated_clk (refit2_s5_clk)
    );

    mrf_clock_gate u_refit2_s7_gate (
        .clk       (clk),
        .enable    (refit2_s6_valid),
        .scan_en   (scan_en),
        .gated_clk (refit2_s7_clk)
    );

    always_ff @(posedge refit2_s1_clk) begin
        refit2_s1_context <= refit1_s7_context;
    end

    always_ff @(posedge refit2_s3_clk) begin
        refit2_s3_context <= refit2_s1_context;
    end

    always_ff @(posedge refit2_s5_clk) begin
        refit2_s5_context <= refit2_s3_context;
    end

    always_ff @(posedge refit2_s7_clk) begin
        refit2_s7_context <= refit2_s5_context;
    end

    // Extend the line for passes 3 and 4
    if (N_PASSES == 2) begin : two_passes

        assign tail_context = refit2_s7_context;

    end else begin : three_passes

        logic refit2_s7_valid;
        logic refit2_s8_valid;
        logic refit2_s9_valid;
        logic refit3_s1_valid;
        logic refit3_s2_valid;
        logic refit3_s3_valid;
        logic refit3_s4_valid;
        logic refit3_s5_valid;
        logic refit3_s6_valid;
        logic refit3_s7_valid;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                refit2_s7_valid <= 1'b0;
                refit2_s8_valid <= 1'b0;
                refit2_s9_valid <= 1'b0;
                refit3_s1_valid <= 1'b0;
                refit3_s2_valid <= 1'b0;
                refit3_s3_valid <= 1'b0;
                refit3_s4_valid <= 1'b0;
                refit3_s5_valid <= 1'b0;
                refit3_s6_valid <= 1'b0;
                refit3_s7_valid <= 1'b0;
            end else begin
                refit2_s7_valid <= refit2_s6_valid;
                refit2_s8_valid <= refit2_s7_valid;
                refit2_s9_valid <= refit2_s8_valid;
                refit3_s1_valid <= refit2_s9_valid;
                refit3_s2_valid <= refit3_s1_valid;
                refit3_s3_valid <= refit3_s2_valid;
                refit3_s4_valid <= refit3_s3_valid;
                refit3_s5_valid <= refit3_s4_valid;
                refit3_s6_valid <= refit3_s5_valid;
                refit3_s7_valid <= refit3_s6_valid;
            end
        end

        // Pass 2 is nine cycles long, so the line changes parity here
        logic     refit2_s9_clk;
        logic     refit3_s2_clk;
        logic     refit3_s4_clk;
        logic     refit3_s6_clk;
        logic     refit3_s8_clk;
        context_t refit2_s9_context;
        context_t refit3_s2_context;
        context_t refit3_s4_context;
        context_t refit3_s6_context;
        context_t refit3_s8_context;

        mrf_clock_gate u_refit2_s9_gate (
            .clk       (clk),
            .enable    (refit2_s8_valid),
            .scan_en   (scan_en),
            .gated_clk (refit2_s9_clk)
        );

        mrf_clock_gate u_refit3_s2_gate (
            .clk       (clk),
            .enable    (refit3_s1_valid),
            .scan_en   (scan_en),
            .gated_clk (refit3_s2_clk)
        );

        mrf_clock_gate u_refit3_s4_gate (
            .clk       (clk),
            .enable    (refit3_s3_valid),
            .scan_en   (scan_en),
            .gated_clk (refit3_s4_clk)
        );

        mrf_clock_gate u_refit3_s6_gate (
            .clk       (clk),
            .enable    (refit3_s5_valid),
            .scan_en   (scan_en),
            .gated_clk (refit3_s6_clk)
        );

        mrf_clock_gate u_refit3_s8_gate (
            .clk       (clk),
            .enable    (refit3_s7_valid),
            .scan_en   (scan_en),
            .gated_clk (refit3_s8_clk)
        );

        always_ff @(posedge refit2_s9_clk) begin
            refit2_s9_context <= refit2_s7_context;
        end

        always_ff @(posedge refit3_s2_clk) begin
            refit3_s2_context <= refit2_s9_context;
        end

        always_ff @(posedge refit3_s4_clk) begin
            refit3_s4_context <= refit3_s2_context;
        end

        always_ff @(posedge refit3_s6_clk) begin
            refit3_s6_context <= refit3_s4_context;
        end

        always_ff @(posedge refit3_s8_clk) begin
            refit3_s8_context <= refit3_s6_context;
        end

        if (N_PASSES == 3) begin : last_pass

            assign tail_context = refit3_s8_context;

        end else begin : four_passes

            logic refit3_s8_valid;
            logic refit4_s1_valid;
            logic refit4_s2_valid;
            logic refit4_s3_valid;
            logic refit4_s4_valid;
            logic refit4_s5_valid;
            logic refit4_s6_valid;
            logic refit4_s7_valid;

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    refit3_s8_valid <= 1'b0;
                    refit4_s1_valid <= 1'b0;
                    refit4_s2_valid <= 1'b0;
                    refit4_s3_valid <= 1'b0;
                    refit4_s4_valid <= 1'b0;
                    refit4_s5_valid <= 1'b0;
                    refit4_s6_valid <= 1'b0;
                    refit4_s7_valid <= 1'b0;
                end else begin
                    refit3_s8_valid <= refit3_s7_valid;
                    refit4_s1_valid <= refit3_s8_valid;
                    refit4_s2_valid <= refit4_s1_valid;
                    refit4_s3_valid <= refit4_s2_valid;
                    refit4_s4_valid <= refit4_s3_valid;
                    refit4_s5_valid <= refit4_s4_valid;
                    refit4_s6_valid <= refit4_s5_valid;
                    refit4_s7_valid <= refit4_s6_valid;
                end
            end

            logic     refit4_s2_clk;
            logic     refit4_s4_clk;
            logic     refit4_s6_clk;
            logic     refit4_s8_clk;
            context_t refit4_s2_context;
            context_t refit4_s4_context;
            context_t refit4_s6_context;
            context_t refit4_s8_context;

            mrf_clock_gate u_refit4_s2_gate (
                .clk       (clk),
                .enable    (refit4_s1_valid),
                .scan_en   (scan_en),
                .gated_clk (refit4_s2_clk)
            );

            mrf_clock_gate u_refit4_s4_gate (
                .clk       (clk),
                .enable    (refit4_s3_valid),
                .scan_en   (scan_en),
                .gated_clk (refit4_s4_clk)
            );

            mrf_clock_gate u_refit4_s6_gate (
                .clk       (clk),
                .enable    (refit4_s5_valid),
                .scan_en   (scan_en),
                .gated_clk (refit4_s6_clk)
            );

            mrf_clock_gate u_refit4_s8_gate (
                .clk       (clk),
                .enable    (refit4_s7_valid),
                .scan_en   (scan_en),
                .gated_clk (refit4_s8_clk)
            );

            always_ff @(posedge refit4_s2_clk) begin
                refit4_s2_context <= refit3_s8_context;
            end

            always_ff @(posedge refit4_s4_clk) begin
                refit4_s4_context <= refit4_s2_context;
            end

            always_ff @(posedge refit4_s6_clk) begin
                refit4_s6_context <= refit4_s4_context;
            end

            always_ff @(posedge refit4_s8_clk) begin
                refit4_s8_context <= refit4_s6_context;
            end

            assign tail_context = refit4_s8_context;

        end

    end

    assign format_event = tail_context.event_tag;
    assign format_eta   = tail_context.eta;
    assign format_track = tail_context.track;
    assign format_phi0  = tail_context.phi0;
    assign format_curv  = tail_context.curv;
    assign format_z0    = tail_context.z0;

endmodule
