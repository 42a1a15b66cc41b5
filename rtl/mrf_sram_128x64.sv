// Single-port 128 x 64 SRAM wrapper

module mrf_sram_128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        chip_enable,
    input  logic        write_enable,
    input  logic [6:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic macro_chip_enable;
    logic macro_write_enable;

    // Keep the macro idle during scan shift
    assign macro_chip_enable  = chip_enable & ~scan_en;
    assign macro_write_enable = write_enable & ~scan_en;

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_chip_enable),
        .we_in   (macro_write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
