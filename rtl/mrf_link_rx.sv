// Candidate link receiver

module mrf_link_rx #(
    parameter int N_PASSES = 3
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               cand_valid,
    input  logic [63:0]        cand_data,
    output logic               mon_link_error,

    output logic               link_decode_valid,
    output logic [2:0]         link_decode_event,
    output logic [6:0]         link_decode_eta,
    output logic [11:0]        link_decode_track,
    output logic [12:0]        link_decode_phi0,
    output logic signed [12:0] link_decode_curv,
    output logic signed [13:0] link_decode_z0,

    output logic               ftable_write,
    output logic [6:0]         ftable_write_address,
    output logic [63:0]        ftable_write_data,

    output logic               config_write,
    output logic [6:0]         config_write_address,
    output logic [15:0]        config_write_data,

    output logic [1:0]         coef_write,
    output logic [5:0]         coef_write_address,
    output logic [255:0]       coef_write_data
);

    localparam logic [1:0] TYPE_CANDIDATE = 2'd0;
    localparam logic [1:0] TYPE_HEADER    = 2'd1;
    localparam logic [1:0] TYPE_DATA      = 2'd2;
    localparam logic [1:0] TYPE_RESERVED  = 2'd3;

    localparam logic [1:0] TARGET_FIELD  = 2'd0;
    localparam logic [1:0] TARGET_COEF0  = 2'd1;
    localparam logic [1:0] TARGET_COEF1  = 2'd2;
    localparam logic [1:0] TARGET_CONFIG = 2'd3;

    // A table that two passes read takes the guard
    localparam logic COEF0_SHARED = (N_PASSES >= 3);
    localparam logic COEF1_SHARED = (N_PASSES >= 4);

    // Port registers
    logic        link_port_clk;
    logic        link_port_valid;
    logic [63:0] link_port_data;

    mrf_clock_gate u_link_port_gate (
        .clk       (clk),
        .enable    (cand_valid),
        .scan_en   (scan_en),
        .gated_clk (link_port_clk)
    );

    always_ff @(posedge clk) begin
        link_port_valid <= cand_valid;
    end

    always_ff @(posedge link_port_clk) begin
        link_port_data <= cand_data;
    end

    // Beat fields
    logic [1:0]  beat_type;
    logic [1:0]  header_target;
    logic [6:0]  header_address;
    logic [31:0] payload;

    assign beat_type      = link_port_data[63:62];
    assign header_target  = link_port_data[61:60];
    assign header_address = link_port_data[59:53];
    assign payload        = link_port_data[31:0];

    // Receiver state
    logic         link_decode_grid_started;
    logic         link_decode_slot_odd;
    logic [7:0]   link_decode_history;
    logic         link_decode_packet_open;
    logic [1:0]   link_decode_packet_target;
    logic [2:0]   link_decode_packet_count;
    logic [6:0]   link_decode_packet_address;
    logic [255:0] link_decode_packet_word;
    logic         link_decode_error;

    // Classify the beat
    logic       on_grid;
    logic       grid_beat;
    logic       candidate_beat;
    logic       header_beat;
    logic       data_beat;
    logic [2:0] last_count;
    logic       last_beat;
    logic       target_shared;
    logic       guard_drop;
    logic       packet_done;
    logic       beat_error;

    assign on_grid        = ~link_decode_slot_odd;
    assign grid_beat      = link_port_valid & on_grid;
    assign candidate_beat = grid_beat & (beat_type == TYPE_CANDIDATE);
    assign header_beat    = grid_beat & (beat_type == TYPE_HEADER);
    assign data_beat      = grid_beat & (beat_type == TYPE_DATA) & link_decode_packet_open;

    always_comb begin
        case (link_decode_packet_target)
            TARGET_FIELD:  last_count = 3'd1;
            TARGET_CONFIG: last_count = 3'd0;
            default:       last_count = 3'd7;
        endcase
    end

    assign last_beat     = data_beat & (link_decode_packet_count == last_count);
    assign target_shared = ((link_decode_packet_target == TARGET_COEF0) & COEF0_SHARED)
                         | ((link_decode_packet_target == TARGET_COEF1) & COEF1_SHARED);
    assign guard_drop    = last_beat & target_shared & (|link_decode_history);
    assign packet_done   = last_beat & ~guard_drop;

    assign beat_error = link_port_valid
                      & (~on_grid
                         | (beat_type == TYPE_RESERVED)
                         | ((beat_type == TYPE_DATA) & ~link_decode_packet_open)
                         | ((beat_type == TYPE_HEADER) & link_decode_packet_open)
                         | guard_drop);

    // Track the slot grid, the candidate history and the open packet
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_decode_grid_started  <= 1'b0;
            link_decode_slot_odd      <= 1'b0;
            link_decode_history       <= '0;
            link_decode_packet_open   <= 1'b0;
            link_decode_packet_target <= TARGET_FIELD;
            link_decode_packet_count  <= '0;
            link_decode_valid         <= 1'b0;
            link_decode_error         <= 1'b0;
        end else begin
            if (link_port_valid | link_decode_grid_started) begin
                link_decode_grid_started <= 1'b1;
                link_decode_slot_odd     <= ~link_decode_slot_odd;
            end

            if (on_grid)
                link_decode_history <= {link_decode_history[6:0], candidate_beat};

            if (header_beat) begin
                link_decode_packet_open   <= 1'b1;
                link_decode_packet_target <= header_target;
                link_decode_packet_count  <= '0;
            end else if (data_beat) begin
                if (last_beat)
                    link_decode_packet_open <= 1'b0;
                else
                    link_decode_packet_count <= link_decode_packet_count + 3'd1;
            end

            link_decode_valid <= candidate_beat;
            link_decode_error <= beat_error;
        end
    end

    assign mon_link_error = link_decode_error;

    // Decode registers, loaded by every beat on the grid
    logic link_decode_clk;

    mrf_clock_gate u_link_decode_gate (
        .clk       (clk),
        .enable    (grid_beat),
        .scan_en   (scan_en),
        .gated_clk (link_decode_clk)
    );

    always_ff @(posedge link_decode_clk) begin
        link_decode_event <= link_port_data[61:59];
        link_decode_eta   <= link_port_data[58:52];
        link_decode_track <= link_port_data[51:40];
        link_decode_phi0  <= link_port_data[39:27];
        link_decode_curv  <= link_port_data[26:14];
        link_decode_z0    <= link_port_data[13:0];

        if (header_beat)
            link_decode_packet_address <= header_address;

        // Shift payloads in from the top, so beat i ends in bits 32i+31:32i
        if (data_beat)
            link_decode_packet_word <= {payload, link_decode_packet_word[255:32]};
    end

    // Issue the write commands of a finished packet
    logic link_decode_ftable_write;
    logic link_decode_config_write;
    logic link_decode_coef0_write;
    logic link_decode_coef1_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_decode_ftable_write <= 1'b0;
            link_decode_config_write <= 1'b0;
            link_decode_coef0_write  <= 1'b0;
            link_decode_coef1_write  <= 1'b0;
        end else begin
            link_decode_ftable_write <= packet_done & (link_decode_packet_target == TARGET_FIELD);
            link_decode_config_write <= packet_done & (link_decode_packet_target == TARGET_CONFIG);
            link_decode_coef0_write  <= packet_done & (link_decode_packet_target == TARGET_COEF0);
            link_decode_coef1_write  <= packet_done & (link_decode_packet_target == TARGET_COEF1);
        end
    end

    // Field table, written at the end of b+2
    assign ftable_write         = link_decode_ftable_write;
    assign ftable_write_address = link_decode_packet_address;
    assign ftable_write_data    = link_decode_packet_word[255:192];

    // Configuration register strobe, b+2 to b+7
    logic ftable_read_config_write;
    logic ftable_word_config_write;
    logic extrap_product_config_write;
    logic extrap_predict_config_write;
    logic bank_check_config_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ftable_read_config_write    <= 1'b0;
            ftable_word_config_write    <= 1'b0;
            extrap_product_config_write <= 1'b0;
            extrap_predict_config_write <= 1'b0;
            bank_check_config_write     <= 1'b0;
        end else begin
            ftable_read_config_write    <= link_decode_config_write;
            ftable_word_config_write    <= ftable_read_config_write;
            extrap_product_config_write <= ftable_word_config_write;
            extrap_predict_config_write <= extrap_product_config_write;
            bank_check_config_write     <= extrap_predict_config_write;
        end
    end

    // Configuration register address and value. The first copy is taken
    // in b+2 and held until b+6, because the next register packet can
    // finish four cycles later and refill the packet word from b+6.
    logic        ftable_read_config_clk;
    logic [6:0]  ftable_read_config_address;
    logic [15:0] ftable_read_config_data;
    logic        bank_check_config_clk;
    logic [6:0]  bank_check_config_address;
    logic [15:0] bank_check_config_data;

    mrf_clock_gate u_ftable_read_config_gate (
        .clk       (clk),
        .enable    (link_decode_config_write),
        .scan_en   (scan_en),
        .gated_clk (ftable_read_config_clk)
    );

    always_ff @(posedge ftable_read_config_clk) begin
        ftable_read_config_address <= link_decode_packet_address;
        ftable_read_config_data    <= link_decode_packet_word[239:224];
    end

    mrf_clock_gate u_bank_check_config_gate (
        .clk       (clk),
        .enable    (extrap_predict_config_write),
        .scan_en   (scan_en),
        .gated_clk (bank_check_config_clk)
    );

    always_ff @(posedge bank_check_config_clk) begin
        bank_check_config_address <= ftable_read_config_address;
        bank_check_config_data    <= ftable_read_config_data;
    end

    assign config_write         = bank_check_config_write;
    assign config_write_address = bank_check_config_address;
    assign config_write_data    = bank_check_config_data;

    // Coefficient table strobes, b+11 for table 0 and b+19 for table 1
    logic ftable_read_coef0_write;
    logic ftable_word_coef0_write;
    logic extrap_product_coef0_write;
    logic extrap_predict_coef0_write;
    logic bank_check_coef0_write;
    logic score_word0_coef0_write;
    logic score_word1_coef0_write;
    logic score_best_coef0_write;
    logic score_mask_coef0_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ftable_read_coef0_write    <= 1'b0;
            ftable_word_coef0_write    <= 1'b0;
            extrap_product_coef0_write <= 1'b0;
            extrap_predict_coef0_write <= 1'b0;
            bank_check_coef0_write     <= 1'b0;
            score_word0_coef0_write    <= 1'b0;
            score_word1_coef0_write    <= 1'b0;
            score_best_coef0_write     <= 1'b0;
            score_mask_coef0_write     <= 1'b0;
        end else begin
            ftable_read_coef0_write    <= link_decode_coef0_write;
            ftable_word_coef0_write    <= ftable_read_coef0_write;
            extrap_product_coef0_write <= ftable_word_coef0_write;
            extrap_predict_coef0_write <= extrap_product_coef0_write;
            bank_check_coef0_write     <= extrap_predict_coef0_write;
            score_word0_coef0_write    <= bank_check_coef0_write;
            score_word1_coef0_write    <= score_word0_coef0_write;
            score_best_coef0_write     <= score_word1_coef0_write;
            score_mask_coef0_write     <= score_best_coef0_write;
        end
    end

    logic ftable_read_coef1_write;
    logic ftable_word_coef1_write;
    logic extrap_product_coef1_write;
    logic extrap_predict_coef1_write;
    logic bank_check_coef1_write;
    logic score_word0_coef1_write;
    logic score_word1_coef1_write;
    logic score_best_coef1_write;
    logic score_mask_coef1_write;
    logic refit1_s1_coef1_write;
    logic refit1_s2_coef1_write;
    logic refit1_s3_coef1_write;
    logic refit1_s4_coef1_write;
    logic refit1_s5_coef1_write;
    logic refit1_s6_coef1_write;
    logic refit1_s7_coef1_write;
    logic refit1_s8_coef1_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ftable_read_coef1_write    <= 1'b0;
            ftable_word_coef1_write    <= 1'b0;
            extrap_product_coef1_write <= 1'b0;
            extrap_predict_coef1_write <= 1'b0;
            bank_check_coef1_write     <= 1'b0;
            score_word0_coef1_write    <= 1'b0;
            score_word1_coef1_write    <= 1'b0;
            score_best_coef1_write     <= 1'b0;
            score_mask_coef1_write     <= 1'b0;
            refit1_s1_coef1_write      <= 1'b0;
            refit1_s2_coef1_write      <= 1'b0;
            refit1_s3_coef1_write      <= 1'b0;
            refit1_s4_coef1_write      <= 1'b0;
            refit1_s5_coef1_write      <= 1'b0;
            refit1_s6_coef1_write      <= 1'b0;
            refit1_s7_coef1_write      <= 1'b0;
            refit1_s8_coef1_write      <= 1'b0;
        end else begin
            ftable_read_coef1_write    <= link_decode_coef1_write;
            ftable_word_coef1_write    <= ftable_read_coef1_write;
            extrap_product_coef1_write <= ftable_word_coef1_write;
            extrap_predict_coef1_write <= extrap_product_coef1_write;
            bank_check_coef1_write     <= extrap_predict_coef1_write;
            score_word0_coef1_write    <= bank_check_coef1_write;
            score_word1_coef1_write    <= score_word0_coef1_write;
            score_best_coef1_write     <= score_word1_coef1_write;
            score_mask_coef1_write     <= score_best_coef1_write;
            refit1_s1_coef1_write      <= score_mask_coef1_write;
            refit1_s2_coef1_write      <= refit1_s1_coef1_write;
            refit1_s3_coef1_write      <= refit1_s2_coef1_write;
            refit1_s4_coef1_write      <= refit1_s3_coef1_write;
            refit1_s5_coef1_write      <= refit1_s4_coef1_write;
            refit1_s6_coef1_write      <= refit1_s5_coef1_write;
            refit1_s7_coef1_write      <= refit1_s6_coef1_write;
            refit1_s8_coef1_write      <= refit1_s7_coef1_write;
        end
    end

    // Pending coefficient words, one per table. Each is loaded in b+2 and
    // held to its strobe. Two packets finish at least 18 cycles apart, so
    // the next load of a table's word comes after the table-1 write at b+19.
    logic         score_mask_coef_clk;
    logic [5:0]   score_mask_coef_address;
    logic [255:0] score_mask_coef_word;
    logic         refit1_s8_coef_clk;
    logic [5:0]   refit1_s8_coef_address;
    logic [255:0] refit1_s8_coef_word;

    mrf_clock_gate u_score_mask_coef_gate (
        .clk       (clk),
        .enable    (link_decode_coef0_write),
        .scan_en   (scan_en),
        .gated_clk (score_mask_coef_clk)
    );

    always_ff @(posedge score_mask_coef_clk) begin
        score_mask_coef_address <= link_decode_packet_address[5:0];
        score_mask_coef_word    <= link_decode_packet_word;
    end

    mrf_clock_gate u_refit1_s8_coef_gate (
        .clk       (clk),
        .enable    (link_decode_coef1_write),
        .scan_en   (scan_en),
        .gated_clk (refit1_s8_coef_clk)
    );

    always_ff @(posedge refit1_s8_coef_clk) begin
        refit1_s8_coef_address <= link_decode_packet_address[5:0];
        refit1_s8_coef_word    <= link_decode_packet_word;
    end

    // Put the word of the strobed table on the shared bus
    assign coef_write         = {refit1_s8_coef1_write, score_mask_coef0_write};
    assign coef_write_address = refit1_s8_coef1_write ? refit1_s8_coef_address : score_mask_coef_address;
    assign coef_write_data    = refit1_s8_coef1_write ? refit1_s8_coef_word : score_mask_coef_word;

endmodule
