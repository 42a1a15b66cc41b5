// Integrated clock gate for simulation

// Behaviour of the kit cell for the project's own simulations. The latch is open
// while CLK is low, so the enable of the cycle before each rising edge is used.
module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
