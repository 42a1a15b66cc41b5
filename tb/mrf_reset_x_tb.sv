// Reset from unknown state

`timescale 1ns/1ps

module mrf_reset_x_tb;

    localparam int RESET_CYCLES = 8;
    localparam int FIRST_CHECKED = 4;
    localparam int IDLE_CYCLES = 96;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [5:0]   mon_stub_drop;
    logic         mon_link_error;
    logic [383:0] pt_out;
    logic         rc_valid;
    logic [95:0]  rc_data;
    logic [15:0]  scan_out;

    // Hold every input idle and scan off
    mrf_engine dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_in        (16'h0000),
        .stub_valid     (8'h00),
        .stub_data      (256'h0),
        .stub_sof       (1'b0),
        .stub_event     (3'h0),
        .cand_valid     (1'b0),
        .cand_data      (64'h0),
        .mon_stub_drop  (mon_stub_drop),
        .mon_link_error (mon_link_error),
        .pt_in          (384'h0),
        .pt_out         (pt_out),
        .rc_valid       (rc_valid),
        .rc_data        (rc_data),
        .scan_out       (scan_out)
    );

    always #5 clk = ~clk;

    localparam int OUTPUTS = 4;
    string names [OUTPUTS];
    int widths [OUTPUTS];

    logic [15:0] values [OUTPUTS];
    int unknown_cycles [OUTPUTS];
    int checked_cycles = 0;
    int failures = 0;

    assign values[0] = 16'(rc_valid);
    assign values[1] = 16'(mon_stub_drop);
    assign values[2] = 16'(mon_link_error);
    assign values[3] = scan_out;

    initial begin
        names[0] = "rc_valid";
        names[1] = "mon_stub_drop";
        names[2] = "mon_link_error";
        names[3] = "scan_out";
        widths[0] = 1;
        widths[1] = 6;
        widths[2] = 1;
        widths[3] = 16;
        for (int index = 0; index < OUTPUTS; index++)
            unknown_cycles[index] = 0;
        $display("reset_x: rst_n low for %0d cycles, outputs checked from cycle %0d, then %0d idle cycles",
                 RESET_CYCLES, FIRST_CHECKED, IDLE_CYCLES);

        // Sample in the middle of each cycle
        for (int cycle = 0; cycle < RESET_CYCLES + IDLE_CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle == 0)
                $display("reset_x: cycle 0: rc_valid %b, mon_stub_drop %b, mon_link_error %b, scan_out %b",
                         rc_valid, mon_stub_drop, mon_link_error, scan_out);
            if (cycle >= FIRST_CHECKED) begin
                checked_cycles++;
                for (int index = 0; index < OUTPUTS; index++) begin
                    if ($isunknown(values[index] & ((17'd1 << widths[index]) - 1))) begin
                        if (unknown_cycles[index] == 0)
                            $display("reset_x: cycle %0d: %s is %b", cycle, names[index], values[index]);
                        unknown_cycles[index]++;
                    end
                end
            end
            if (cycle == RESET_CYCLES - 1) begin
                rst_n = 1'b1;
                $display("reset_x: rst_n released after cycle %0d", cycle);
            end
        end

        // Report each output
        for (int index = 0; index < OUTPUTS; index++) begin
            $display("reset_x: %-15s %0d bits, unknown in %0d of %0d cycles", names[index], widths[index],
                     unknown_cycles[index], checked_cycles);
            if (unknown_cycles[index] != 0)
                failures++;
        end
        if (failures == 0)
            $display("reset_x: PASS");
        else
            $display("reset_x: FAIL: outputs unknown after reset: %0d", failures);
        $finish;
    end

endmodule
