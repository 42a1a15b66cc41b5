// Road unit

module mrf_road (
    input  logic               clk,
    input  logic               writer_rst_n,
    input  logic               road_rst_n,
    input  logic               scan_en,

    input  logic [7:0]         stub_valid,
    input  logic [255:0]       stub_data,
    input  logic               stub_sof,
    input  logic [2:0]         stub_event,
    output logic [5:0]         mon_stub_drop,

    input  logic               extrap_predict_valid,
    input  logic [2:0]         extrap_predict_event,
    input  logic signed [15:0] extrap_predict_phi [6],
    input  logic signed [15:0] extrap_predict_z [6],
    input  logic [4:0]         extrap_predict_bin [6],

    input  logic [11:0]        phi_window [6],
    input  logic [11:0]        z_window [6],
    input  logic [6:0]         edge_window,

    output logic               score_mask_valid,
    output logic               score_mask_no_data,
    output logic [5:0]         score_mask_hits,
    output logic signed [15:0] score_mask_residual [6]
);

    localparam int LAYERS = 6;

    // Write the stubs
    logic        write_enable [LAYERS];
    logic [6:0]  write_address [LAYERS];
    logic        write_odd [LAYERS];
    logic [31:0] write_stub [LAYERS];
    logic [2:0]  count_value [LAYERS];
    logic [2:0]  half_event [2];
    logic        half_complete [2];

    mrf_stub_writer u_writer (
        .clk           (clk),
        .rst_n         (writer_rst_n),
        .scan_en       (scan_en),
        .stub_valid    (stub_valid),
        .stub_data     (stub_data),
        .stub_sof      (stub_sof),
        .stub_event    (stub_event),
        .edge_window   (edge_window),
        .mon_stub_drop (mon_stub_drop),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_odd     (write_odd),
        .write_stub    (write_stub),
        .count_half    (extrap_predict_event[0]),
        .count_bin     (extrap_predict_bin),
        .count_value   (count_value),
        .half_event    (half_event),
        .half_complete (half_complete)
    );

    // Gate each stage on the candidate of the stage before
    logic bank_check_valid;
    logic score_word0_valid;
    logic score_word1_valid;
    logic score_best_valid;
    logic check_clk;
    logic word0_clk;
    logic word1_clk;
    logic best_clk;
    logic mask_clk;

    mrf_clock_gate u_check_gate (
        .clk       (clk),
        .enable    (extrap_predict_valid),
        .scan_en   (scan_en),
        .gated_clk (check_clk)
    );

    mrf_clock_gate u_word0_gate (
        .clk       (clk),
        .enable    (bank_check_valid),
        .scan_en   (scan_en),
        .gated_clk (word0_clk)
    );

    mrf_clock_gate u_word1_gate (
        .clk       (clk),
        .enable    (score_word0_valid),
        .scan_en   (scan_en),
        .gated_clk (word1_clk)
    );

    mrf_clock_gate u_best_gate (
        .clk       (clk),
        .enable    (score_word1_valid),
        .scan_en   (scan_en),
        .gated_clk (best_clk)
    );

    mrf_clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (score_best_valid),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
    );

    // Move the valid bit along the stages
    always_ff @(posedge clk) begin
        if (!road_rst_n) begin
            bank_check_valid  <= 1'b0;
            score_word0_valid <= 1'b0;
            score_word1_valid <= 1'b0;
            score_best_valid  <= 1'b0;
            score_mask_valid  <= 1'b0;
        end else begin
            bank_check_valid  <= extrap_predict_valid;
            score_word0_valid <= bank_check_valid;
            score_word1_valid <= score_word0_valid;
            score_best_valid  <= score_word1_valid;
            score_mask_valid  <= score_best_valid;
        end
    end

    // Check the event of the half and turn each count into valid slots
    logic       candidate_half;
    logic       data_ready;
    logic [3:0] slot_ready [LAYERS];

    assign candidate_half = extrap_predict_event[0];
    assign data_ready     = half_complete[candidate_half] & (half_event[candidate_half] == extrap_predict_event);

    always_comb begin
        for (int layer = 0; layer < LAYERS; layer++) begin
            for (int slot = 0; slot < 4; slot++) begin
                slot_ready[layer][slot] = data_ready & (count_value[layer] > 3'(slot));
            end
        end
    end

    // Bound each window around the prediction
    // The windows are sampled here in cycle c+6, a cycle before the scoring needs them.
    // A window write lands at the end of cycle b+7 of an empty slot, never at the end
    // of a candidate's cycle c+6, so the value equals that of cycles c+7 and c+8.
    // The 17-bit bounds hold every 16-bit prediction, and dz needs no saturation
    // because a 12-bit window lies far below the saturation point.
    logic signed [16:0] phi_low [LAYERS];
    logic signed [16:0] phi_high [LAYERS];
    logic signed [16:0] z_low [LAYERS];
    logic signed [16:0] z_high [LAYERS];

    always_comb begin
        for (int layer = 0; layer < LAYERS; layer++) begin
            phi_low[layer]  = 17'(extrap_predict_phi[layer]) - 17'(phi_window[layer]);
            phi_high[layer] = 17'(extrap_predict_phi[layer]) + 17'(phi_window[layer]);
            z_low[layer]    = 17'(extrap_predict_z[layer]) - 17'(z_window[layer]);
            z_high[layer]   = 17'(extrap_predict_z[layer]) + 17'(z_window[layer]);
        end
    end

    // Register the bank check stage
    logic                bank_check_no_data;
    logic                bank_check_half;
    logic [4:0]          bank_check_bin [LAYERS];
    logic [12:0]         bank_check_phi [LAYERS];
    logic [12:0]         bank_check_z [LAYERS];
    logic signed [16:0]  bank_check_phi_low [LAYERS];
    logic signed [16:0]  bank_check_phi_high [LAYERS];
    logic signed [16:0]  bank_check_z_low [LAYERS];
    logic signed [16:0]  bank_check_z_high [LAYERS];
    logic [3:0]          bank_check_slots [LAYERS];

    always_ff @(posedge check_clk) begin
        bank_check_no_data <= ~data_ready;
        bank_check_half    <= candidate_half;
        for (int layer = 0; layer < LAYERS; layer++) begin
            bank_check_bin[layer]      <= extrap_predict_bin[layer];
            bank_check_phi[layer]      <= extrap_predict_phi[layer][12:0];
            bank_check_z[layer]        <= extrap_predict_z[layer][12:0];
            bank_check_phi_low[layer]  <= phi_low[layer];
            bank_check_phi_high[layer] <= phi_high[layer];
            bank_check_z_low[layer]    <= z_low[layer];
            bank_check_z_high[layer]   <= z_high[layer];
            bank_check_slots[layer]    <= slot_ready[layer];
        end
    end

    // Read, score and select each layer
    for (genvar layer = 0; layer < LAYERS; layer++) begin : layer_road
        // The layer fields of the stored stubs are never read back
        /* verilator lint_off UNUSEDSIGNAL */
        logic [63:0] read_data;
        /* verilator lint_on UNUSEDSIGNAL */

        mrf_stub_bank u_bank (
            .clk           (clk),
            .scan_en       (scan_en),
            .write_enable  (write_enable[layer]),
            .write_address (write_address[layer]),
            .write_odd     (write_odd[layer]),
            .write_stub    (write_stub[layer]),
            .word0_read    (extrap_predict_valid),
            .word0_half    (candidate_half),
            .word0_bin     (extrap_predict_bin[layer]),
            .word1_read    (bank_check_valid),
            .word1_half    (bank_check_half),
            .word1_bin     (bank_check_bin[layer]),
            .read_data     (read_data)
        );

        // Use slots 0 and 1 while word 0 is on the bank output and slots 2 and 3 after it
        logic               lane_hit [2];
        logic signed [12:0] lane_dphi [2];
        logic signed [12:0] lane_dz [2];

        for (genvar lane = 0; lane < 2; lane++) begin : lane_score_unit
            logic lane_slot_valid;

            assign lane_slot_valid = bank_check_valid ? bank_check_slots[layer][lane] : bank_check_slots[layer][2+lane];

            mrf_score_lane u_lane (
                .stub       (read_data[32*lane +: 29]),
                .slot_valid (lane_slot_valid),
                .phi_low    (bank_check_phi_low[layer]),
                .phi_high   (bank_check_phi_high[layer]),
                .z_low      (bank_check_z_low[layer]),
                .z_high     (bank_check_z_high[layer]),
                .phi_pred   (bank_check_phi[layer]),
                .z_pred     (bank_check_z[layer]),
                .hit        (lane_hit[lane]),
                .dphi       (lane_dphi[lane]),
                .dz         (lane_dz[lane])
            );
        end

        // Register the window test and the residuals of each word
        // The scores are formed in the next stage, so this cycle holds only the
        // bank read and one compare.
        logic               score_word0_hit [2];
        logic signed [12:0] score_word0_dphi [2];
        logic signed [12:0] score_word0_dz [2];
        logic               score_word1_hit [2];
        logic signed [12:0] score_word1_dphi [2];
        logic signed [12:0] score_word1_dz [2];

        always_ff @(posedge word0_clk) begin
            for (int lane = 0; lane < 2; lane++) begin
                score_word0_hit[lane]  <= lane_hit[lane];
                score_word0_dphi[lane] <= lane_dphi[lane];
                score_word0_dz[lane]   <= lane_dz[lane];
            end
        end

        always_ff @(posedge word1_clk) begin
            for (int lane = 0; lane < 2; lane++) begin
                score_word1_hit[lane]  <= lane_hit[lane];
                score_word1_dphi[lane] <= lane_dphi[lane];
                score_word1_dz[lane]   <= lane_dz[lane];
            end
        end

        // Select the best of the four slots
        logic               score_mask_hit;
        logic signed [12:0] score_mask_dphi;
        logic signed [12:0] slot_dphi [4];
        logic signed [12:0] slot_dz [4];

        assign slot_dphi[0] = score_word0_dphi[0];
        assign slot_dphi[1] = score_word0_dphi[1];
        assign slot_dphi[2] = score_word1_dphi[0];
        assign slot_dphi[3] = score_word1_dphi[1];
        assign slot_dz[0]   = score_word0_dz[0];
        assign slot_dz[1]   = score_word0_dz[1];
        assign slot_dz[2]   = score_word1_dz[0];
        assign slot_dz[3]   = score_word1_dz[1];

        mrf_layer_select u_select (
            .best_clk            (best_clk),
            .mask_clk            (mask_clk),
            .slot_hit            ({score_word1_hit[1], score_word1_hit[0], score_word0_hit[1], score_word0_hit[0]}),
            .slot_dphi           (slot_dphi),
            .slot_dz             (slot_dz),
            .score_mask_hit      (score_mask_hit),
            .score_mask_residual (score_mask_dphi)
        );

        assign score_mask_hits[layer]     = score_mask_hit;
        assign score_mask_residual[layer] = 16'(score_mask_dphi);
    end

    // Carry the no-data flag to the mask stage
    logic score_word1_no_data;
    logic score_best_no_data;

    always_ff @(posedge word1_clk) begin
        score_word1_no_data <= bank_check_no_data;
    end

    always_ff @(posedge best_clk) begin
        score_best_no_data <= score_word1_no_data;
    end

    always_ff @(posedge mask_clk) begin
        score_mask_no_data <= score_best_no_data;
    end

endmodule
