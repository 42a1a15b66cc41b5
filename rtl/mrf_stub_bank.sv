// Stub bank

module mrf_stub_bank (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic        write_odd,
    input  logic [31:0] write_stub,

    input  logic        word0_read,
    input  logic        word0_half,
    input  logic [4:0]  word0_bin,
    input  logic        word1_read,
    input  logic        word1_half,
    input  logic [4:0]  word1_bin,
    output logic [63:0] read_data
);

    // Place the stub in its half of the word
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign write_data = {write_stub, write_stub};
    assign write_mask = write_odd ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

    // Select word 0 in the first cycle of a slot and word 1 in the second
    logic       read_enable;
    logic [6:0] read_address;

    assign read_enable  = word0_read | word1_read;
    assign read_address = word0_read ? {word0_half, word0_bin, 1'b0} : {word1_half, word1_bin, 1'b1};

    mrf_sram_regfile_128x64 u_sram (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

endmodule
