// Engine testbench

`timescale 1ns/1ps

module mrf_engine_tb;

    localparam int MISMATCH_LIMIT = 10;
    localparam int PROGRESS_CYCLES = 1000;

    logic         clk = 1'b0;
    logic         rst_n;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [7:0]   stub_valid;
    logic [255:0] stub_data;
    logic         stub_sof;
    logic [2:0]   stub_event;
    logic         cand_valid;
    logic [63:0]  cand_data;
    logic [383:0] pt_in;
    logic [5:0]   mon_stub_drop;
    logic         mon_link_error;
    logic [383:0] pt_out;
    logic         rc_valid;
    logic [95:0]  rc_data;
    logic [15:0]  scan_out;

    // The engine at its default pass count, or at MRF_N_PASSES where the pass-count bench defines it
    // (scripts/pass_bench.py), since the netlists of sign-off's runs have no parameter
`ifdef MRF_N_PASSES
    mrf_engine #(.N_PASSES(`MRF_N_PASSES)) dut (
`else
    mrf_engine dut (
`endif
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .stub_valid     (stub_valid),
        .stub_data      (stub_data),
        .stub_sof       (stub_sof),
        .stub_event     (stub_event),
        .cand_valid     (cand_valid),
        .cand_data      (cand_data),
        .mon_stub_drop  (mon_stub_drop),
        .mon_link_error (mon_link_error),
        .pt_in          (pt_in),
        .pt_out         (pt_out),
        .rc_valid       (rc_valid),
        .rc_data        (rc_data),
        .scan_out       (scan_out)
    );

    // Vectors by cycle
    int           cycles;
    bit           junk_inputs;
    int           traffic_start = -1;
    bit           reset_low[];
    bit           reset_set[];
    bit           stub_present[];
    bit           sof_at[];
    logic [2:0]   event_at[];
    logic [7:0]   valid_at[];
    logic [255:0] data_at[];
    bit           beat_present[];
    logic [63:0]  beat_at[];
    bit           expect_set[];
    logic [3:0]   known_at[];
    logic         rc_valid_at[];
    logic [95:0]  rc_data_at[];
    logic [5:0]   drop_at[];
    logic         error_at[];
    int           sources[$];

    string        test_list;
    string        cases_dir;
    string        test_names[$];
    string        test_name;
    int           case_clock = 0;
    int           case_first_output;
    real          period_ns = 1.0;
    int           high_ps;
    int           low_ps;
    int           mismatches = 0;
    int           outputs = 0;
    int           latency_min = 0;
    int           latency_max = 0;
    int           first_output = -1;
    int           last_output = -1;
    logic [63:0]  random_state = 64'h9e37_79b9_7f4a_7c15;
    logic [383:0] pt_history[2];

    function automatic logic [63:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic logic [383:0] random_bus();
        logic [383:0] value;
        for (int word = 0; word < 6; word++)
            value[64 * word +: 64] = next_random();
        return value;
    endfunction

    // Stop here, because $finish lets the calling process run on to its next delay.
    task automatic fail(input string text);
        $display("BENCH FAIL %s", text);
        $finish;
        forever
            @(posedge clk);
    endtask

    // Split a comma-separated list of cases
    function automatic void split_names(input string list);
        int first = 0;
        for (int index = 0; index <= list.len(); index++) begin
            if (index == list.len() || list[index] == ",") begin
                test_names.push_back(list.substr(first, index - 1));
                first = index + 1;
            end
        end
    endfunction

    task automatic allocate();
        reset_low    = new[cycles];
        reset_set    = new[cycles];
        stub_present = new[cycles];
        sof_at       = new[cycles];
        event_at     = new[cycles];
        valid_at     = new[cycles];
        data_at      = new[cycles];
        beat_present = new[cycles];
        beat_at      = new[cycles];
        expect_set   = new[cycles];
        known_at     = new[cycles];
        rc_valid_at  = new[cycles];
        rc_data_at   = new[cycles];
        drop_at      = new[cycles];
        error_at     = new[cycles];
        for (int cycle = 0; cycle < cycles; cycle++) begin
            reset_low[cycle]    = 1'b0;
            reset_set[cycle]    = 1'b0;
            stub_present[cycle] = 1'b0;
            beat_present[cycle] = 1'b0;
            expect_set[cycle]   = 1'b0;
            known_at[cycle]     = 4'h0;
        end
    endtask

    function automatic bit in_range(input int cycle);
        return cycle >= 0 && cycle < cycles;
    endfunction

    // Read the vector file
    task automatic load(input string path);
        int           file;
        int           line_number = 0;
        int           count;
        int           cycle;
        int           value;
        int           sof;
        int           event_number;
        logic [3:0]   known;
        logic [7:0]   valid;
        logic [255:0] data;
        logic [63:0]  beat;
        logic [95:0]  result;
        logic [5:0]   drop;
        int           error;
        string        line;

        file = $fopen(path, "r");
        if (file == 0)
            fail($sformatf("cannot open %s", path));
        cycles = 0;
        traffic_start = -1;
        sources.delete();
        while ($fgets(line, file) != 0) begin
            line_number++;
            if (line_number == 1 && line[0] == "#")
                $write("run %s: %s", test_name, line.substr(2, line.len() - 1));
            if (line.len() < 2 || line[0] == "#")
                continue;
            count = -1;
            cycle = 0;
            case (line[0])
                "T": begin
                    count = $sscanf(line, "T %d %d", cycles, value) - 2;
                    junk_inputs = value != 0;
                    if (cycles < 1)
                        fail($sformatf("%s:%0d: no cycle count", path, line_number));
                    allocate();
                end
                "P": count = $sscanf(line, "P %d", traffic_start) - 1;
                "R": begin
                    count = $sscanf(line, "R %d %d", cycle, value) - 2;
                    if (in_range(cycle)) begin
                        reset_set[cycle] = 1'b1;
                        reset_low[cycle] = value == 0;
                    end
                end
                "S": begin
                    count = $sscanf(line, "S %d %d %d %h %h", cycle, sof, event_number, valid, data) - 5;
                    if (in_range(cycle)) begin
                        stub_present[cycle] = 1'b1;
                        sof_at[cycle]       = sof != 0;
                        event_at[cycle]     = 3'(event_number);
                        valid_at[cycle]     = valid;
                        data_at[cycle]      = data;
                    end
                end
                "C": begin
                    count = $sscanf(line, "C %d %h", cycle, beat) - 2;
                    if (in_range(cycle)) begin
                        beat_present[cycle] = 1'b1;
                        beat_at[cycle]      = beat;
                    end
                end
                "E": begin
                    count = $sscanf(line, "E %d %h %d %h %h %d", cycle, known, value, result, drop, error) - 6;
                    if (in_range(cycle)) begin
                        expect_set[cycle]  = 1'b1;
                        known_at[cycle]    = known;
                        rc_valid_at[cycle] = value != 0;
                        rc_data_at[cycle]  = result;
                        drop_at[cycle]     = drop;
                        error_at[cycle]    = error != 0;
                    end
                end
                "A": begin
                    count = $sscanf(line, "A %d", cycle) - 1;
                    sources.push_back(cycle);
                end
                default: ;
            endcase
            if (count != 0 || (cycles == 0 && line[0] != "T"))
                fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, line.substr(0, line.len() - 2)));
            if (!in_range(cycle))
                fail($sformatf("%s:%0d: cycle %0d outside the run", path, line_number, cycle));
        end
        $fclose(file);
        if (cycles == 0)
            fail($sformatf("%s holds no vectors", path));

        // Hold levels until they change
        for (int cycle = 1; cycle < cycles; cycle++) begin
            if (!reset_set[cycle])
                reset_low[cycle] = reset_low[cycle - 1];
            if (!expect_set[cycle]) begin
                known_at[cycle]    = known_at[cycle - 1];
                rc_valid_at[cycle] = rc_valid_at[cycle - 1];
                rc_data_at[cycle]  = rc_data_at[cycle - 1];
                drop_at[cycle]     = drop_at[cycle - 1];
                error_at[cycle]    = error_at[cycle - 1];
            end
        end
        if (!reset_set[0])
            fail($sformatf("%s does not set the reset in cycle 0", path));
        $display("run %s: %0d cycles, %0d refined candidates expected", test_name, cycles, sources.size());
    endtask

    task automatic drive(input int cycle);
        rst_n = !reset_low[cycle];
        pt_in = random_bus();
        pt_history[1] = pt_history[0];
        pt_history[0] = pt_in;
        if (stub_present[cycle]) begin
            stub_valid = valid_at[cycle];
            stub_data  = data_at[cycle];
            stub_sof   = sof_at[cycle];
            stub_event = event_at[cycle];
        end else begin
            stub_valid = 8'h00;
            stub_sof   = 1'b0;
            stub_data  = junk_inputs ? {next_random(), next_random(), next_random(), next_random()} : '0;
            stub_event = junk_inputs ? next_random()[2:0] : 3'd0;
        end
        cand_valid = beat_present[cycle];
        if (beat_present[cycle])
            cand_data = beat_at[cycle];
        else
            cand_data = junk_inputs ? next_random() : '0;
    endtask

    task automatic mismatch(input int cycle, input string port, input string got, input string wanted);
        mismatches++;
        $display("mismatch run %s cycle %0d %s: got %s, expected %s", test_name, cycle, port, got, wanted);
        if (mismatches >= MISMATCH_LIMIT)
            fail($sformatf("run %s: stopped after %0d mismatches", test_name, mismatches));
    endtask

    task automatic check(input int cycle);
        int latency;

        if (known_at[cycle][0] && rc_valid !== rc_valid_at[cycle])
            mismatch(cycle, "rc_valid", $sformatf("%b", rc_valid), $sformatf("%b", rc_valid_at[cycle]));
        if (known_at[cycle][1] && rc_data !== rc_data_at[cycle])
            mismatch(cycle, "rc_data", $sformatf("%h", rc_data), $sformatf("%h", rc_data_at[cycle]));
        if (known_at[cycle][2] && mon_stub_drop !== drop_at[cycle])
            mismatch(cycle, "mon_stub_drop", $sformatf("%b", mon_stub_drop), $sformatf("%b", drop_at[cycle]));
        if (known_at[cycle][3] && mon_link_error !== error_at[cycle])
            mismatch(cycle, "mon_link_error", $sformatf("%b", mon_link_error), $sformatf("%b", error_at[cycle]));
        if (cycle >= 2 && pt_out !== pt_history[1])
            mismatch(cycle, "pt_out", $sformatf("%h", pt_out), $sformatf("%h", pt_history[1]));

        // Measure the latency in order
        if (known_at[cycle][0] && rc_valid === 1'b1) begin
            if (sources.size() == 0) begin
                mismatch(cycle, "rc_valid", "an output", "no accepted candidate left");
            end else begin
                latency = cycle - sources.pop_front();
                if (outputs == 0 || latency < latency_min)
                    latency_min = latency;
                if (outputs == 0 || latency > latency_max)
                    latency_max = latency;
                if (first_output < 0)
                    first_output = cycle;
                last_output = cycle;
                outputs++;
            end
        end
    endtask

    // Generate the clock
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        high_ps = int'(period_ns * 1000.0) / 2;
        low_ps  = int'(period_ns * 1000.0) - high_ps;
        forever begin
            #(low_ps / 1000.0);
            clk = 1'b1;
            #(high_ps / 1000.0);
            clk = 1'b0;
        end
    end

    // Stop a stalled case
    initial begin
        wait (cycles > 0);
        forever begin
            @(posedge clk);
            case_clock++;
            if (case_clock > cycles + 200)
                fail($sformatf("run %s: watchdog after %0d cycles", test_name, cycles + 200));
        end
    end

    initial begin
        if (!$value$plusargs("test=%s", test_list))
            fail("no +test=NAME given");
        split_names(test_list);
        if (!$value$plusargs("cases=%s", cases_dir))
            cases_dir = "tests/cases";

        // Tie off scan and idle the inputs
        scan_en    = 1'b0;
        scan_in    = '0;
        rst_n      = 1'b0;
        stub_valid = '0;
        stub_data  = '0;
        stub_sof   = 1'b0;
        stub_event = '0;
        cand_valid = 1'b0;
        cand_data  = '0;
        pt_in      = '0;
        pt_history[0] = '0;
        pt_history[1] = '0;

        // Run the cases in turn
        // Each case starts with its own reset. The SRAMs keep what the case before wrote, which no checked
        // output depends on, because the generator rejects a result that reads a word the case did not write.
        foreach (test_names[index]) begin
            test_name = test_names[index];
            load({cases_dir, "/", test_name, ".vec"});
            case_clock = 0;
            case_first_output = outputs;
            first_output = -1;

            // Check and drive a quarter period after each edge
            for (int cycle = 0; cycle < cycles; cycle++) begin
                @(posedge clk);
                #(period_ns / 4.0);
                check(cycle);
                drive(cycle);
                if (cycle == traffic_start)
                    $display("FIGURE traffic_start_ns %0.3f", $realtime);
                if ((cycle + 1) % PROGRESS_CYCLES == 0)
                    $display("run %s: %0d cycles, %0d refined candidates checked", test_name, cycle + 1,
                             outputs - case_first_output);
            end

            // Report the case
            $display("run %s: %0d cycles, %0d refined candidates checked, %0d mismatches",
                     test_name, cycles, outputs - case_first_output, mismatches);
            if (test_name == "workload" && outputs - case_first_output > 1)
                $display("FIGURE candidate_interval_cycles %0.3f",
                         real'(last_output - first_output) / real'(outputs - case_first_output - 1));
            if (outputs == case_first_output)
                fail($sformatf("run %s: no refined candidate observed", test_name));
            if (sources.size() != 0)
                fail($sformatf("run %s: %0d accepted candidates never left", test_name, sources.size()));
            if (mismatches != 0)
                fail($sformatf("run %s: %0d mismatches", test_name, mismatches));
        end

        // Report figures and verdict
        $display("FIGURE latency_min_cycles %0d", latency_min);
        $display("FIGURE latency_max_cycles %0d", latency_max);
        $display("BENCH PASS");
        $finish;
    end

endmodule
