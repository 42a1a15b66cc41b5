// Refined candidate output

module mrf_out_format (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               refit_valid,
    input  logic [5:0]         refit_fit_mask,
    input  logic signed [15:0] refit_dphi0,
    input  logic signed [15:0] refit_dcurv,
    // The low byte falls below the quality resolution
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]        refit_qmax,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic               refit_no_data,
    input  logic [5:0]         refit_hit_mask,

    input  logic [2:0]         format_event,
    input  logic [6:0]         format_eta,
    input  logic [11:0]        format_track,
    input  logic [12:0]        format_phi0,
    input  logic signed [12:0] format_curv,
    input  logic signed [13:0] format_z0,

    output logic               rc_valid,
    output logic [95:0]        rc_data
);

    // Apply the last pass's corrections
    logic signed [17:0] phi0_sum;
    logic signed [16:0] curv_sum;
    logic signed [15:0] phi0_fit;
    logic signed [15:0] curv_fit;
    logic [14:0]        quality;

    assign phi0_sum = signed'({5'b00000, format_phi0}) + 18'(refit_dphi0);
    assign curv_sum = 17'(format_curv) + 17'(refit_dcurv);

    always_comb begin
        if (phi0_sum > 18'sd32767)
            phi0_fit = 16'sh7fff;
        else if (phi0_sum < -18'sd32768)
            phi0_fit = 16'sh8000;
        else
            phi0_fit = phi0_sum[15:0];

        if (curv_sum > 17'sd32767)
            curv_fit = 16'sh7fff;
        else if (curv_sum < -17'sd32768)
            curv_fit = 16'sh8000;
        else
            curv_fit = curv_sum[15:0];
    end

    // Limit the quality to 15 bits
    assign quality = refit_qmax[23] ? 15'h7fff : refit_qmax[22:8];

    // Assemble the refined candidate
    logic        out_format_clk;
    logic        out_format_valid;
    logic [95:0] out_format_data;

    always_ff @(posedge clk) begin
        if (!rst_n)
            out_format_valid <= 1'b0;
        else
            out_format_valid <= refit_valid;
    end

    mrf_clock_gate u_out_format_gate (
        .clk       (clk),
        .enable    (refit_valid),
        .scan_en   (scan_en),
        .gated_clk (out_format_clk)
    );

    always_ff @(posedge out_format_clk) begin
        out_format_data <= {format_track,
                            format_event,
                            format_eta,
                            refit_no_data,
                            refit_hit_mask,
                            refit_fit_mask,
                            phi0_fit,
                            curv_fit,
                            quality,
                            format_z0};
    end

    // Output port registers, which hold while no candidate leaves. The load
    // is blocked during reset because rc_valid is cleared then, and rc_data
    // must not change without it.
    logic        out_port_clk;
    logic        out_port_load;
    logic        out_port_valid;
    logic [95:0] out_port_data;

    assign out_port_load = out_format_valid & rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n)
            out_port_valid <= 1'b0;
        else
            out_port_valid <= out_format_valid;
    end

    mrf_clock_gate u_out_port_gate (
        .clk       (clk),
        .enable    (out_port_load),
        .scan_en   (scan_en),
        .gated_clk (out_port_clk)
    );

    always_ff @(posedge out_port_clk) begin
        out_port_data <= out_format_data;
    end

    assign rc_valid = out_port_valid;
    assign rc_data  = out_port_data;

endmodule
