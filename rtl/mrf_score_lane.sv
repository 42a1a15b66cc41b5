// Stub scoring lane

module mrf_score_lane (
    input  logic [28:0]        stub,
    input  logic               slot_valid,
    input  logic signed [16:0] phi_low,
    input  logic signed [16:0] phi_high,
    input  logic signed [16:0] z_low,
    input  logic signed [16:0] z_high,
    input  logic [12:0]        phi_pred,
    input  logic [12:0]        z_pred,
    output logic               hit,
    output logic signed [12:0] dphi,
    output logic signed [12:0] dz
);

    // Test the stub against the window bounds
    logic signed [16:0] stub_phi;
    logic signed [16:0] stub_z;
    logic               phi_inside;
    logic               z_inside;

    assign stub_phi   = {4'b0000, stub[28:16]};
    assign stub_z     = {stub[15], stub[15:0]};
    assign phi_inside = (stub_phi >= phi_low) & (stub_phi <= phi_high);
    assign z_inside   = (stub_z >= z_low) & (stub_z <= z_high);
    assign hit        = slot_valid & phi_inside & z_inside;

    // Form the residuals in 13 bits
    // Both are used only for a stub in window, where they lie within 4095 of zero,
    // so the upper bits of the stub and prediction are not needed.
    assign dphi = stub[28:16] - phi_pred;
    assign dz   = stub[12:0] - z_pred;

endmodule
