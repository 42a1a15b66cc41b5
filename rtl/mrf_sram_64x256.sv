// 64 x 256 single-port SRAM

module mrf_sram_64x256 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [5:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    logic macro_chip_enable;
    logic macro_write_enable;

    // Keep the macro idle during scan shift
    assign macro_chip_enable = chip_enable & ~scan_en;
    assign macro_write_enable = write_enable & ~scan_en;

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (macro_chip_enable),
        .we_in   (macro_write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
