// Muon momentum refinement engine

module mrf_engine #(
    parameter int N_PASSES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // Read only by the chains that are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]   stub_valid,
    input  logic [255:0] stub_data,
    input  logic         stub_sof,
    input  logic [2:0]   stub_event,
    input  logic         cand_valid,
    input  logic [63:0]  cand_data,
    output logic [5:0]   mon_stub_drop,
    output logic         mon_link_error,
    input  logic [383:0] pt_in,
    output logic [383:0] pt_out,
    output logic         rc_valid,
    output logic [95:0]  rc_data,
    output logic [15:0]  scan_out
);

    assign scan_out = '0;

    // Reset distribution
    logic rst_link_n;
    logic rst_writer_n;
    logic rst_road_n;
    logic rst_refit_n;
    logic rst_output_n;

    mrf_reset_tree u_reset_tree (
        .clk          (clk),
        .rst_n        (rst_n),
        .rst_link_n   (rst_link_n),
        .rst_writer_n (rst_writer_n),
        .rst_road_n   (rst_road_n),
        .rst_refit_n  (rst_refit_n),
        .rst_output_n (rst_output_n)
    );

    // Link receiver
    logic               link_decode_valid;
    logic [2:0]         link_decode_event;
    logic [6:0]         link_decode_eta;
    logic [11:0]        link_decode_track;
    logic [12:0]        link_decode_phi0;
    logic signed [12:0] link_decode_curv;
    logic signed [13:0] link_decode_z0;
    logic               ftable_write;
    logic [6:0]         ftable_write_address;
    logic [63:0]        ftable_write_data;
    logic               config_write;
    logic [6:0]         config_write_address;
    logic [15:0]        config_write_data;
    logic [1:0]         coef_write;
    logic [5:0]         coef_write_address;
    logic [255:0]       coef_write_data;

    mrf_link_rx #(
        .N_PASSES (N_PASSES)
    ) u_link_rx (
        .clk                  (clk),
        .rst_n                (rst_link_n),
        .scan_en              (scan_en),
        .cand_valid           (cand_valid),
        .cand_data            (cand_data),
        .mon_link_error       (mon_link_error),
        .link_decode_valid    (link_decode_valid),
        .link_decode_event    (link_decode_event),
        .link_decode_eta      (link_decode_eta),
        .link_decode_track    (link_decode_track),
        .link_decode_phi0     (link_decode_phi0),
        .link_decode_curv     (link_decode_curv),
        .link_decode_z0       (link_decode_z0),
        .ftable_write         (ftable_write),
        .ftable_write_address (ftable_write_address),
        .ftable_write_data    (ftable_write_data),
        .config_write         (config_write),
        .config_write_address (config_write_address),
        .config_write_data    (config_write_data),
        .coef_write           (coef_write),
        .coef_write_address   (coef_write_address),
        .coef_write_data      (coef_write_data)
    );

    // Configuration registers
    logic [11:0] phi_window [6];
    logic [11:0] z_window [6];
    logic [15:0] config_refit_threshold;
    logic [2:0]  config_min_hits;
    logic [6:0]  edge_window;

    mrf_config_regs u_config_regs (
        .clk                  (clk),
        .rst_n                (rst_link_n),
        .config_write         (config_write),
        .config_write_address (config_write_address),
        .config_write_data    (config_write_data),
        .phi_window           (phi_window),
        .z_window             (z_window),
        .refit_threshold      (config_refit_threshold),
        .min_hits             (config_min_hits),
        .edge_window          (edge_window)
    );

    // Field table
    logic [63:0] ftable_read_data;

    mrf_field_table u_field_table (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (link_decode_valid),
        .read_address  (link_decode_eta),
        .write_enable  (ftable_write),
        .write_address (ftable_write_address),
        .write_data    (ftable_write_data),
        .read_data     (ftable_read_data)
    );

    // Extrapolation
    logic               extrap_predict_valid;
    logic [2:0]         extrap_predict_event;
    logic signed [15:0] extrap_predict_phi [6];
    logic signed [15:0] extrap_predict_z [6];
    logic [4:0]         extrap_predict_bin [6];
    logic [6:0]         extrap_predict_eta;
    logic [11:0]        extrap_predict_track;
    logic [12:0]        extrap_predict_phi0;
    logic signed [12:0] extrap_predict_curv;
    logic signed [13:0] extrap_predict_z0;
    logic signed [9:0]  extrap_predict_k [6];

    mrf_extrap u_extrap (
        .clk                  (clk),
        .rst_n                (rst_link_n),
        .scan_en              (scan_en),
        .link_decode_valid    (link_decode_valid),
        .link_decode_event    (link_decode_event),
        .link_decode_eta      (link_decode_eta),
        .link_decode_track    (link_decode_track),
        .link_decode_phi0     (link_decode_phi0),
        .link_decode_curv     (link_decode_curv),
        .link_decode_z0       (link_decode_z0),
        .ftable_read_data     (ftable_read_data),
        .extrap_predict_valid (extrap_predict_valid),
        .extrap_predict_event (extrap_predict_event),
        .extrap_predict_phi   (extrap_predict_phi),
        .extrap_predict_z     (extrap_predict_z),
        .extrap_predict_bin   (extrap_predict_bin),
        .extrap_predict_eta   (extrap_predict_eta),
        .extrap_predict_track (extrap_predict_track),
        .extrap_predict_phi0  (extrap_predict_phi0),
        .extrap_predict_curv  (extrap_predict_curv),
        .extrap_predict_z0    (extrap_predict_z0),
        .extrap_predict_k     (extrap_predict_k)
    );

    // Stub writer, stub banks and scoring
    logic               score_mask_valid;
    logic               score_mask_no_data;
    logic [5:0]         score_mask_hits;
    logic signed [15:0] score_mask_residual [6];

    mrf_road u_road (
        .clk                  (clk),
        .writer_rst_n         (rst_writer_n),
        .road_rst_n           (rst_road_n),
        .scan_en              (scan_en),
        .stub_valid           (stub_valid),
        .stub_data            (stub_data),
        .stub_sof             (stub_sof),
        .stub_event           (stub_event),
        .mon_stub_drop        (mon_stub_drop),
        .extrap_predict_valid (extrap_predict_valid),
        .extrap_predict_event (extrap_predict_event),
        .extrap_predict_phi   (extrap_predict_phi),
        .extrap_predict_z     (extrap_predict_z),
        .extrap_predict_bin   (extrap_predict_bin),
        .phi_window           (phi_window),
        .z_window             (z_window),
        .edge_window          (edge_window),
        .score_mask_valid     (score_mask_valid),
        .score_mask_no_data   (score_mask_no_data),
        .score_mask_hits      (score_mask_hits),
        .score_mask_residual  (score_mask_residual)
    );

    // Candidate context
    logic signed [9:0]  refit_k [6];
    logic [15:0]        refit_threshold;
    logic [2:0]         refit_min_hits;
    logic [2:0]         format_event;
    logic [6:0]         format_eta;
    logic [11:0]        format_track;
    logic [12:0]        format_phi0;
    logic signed [12:0] format_curv;
    logic signed [13:0] format_z0;

    mrf_context_delay #(
        .N_PASSES (N_PASSES)
    ) u_context_delay (
        .clk                    (clk),
        .rst_n                  (rst_refit_n),
        .scan_en                (scan_en),
        .extrap_predict_valid   (extrap_predict_valid),
        .extrap_predict_event   (extrap_predict_event),
        .extrap_predict_eta     (extrap_predict_eta),
        .extrap_predict_track   (extrap_predict_track),
        .extrap_predict_phi0    (extrap_predict_phi0),
        .extrap_predict_curv    (extrap_predict_curv),
        .extrap_predict_z0      (extrap_predict_z0),
        .extrap_predict_k       (extrap_predict_k),
        .config_refit_threshold (config_refit_threshold),
        .config_min_hits        (config_min_hits),
        .refit_k                (refit_k),
        .refit_threshold        (refit_threshold),
        .refit_min_hits         (refit_min_hits),
        .format_event           (format_event),
        .format_eta             (format_eta),
        .format_track           (format_track),
        .format_phi0            (format_phi0),
        .format_curv            (format_curv),
        .format_z0              (format_z0)
    );

    // Refit passes and coefficient tables
    logic               refit_valid;
    logic [5:0]         refit_fit_mask;
    logic signed [15:0] refit_dphi0;
    logic signed [15:0] refit_dcurv;
    logic [23:0]        refit_qmax;
    logic               refit_no_data;
    logic [5:0]         refit_hit_mask;

    mrf_refit_chain #(
        .N_PASSES (N_PASSES)
    ) u_refit_chain (
        .clk                 (clk),
        .rst_n               (rst_refit_n),
        .scan_en             (scan_en),
        .score_mask_valid    (score_mask_valid),
        .score_mask_no_data  (score_mask_no_data),
        .score_mask_hits     (score_mask_hits),
        .score_mask_residual (score_mask_residual),
        .refit_k             (refit_k),
        .refit_threshold     (refit_threshold),
        .refit_min_hits      (refit_min_hits),
        .coef_write          (coef_write),
        .coef_write_address  (coef_write_address),
        .coef_write_data     (coef_write_data),
        .refit_valid         (refit_valid),
        .refit_fit_mask      (refit_fit_mask),
        .refit_dphi0         (refit_dphi0),
        .refit_dcurv         (refit_dcurv),
        .refit_qmax          (refit_qmax),
        .refit_no_data       (refit_no_data),
        .refit_hit_mask      (refit_hit_mask)
    );

    // Output formatter
    mrf_out_format u_out_format (
        .clk            (clk),
        .rst_n          (rst_output_n),
        .scan_en        (scan_en),
        .refit_valid    (refit_valid),
        .refit_fit_mask (refit_fit_mask),
        .refit_dphi0    (refit_dphi0),
        .refit_dcurv    (refit_dcurv),
        .refit_qmax     (refit_qmax),
        .refit_no_data  (refit_no_data),
        .refit_hit_mask (refit_hit_mask),
        .format_event   (format_event),
        .format_eta     (format_eta),
        .format_track   (format_track),
        .format_phi0    (format_phi0),
        .format_curv    (format_curv),
        .format_z0      (format_z0),
        .rc_valid       (rc_valid),
        .rc_data        (rc_data)
    );

    // Neighbour bus
    mrf_passthru u_passthru (
        .clk    (clk),
        .pt_in  (pt_in),
        .pt_out (pt_out)
    );

endmodule
