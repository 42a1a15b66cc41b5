// Reset distribution

module mrf_reset_tree (
    input  logic clk,
    input  logic rst_n,
    output logic rst_link_n,
    output logic rst_writer_n,
    output logic rst_road_n,
    output logic rst_refit_n,
    output logic rst_output_n
);

    logic reset_port_n;
    logic reset_region_link;
    logic reset_region_writer;
    logic reset_region_road;
    logic reset_region_refit;
    logic reset_region_output;

    // Capture the pin
    always_ff @(posedge clk) begin
        reset_port_n <= rst_n;
    end

    // Drive one register per region
    always_ff @(posedge clk) begin
        reset_region_link   <= reset_port_n;
        reset_region_writer <= reset_port_n;
        reset_region_road   <= reset_port_n;
        reset_region_refit  <= reset_port_n;
        reset_region_output <= reset_port_n;
    end

    assign rst_link_n   = reset_region_link;
    assign rst_writer_n = reset_region_writer;
    assign rst_road_n   = reset_region_road;
    assign rst_refit_n  = reset_region_refit;
    assign rst_output_n = reset_region_output;

endmodule
