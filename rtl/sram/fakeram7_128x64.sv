// Field-table macro model

module fakeram7_128x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [6:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] memory [128];

    // Read or write the addressed word
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            else
                rd_out <= memory[addr_in];
        end
    end

endmodule
