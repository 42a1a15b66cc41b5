// Stub scoring lane

module mrf_score_lane (
    input  logic [28:0]        stub,
    input  logic               slot_valid,
    input  logic signed [15:0] phi_pred,
    input  logic signed [15:0] z_pred,
    input  logic [11:0]        phi_window,
    input  logic [11:0]        z_window,
    output logic               hit,
    output logic [11:0]        dphi_magnitude,
    output logic [9:0]         dz_quarter,
    output logic signed [12:0] dphi
);

    // Form both differences in 17 bits
    logic signed [16:0] stub_phi;
    logic signed [16:0] stub_z;
    logic signed [16:0] phi_ahead;
    logic signed [16:0] phi_behind;
    logic signed [16:0] z_ahead;
    logic signed [16:0] z_behind;

    assign stub_phi   = {4'b0000, stub[28:16]};
    assign stub_z     = {stub[15], stub[15:0]};
    assign phi_ahead  = stub_phi - 17'(phi_pred);
    assign phi_behind = 17'(phi_pred) - stub_phi;
    assign z_ahead    = stub_z - 17'(z_pred);
    assign z_behind   = 17'(z_pred) - stub_z;

    // Take magnitudes by selecting the non-negative difference
    logic [16:0] phi_magnitude;
    logic [16:0] z_magnitude;

    assign phi_magnitude = phi_ahead[16] ? phi_behind : phi_ahead;
    assign z_magnitude   = z_ahead[16] ? z_behind : z_ahead;

    // The z window is tested on the unsaturated difference. Saturating dz to 16 bits
    // changes only differences far beyond the largest window of 4095.
    logic phi_inside;
    logic z_inside;

    assign phi_inside = phi_magnitude <= {5'b00000, phi_window};
    assign z_inside   = z_magnitude <= {5'b00000, z_window};
    assign hit        = slot_valid & phi_inside & z_inside;

    // Pass on the score terms of an in-window stub. The sum is formed in the next stage
    // to keep a second carry chain out of the cycle that starts with the bank read.
    assign dphi_magnitude = phi_magnitude[11:0];
    assign dz_quarter     = z_magnitude[11:2];
    assign dphi           = phi_ahead[12:0];

endmodule
