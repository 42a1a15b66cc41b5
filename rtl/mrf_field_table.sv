// Field table

module mrf_field_table (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic       chip_enable;
    logic [6:0] address;

    // Share the single port between reads and writes
    assign chip_enable = read_enable | write_enable;
    assign address     = write_enable ? write_address : read_address;

    mrf_sram_128x64 u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data)
    );

endmodule
