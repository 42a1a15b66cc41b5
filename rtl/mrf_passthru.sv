// Neighbour bus pass-through

module mrf_passthru (
    input  logic         clk,
    input  logic [383:0] pt_in,
    output logic [383:0] pt_out
);

    logic [383:0] passthru_north_data;
    logic [383:0] passthru_south_data;

    always_ff @(posedge clk) begin
        passthru_north_data <= pt_in;
        passthru_south_data <= passthru_north_data;
    end

    assign pt_out = passthru_south_data;

endmodule
