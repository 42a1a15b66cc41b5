// Configuration registers

module mrf_config_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        config_write,
    input  logic [6:0]  config_write_address,
    input  logic [15:0] config_write_data,
    output logic [11:0] phi_window [6],
    output logic [11:0] z_window [6],
    output logic [15:0] refit_threshold,
    output logic [2:0]  min_hits,
    output logic [6:0]  edge_window
);

    logic [11:0] bank_check_phi_window [6];
    logic [11:0] bank_check_z_window [6];
    logic [15:0] bank_check_refit_threshold;
    logic [2:0]  bank_check_min_hits;
    logic [6:0]  bank_check_edge_window;

    // Write one register per command
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int layer = 0; layer < 6; layer++) begin
                bank_check_phi_window[layer] <= 12'd256;
                bank_check_z_window[layer]   <= 12'd2048;
            end
            bank_check_refit_threshold <= 16'd64;
            bank_check_min_hits        <= 3'd4;
            bank_check_edge_window     <= 7'd8;
        end else if (config_write) begin
            for (int layer = 0; layer < 6; layer++) begin
                if (config_write_address == 7'(layer))
                    bank_check_phi_window[layer] <= config_write_data[11:0];
                if (config_write_address == 7'(layer + 8))
                    bank_check_z_window[layer] <= config_write_data[11:0];
            end
            if (config_write_address == 7'd16)
                bank_check_refit_threshold <= config_write_data;
            if (config_write_address == 7'd17)
                bank_check_min_hits <= config_write_data[2:0];
            if (config_write_address == 7'd18)
                bank_check_edge_window <= config_write_data[6:0];
        end
    end

    assign phi_window      = bank_check_phi_window;
    assign z_window        = bank_check_z_window;
    assign refit_threshold = bank_check_refit_threshold;
    assign min_hits        = bank_check_min_hits;
    assign edge_window     = bank_check_edge_window;

endmodule
