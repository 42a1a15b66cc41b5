// Refit coefficient table

module mrf_coef_table (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [1:0]   read_enable,
    input  logic [5:0]   read_address [2],
    input  logic         write_enable,
    input  logic [5:0]   write_address,
    input  logic [255:0] write_data,
    output logic [191:0] read_data
);

    logic       chip_enable;
    logic [5:0] address;

    // Leave bits 255:192 of the word unread because no pass uses them
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // Select the one request of the cycle
    always_comb begin
        if (write_enable) begin
            address = write_address;
        end else if (read_enable[0]) begin
            address = read_address[0];
        end else begin
            address = read_address[1];
        end
    end

    assign chip_enable = write_enable | (|read_enable);

    mrf_sram_64x256 u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_word)
    );

    assign read_data = read_word[191:0];

endmodule
