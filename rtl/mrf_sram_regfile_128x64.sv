// Two-port register file wrapper

module mrf_sram_regfile_128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    // Hold both ports off during scan shift so that shifting never writes the array
    logic macro_read_enable;
    logic macro_write_enable;

    assign macro_read_enable  = read_enable & ~scan_en;
    assign macro_write_enable = write_enable & ~scan_en;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .ren_in    (macro_read_enable),
        .wen_in    (macro_write_enable),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rdata_out (read_data)
    );

endmodule
