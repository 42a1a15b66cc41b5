// Refit passes and coefficient tables

module mrf_refit_chain #(
    parameter int N_PASSES = 3
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               score_mask_valid,
    input  logic               score_mask_no_data,
    input  logic [5:0]         score_mask_hits,
    input  logic signed [15:0] score_mask_residual [6],

    input  logic signed [9:0]  refit_k [6],
    input  logic [15:0]        refit_threshold,
    input  logic [2:0]         refit_min_hits,

    input  logic [1:0]         coef_write,
    input  logic [5:0]         coef_write_address,
    input  logic [255:0]       coef_write_data,

    output logic               refit_valid,
    output logic [5:0]         refit_fit_mask,
    output logic signed [15:0] refit_dphi0,
    output logic signed [15:0] refit_dcurv,
    output logic [23:0]        refit_qmax,
    output logic               refit_no_data,
    output logic [5:0]         refit_hit_mask
);

    // Collect the outputs of each pass
    logic               pass_valid [1:N_PASSES];
    logic [5:0]         pass_next_mask [1:N_PASSES];
    logic [5:0]         pass_fit_mask [1:N_PASSES];
    logic signed [15:0] pass_dphi0 [1:N_PASSES];
    logic signed [15:0] pass_dcurv [1:N_PASSES];
    logic [23:0]        pass_qmax [1:N_PASSES];
    logic [5:0][15:0]   pass_residual [1:N_PASSES];
    logic [5:0][9:0]    pass_k [1:N_PASSES];
    logic [15:0]        pass_threshold [1:N_PASSES];
    logic [2:0]         pass_min_hits [1:N_PASSES];
    logic               pass_no_data [1:N_PASSES];
    logic [5:0]         pass_hit_mask [1:N_PASSES];

    // Route the reads of passes 1 and 3 to table 0 and of passes 2 and 4 to table 1
    logic [1:0] table0_read;
    logic [5:0] table0_address [2];
    logic [1:0] table1_read;
    logic [5:0] table1_address [2];

    assign table0_read[0] = score_mask_valid;
    assign table0_address[0] = score_mask_hits;
    assign table1_read[0] = pass_valid[1];
    assign table1_address[0] = pass_next_mask[1];

    if (N_PASSES >= 3) begin : table0_second
        assign table0_read[1] = pass_valid[2];
        assign table0_address[1] = pass_next_mask[2];
    end else begin : table0_second
        assign table0_read[1] = 1'b0;
        assign table0_address[1] = 6'd0;
    end

    if (N_PASSES == 4) begin : table1_second
        assign table1_read[1] = pass_valid[3];
        assign table1_address[1] = pass_next_mask[3];
    end else begin : table1_second
        assign table1_read[1] = 1'b0;
        assign table1_address[1] = 6'd0;
    end

    // Place the coefficient tables
    logic [191:0] table0_word;
    logic [191:0] table1_word;

    mrf_coef_table table0 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (table0_read),
        .read_address  (table0_address),
        .write_enable  (coef_write[0]),
        .write_address (coef_write_address),
        .write_data    (coef_write_data),
        .read_data     (table0_word)
    );

    mrf_coef_table table1 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (table1_read),
        .read_address  (table1_address),
        .write_enable  (coef_write[1]),
        .write_address (coef_write_address),
        .write_data    (coef_write_data),
        .read_data     (table1_word)
    );

    // Pack the residuals and deflection coefficients of the candidate
    logic [5:0][15:0] first_residual;
    logic [5:0][9:0]  first_k;

    always_comb begin
        for (int layer = 0; layer < 6; layer++) begin
            first_residual[layer] = score_mask_residual[layer];
            first_k[layer] = refit_k[layer];
        end
    end

    // Fit the hit mask of the scoring stage in pass 1
    mrf_refit_pass #(
        .STAGES (8)
    ) refit1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .in_valid      (score_mask_valid),
        .in_mask       (score_mask_hits),
        .in_residual   (first_residual),
        .in_k          (first_k),
        .in_threshold  (refit_threshold),
        .in_min_hits   (refit_min_hits),
        .in_no_data    (score_mask_no_data),
        .in_hit_mask   (score_mask_hits),
        .table_word    (table0_word),
        .out_valid     (pass_valid[1]),
        .out_next_mask (pass_next_mask[1]),
        .out_fit_mask  (pass_fit_mask[1]),
        .out_dphi0     (pass_dphi0[1]),
        .out_dcurv     (pass_dcurv[1]),
        .out_qmax      (pass_qmax[1]),
        .out_residual  (pass_residual[1]),
        .out_k         (pass_k[1]),
        .out_threshold (pass_threshold[1]),
        .out_min_hits  (pass_min_hits[1]),
        .out_no_data   (pass_no_data[1]),
        .out_hit_mask  (pass_hit_mask[1])
    );

    // Give pass 2 nine cycles when pass 3 follows, so that passes 1 and 3 read table 0 in cycles of
    // opposite parity.
    mrf_refit_pass #(
        .STAGES (N_PASSES >= 3 ? 9 : 8)
    ) refit2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .in_valid      (pass_valid[1]),
        .in_mask       (pass_next_mask[1]),
        .in_residual   (pass_residual[1]),
        .in_k          (pass_k[1]),
        .in_threshold  (pass_threshold[1]),
        .in_min_hits   (pass_min_hits[1]),
        .in_no_data    (pass_no_data[1]),
        .in_hit_mask   (pass_hit_mask[1]),
        .table_word    (table1_word),
        .out_valid     (pass_valid[2]),
        .out_next_mask (pass_next_mask[2]),
        .out_fit_mask  (pass_fit_mask[2]),
        .out_dphi0     (pass_dphi0[2]),
        .out_dcurv     (pass_dcurv[2]),
        .out_qmax      (pass_qmax[2]),
        .out_residual  (pass_residual[2]),
        .out_k         (pass_k[2]),
        .out_threshold (pass_threshold[2]),
        .out_min_hits  (pass_min_hits[2]),
        .out_no_data   (pass_no_data[2]),
        .out_hit_mask  (pass_hit_mask[2])
    );

    if (N_PASSES >= 3) begin : pass3
        mrf_refit_pass #(
            .STAGES (8)
        ) refit3 (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .in_valid      (pass_valid[2]),
            .in_mask       (pass_next_mask[2]),
            .in_residual   (pass_residual[2]),
            .in_k          (pass_k[2]),
            .in_threshold  (pass_threshold[2]),
            .in_min_hits   (pass_min_hits[2]),
            .in_no_data    (pass_no_data[2]),
            .in_hit_mask   (pass_hit_mask[2]),
            .table_word    (table0_word),
            .out_valid     (pass_valid[3]),
            .out_next_mask (pass_next_mask[3]),
            .out_fit_mask  (pass_fit_mask[3]),
            .out_dphi0     (pass_dphi0[3]),
            .out_dcurv     (pass_dcurv[3]),
            .out_qmax      (pass_qmax[3]),
            .out_residual  (pass_residual[3]),
            .out_k         (pass_k[3]),
            .out_threshold (pass_threshold[3]),
            .out_min_hits  (pass_min_hits[3]),
            .out_no_data   (pass_no_data[3]),
            .out_hit_mask  (pass_hit_mask[3])
        );
    end

    if (N_PASSES == 4) begin : pass4
        mrf_refit_pass #(
            .STAGES (8)
        ) refit4 (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .in_valid      (pass_valid[3]),
            .in_mask       (pass_next_mask[3]),
            .in_residual   (pass_residual[3]),
            .in_k          (pass_k[3]),
            .in_threshold  (pass_threshold[3]),
            .in_min_hits   (pass_min_hits[3]),
            .in_no_data    (pass_no_data[3]),
            .in_hit_mask   (pass_hit_mask[3]),
            .table_word    (table1_word),
            .out_valid     (pass_valid[4]),
            .out_next_mask (pass_next_mask[4]),
            .out_fit_mask  (pass_fit_mask[4]),
            .out_dphi0     (pass_dphi0[4]),
            .out_dcurv     (pass_dcurv[4]),
            .out_qmax      (pass_qmax[4]),
            .out_residual  (pass_residual[4]),
            .out_k         (pass_k[4]),
            .out_threshold (pass_threshold[4]),
            .out_min_hits  (pass_min_hits[4]),
            .out_no_data   (pass_no_data[4]),
            .out_hit_mask  (pass_hit_mask[4])
        );
    end

    // Return the result of the last pass
    assign refit_valid = pass_valid[N_PASSES];
    assign refit_fit_mask = pass_fit_mask[N_PASSES];
    assign refit_dphi0 = pass_dphi0[N_PASSES];
    assign refit_dcurv = pass_dcurv[N_PASSES];
    assign refit_qmax = pass_qmax[N_PASSES];
    assign refit_no_data = pass_no_data[N_PASSES];
    assign refit_hit_mask = pass_hit_mask[N_PASSES];

endmodule
