#!/usr/bin/env python3
"""RTL and netlist in lockstep."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import sys
import tomllib

import sim_cells

ROOT = sim_cells.ROOT
CASES = ["link_errors"]
RANDOM_CYCLES = 1000
SEED = 1
MISMATCH_LIMIT = 10
NETLIST_TOP = "mrf_engine_netlist"

# Inputs that the testbench drives, by name
DRIVEN = {"clk", "rst_n", "scan_en", "scan_in", "stub_valid", "stub_data", "stub_sof", "stub_event", "cand_valid",
          "cand_data", "pt_in"}

# Words and width of each SRAM macro, as in rtl/sram
MACROS = {
    "fakeram7_128x64": (128, 64),
    "fakeram7_64x256": (64, 256),
    "fakeregfile_128x64": (128, 64),
}
MACRO = re.compile(r"^\s*(%s)\s+(\\\S+ |\S+)\s*\(" % "|".join(MACROS), re.M)
RTL_PORT = re.compile(r"^\s*(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*,?\s*$", re.M)
NETLIST_PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

TESTBENCH = """// RTL and netlist in lockstep
`timescale 1ns/1ps

module mrf_lockstep_tb;

    localparam int MISMATCH_LIMIT = {mismatch_limit};
    localparam int RANDOM_CYCLES = {random_cycles};
    localparam int PROGRESS_CYCLES = 500;
    localparam int RESET_CYCLES = 5;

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
{output_wires}

    mrf_engine rtl (
{rtl_ports}
    );

    {netlist_top} netlist (
{netlist_ports}
    );

    // Vectors of the current case
    string        case_name;
    int           cycles;
    bit           junk_inputs;
    bit           reset_low[];
    bit           reset_set[];
    bit           stub_present[];
    bit           sof_at[];
    logic [2:0]   event_at[];
    logic [7:0]   valid_at[];
    logic [255:0] data_at[];
    bit           beat_present[];
    logic [63:0]  beat_at[];

    int           total_cycles = 0;
    int           compared_cycles = 0;
    int           compared_ports = 0;
    longint       compared_bits = 0;
    longint       unknown_bits[{port_count}];
    int           changes[{port_count}];
    logic [383:0] last_value[{port_count}];
    int           results = 0;
    int           mismatches = 0;
    bit           released = 1'b0;
    logic [63:0]  random_state = 64'h{seed};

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

    // Wait after $finish, because it lets the calling process run on to its next delay.
    task automatic stop(input string text);
        $display("rtl_lockstep: ERROR %s", text);
        $finish;
        forever
            @(posedge clk);
    endtask

    // Read a vector file of tests/cases
    task automatic load(input string path);
        int           file;
        int           line_number = 0;
        int           count;
        int           cycle;
        int           value;
        int           sof;
        int           event_number;
        logic [7:0]   valid;
        logic [255:0] data;
        logic [63:0]  beat;
        string        line;

        file = $fopen(path, "r");
        if (file == 0)
            stop($sformatf("cannot open %s", path));
        cycles = 0;
        while ($fgets(line, file) != 0) begin
            line_number++;
            if (line.len() < 2 || line[0] == "#")
                continue;
            count = 0;
            cycle = 0;
            case (line[0])
                "T": begin
                    count = $sscanf(line, "T %d %d", cycles, value) - 2;
                    junk_inputs = value != 0;
                    reset_low    = new[cycles];
                    reset_set    = new[cycles];
                    stub_present = new[cycles];
                    sof_at       = new[cycles];
                    event_at     = new[cycles];
                    valid_at     = new[cycles];
                    data_at      = new[cycles];
                    beat_present = new[cycles];
                    beat_at      = new[cycles];
                end
                "R": begin
                    count = $sscanf(line, "R %d %d", cycle, value) - 2;
                    reset_set[cycle] = 1'b1;
                    reset_low[cycle] = value == 0;
                end
                "S": begin
                    count = $sscanf(line, "S %d %d %d %h %h", cycle, sof, event_number, valid, data) - 5;
                    stub_present[cycle] = 1'b1;
                    sof_at[cycle]       = sof != 0;
                    event_at[cycle]     = 3'(event_number);
                    valid_at[cycle]     = valid;
                    data_at[cycle]      = data;
                end
                "C": begin
                    count = $sscanf(line, "C %d %h", cycle, beat) - 2;
                    beat_present[cycle] = 1'b1;
                    beat_at[cycle]      = beat;
                end
                default: ;
            endcase
            if (count != 0 || cycles == 0 || cycle < 0 || cycle >= cycles)
                stop($sformatf("%s:%0d: cannot read '%s'", path, line_number, line.substr(0, line.len() - 2)));
        end
        $fclose(file);
        if (cycles == 0 || !reset_set[0])
            stop($sformatf("%s holds no vectors or no reset in cycle 0", path));
        for (int cycle = 1; cycle < cycles; cycle++)
            if (!reset_set[cycle])
                reset_low[cycle] = reset_low[cycle - 1];
        $display("rtl_lockstep: case %s, %0d cycles", case_name, cycles);
    endtask

    // Drive one cycle of the loaded case
    task automatic drive_case(input int cycle);
        rst_n = !reset_low[cycle];
        pt_in = random_bus();
        scan_in = 16'(next_random());
        if (stub_present[cycle]) begin
            stub_valid = valid_at[cycle];
            stub_data  = data_at[cycle];
            stub_sof   = sof_at[cycle];
            stub_event = event_at[cycle];
        end else begin
            stub_valid = 8'h00;
            stub_sof   = 1'b0;
            stub_data  = junk_inputs ? {next_random(), next_random(), next_random(), next_random()} : '0;
            stub_event = junk_inputs ? 3'(next_random()) : 3'd0;
        end
        cand_valid = beat_present[cycle];
        if (beat_present[cycle])
            cand_data = beat_at[cycle];
        else
            cand_data = junk_inputs ? next_random() : '0;
    endtask

    // Drive one cycle of random traffic
    // Stubs carry layers 0 to 5, windows open every 120 to 504 cycles, and
    // candidate beats keep to the even slots that follow the reset.
    int         window_left = 0;
    logic [2:0] window_event = 3'd0;

    task automatic drive_random(input int cycle);
        logic [63:0] lanes;
        logic [31:0] word;

        rst_n = cycle >= RESET_CYCLES;
        pt_in = random_bus();
        scan_in = 16'(next_random());
        stub_sof = 1'b0;
        stub_event = window_event;
        if (cycle >= RESET_CYCLES && window_left == 0) begin
            window_event = window_event + 3'd1;
            window_left = 120 + int'(next_random() % 385);
            stub_sof = 1'b1;
            stub_event = window_event;
        end
        if (window_left > 0)
            window_left--;
        lanes = next_random();
        stub_valid = cycle >= RESET_CYCLES ? lanes[7:0] & lanes[15:8] : 8'h00;
        for (int lane = 0; lane < 8; lane++) begin
            word = 32'(next_random());
            word[31:29] = 3'(lanes[16 + 3 * lane +: 3] % 6);
            stub_data[32 * lane +: 32] = word;
        end
        cand_data = next_random();
        cand_valid = cycle > RESET_CYCLES && (cycle - RESET_CYCLES) % 2 == 1 && cand_data[63:61] != 3'b111;
        if (cand_valid)
            cand_data[63:62] = 2'b00;
    endtask

    // Count the bits where the RTL is known and the netlist differs
    task automatic compare_port(input int index, input string port, input string where,
                                input logic [383:0] rtl_value, input logic [383:0] netlist_value, input int width);
        int bits = 0;
        for (int position = 0; position < width; position++) begin
            if (rtl_value[position] === 1'bx || rtl_value[position] === 1'bz)
                unknown_bits[index]++;
            else if (netlist_value[position] !== rtl_value[position])
                bits++;
        end
        if (compared_cycles > 0 && rtl_value !== last_value[index])
            changes[index]++;
        last_value[index] = rtl_value;
        compared_bits += width;
        compared_ports++;
        if (bits != 0) begin
            mismatches++;
            $display("rtl_lockstep: mismatch %s %s, %0d bits: rtl %0h, netlist %0h", where, port, bits,
                     rtl_value & ((384'd1 << width) - 384'd1), netlist_value & ((384'd1 << width) - 384'd1));
            if (mismatches >= MISMATCH_LIMIT)
                finish_run();
        end
    endtask

    task automatic compare(input string where);
{compares}
        compared_cycles++;
    endtask

    task automatic finish_run();
{unknowns}
        $display("rtl_lockstep: RESULT cycles %0d compared %0d ports %0d bits %0d results %0d mismatches %0d",
                 total_cycles, compared_cycles, compared_ports, compared_bits, results, mismatches);
        $finish;
        forever
            @(posedge clk);
    endtask

    // Fill the macros of both sides with the same random words
    // The cases load only the table words that they use, and random traffic
    // reads others, whose unknown RTL words would mask the netlist.
    task automatic preload();
        logic [255:0] word;
{preloads}
    endtask

    // Check, then drive, a quarter period after each edge
    task automatic step(input int cycle, input bit random_traffic);
        @(posedge clk);
        #0.25;
        if (released)
            compare($sformatf("cycle %0d (%s cycle %0d)", total_cycles, case_name, cycle));
        if (random_traffic)
            drive_random(cycle);
        else
            drive_case(cycle);
        released = released || rst_n === 1'b1;
        total_cycles++;
        if (total_cycles % PROGRESS_CYCLES == 0) begin
            $display("rtl_lockstep: %0d cycles, %0d compared, %0d mismatches", total_cycles, compared_cycles,
                     mismatches);
            $fflush();
        end
    endtask

    always #0.5 clk = ~clk;

    initial begin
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
        preload();

{cases}

        if (RANDOM_CYCLES > 0) begin
            case_name = "random";
            $display("rtl_lockstep: random traffic, %0d cycles, after %0d refined candidates", RANDOM_CYCLES,
                     results);
            for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++)
                step(cycle, 1'b1);
        end
        @(posedge clk);
        #0.25;
        compare($sformatf("cycle %0d (end)", total_cycles));
        finish_run();
    end

endmodule
"""


def fail(message):
    print("rtl_lockstep: FAIL: %s" % message)
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\%s " % name


def ports(pattern, text):
    found = {}
    for direction, high, low, name in pattern.findall(text):
        found[name] = (direction, int(high) - int(low) + 1 if high else 1)
    return found


def read_config():
    with open(os.path.join(ROOT, "signoff", "mrf_engine.toml"), "rb") as handle:
        return tomllib.load(handle)


def rtl_sources(config):
    with open(os.path.join(ROOT, config["design"])) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, name) for name in design["files"]]
    headers = []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        if re.search(r"^module\s+mrf_engine\b", text, re.M):
            headers.append(text.split(");", 1)[0])
    if design["top"] != "mrf_engine" or len(headers) != 1:
        fail("%s names no single RTL file with the top mrf_engine" % config["design"])
    return files, ports(RTL_PORT, headers[0])


def inserted_ports(config):
    patterns = []
    hold = {}
    for entry in config.get("inserted", []):
        patterns += entry.get("ports", [])
        hold.update(entry.get("hold", {}))
    return patterns, hold


def copy_netlist(netlist, target):
    # Rename the top so that it can sit beside the RTL
    with open(netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"^module\s+mrf_engine\b", "module " + NETLIST_TOP, text, flags=re.M)
    if count != 1:
        fail("%s holds %d modules mrf_engine, expected 1" % (netlist, count))
    with open(target, "w") as handle:
        handle.write(text)
    header = text[text.index("module " + NETLIST_TOP):]
    body = re.search(r"^\s*(wire|[A-Za-z]\w*_ASAP7|fake)", header, re.M)
    if body is None:
        fail("%s holds no wires or cells" % netlist)
    header = header[:body.start()]
    return ports(NETLIST_PORT, header), [(macro, instance.strip().lstrip("\\")) for macro, instance
                                         in MACRO.findall(text)]


def connections(port_list, hold, wires):
    lines = []
    for name, (direction, _) in port_list:
        if direction == "input":
            signal = "1'b%d" % hold[name] if name in hold else name
        else:
            signal = wires.get(name, "")
        lines.append("        .%-15s (%s)" % (name, signal))
    return ",\n".join(lines)


def preload_code(macros):
    lines = []
    for macro, instance in macros:
        words, width = MACROS[macro]
        chunks = (width + 63) // 64
        lines.append("        for (int address = 0; address < %d; address++) begin" % words)
        lines.append("            word = {%s};" % ", ".join(["next_random()"] * chunks))
        lines.append("            rtl.%s.memory[address] = word[%d:0];" % (instance, width - 1))
        lines.append("            netlist.%s.memory[address] = word[%d:0];" % (escaped(instance), width - 1))
        lines.append("        end")
    return "\n".join(lines)


def case_code(cases):
    lines = []
    for name in cases:
        path = os.path.join(ROOT, "tests", "cases", name + ".vec")
        lines.append('        case_name = "%s";' % name)
        lines.append('        load("%s");' % path)
        lines.append("        for (int cycle = 0; cycle < cycles; cycle++)")
        lines.append("            step(cycle, 1'b0);")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "mrf_engine", "6_final.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "rtl_lockstep"))
    parser.add_argument("--cases", default=",".join(CASES), help="runs of tests/cases, comma separated")
    parser.add_argument("--random-cycles", type=int, default=RANDOM_CYCLES)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s is not installed" % tool)
    cases = [name for name in args.cases.split(",") if name]
    for path in [args.netlist] + [os.path.join(ROOT, "tests", "cases", name + ".vec") for name in cases]:
        if not os.path.isfile(path):
            fail("no file %s" % path)
    if not cases and args.random_cycles <= 0:
        fail("no case and no random cycles to run")
    os.makedirs(args.out, exist_ok=True)

    # Read the ports of both sides
    config = read_config()
    rtl_files, rtl_ports = rtl_sources(config)
    netlist_copy = os.path.join(args.out, "netlist.v")
    netlist_ports, macros = copy_netlist(args.netlist, netlist_copy)
    if len(macros) != 9:
        fail("%d SRAM macros in %s, expected 9" % (len(macros), args.netlist))
    patterns, hold = inserted_ports(config)
    inserted = {name for name in set(rtl_ports) | set(netlist_ports)
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}

    # Sort the ports into driven, compared and left out
    problems = []
    for name, (direction, width) in sorted(netlist_ports.items()):
        if direction == "input" and name not in DRIVEN:
            problems.append("netlist input %s has no driver in the testbench" % name)
        if name not in rtl_ports and name not in inserted:
            problems.append("netlist port %s is missing in the RTL" % name)
        elif name in rtl_ports and rtl_ports[name] != (direction, width):
            problems.append("port %s is %s %d in the RTL, %s %d in the netlist"
                            % ((name,) + rtl_ports[name] + (direction, width)))
    for name, (direction, _) in sorted(rtl_ports.items()):
        if name not in netlist_ports and name not in inserted:
            problems.append("RTL port %s is missing in the netlist" % name)
        if direction == "input" and name not in DRIVEN:
            problems.append("RTL input %s has no driver in the testbench" % name)
    for name in hold:
        if netlist_ports.get(name, ("", 0))[0] != "input":
            problems.append("held port %s is no input of the netlist" % name)
    if problems:
        for problem in problems:
            print("rtl_lockstep: %s" % problem)
        fail("the ports of the RTL and the netlist do not line up")
    outputs = sorted(name for name, (direction, _) in netlist_ports.items() if direction == "output")
    compared = [name for name in outputs if name in rtl_ports and name not in inserted]
    skipped = [name for name in outputs if name not in compared]
    print("rtl_lockstep: RTL of %s against %s" % (config["design"], args.netlist))
    print("rtl_lockstep: compared outputs: %s" % ", ".join("%s[%d]" % (name, netlist_ports[name][1])
                                                            for name in compared))
    print("rtl_lockstep: outputs not compared: %s (inserted after synthesis)" % (", ".join(skipped) or "none"))
    print("rtl_lockstep: held inputs: %s" % ", ".join("%s = %d" % item for item in sorted(hold.items())))
    print("rtl_lockstep: cases %s, then %d cycles of random traffic, seed %d, %d SRAM macros preloaded"
          % (", ".join(cases) or "none", args.random_cycles, args.seed, len(macros)))

    # Write the testbench
    wires = []
    rtl_wires = {}
    netlist_wires = {}
    compares = []
    for name in outputs:
        width = netlist_ports[name][1]
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        netlist_wires[name] = "netlist_" + name
        wires.append("    logic %snetlist_%s;" % (vector, name))
        if name in rtl_ports:
            rtl_wires[name] = "rtl_" + name
            wires.append("    logic %srtl_%s;" % (vector, name))
        if name in compared:
            compares.append('        compare_port(%d, "%s", where, 384\'(rtl_%s), 384\'(netlist_%s), %d);'
                            % (compared.index(name), name, name, name, width))
    if "rc_valid" in compared:
        compares.append("        if (rtl_rc_valid === 1'b1)\n            results++;")
    unknowns = ['        $display("rtl_lockstep: %-14s %3d bits, changed in %%0d cycles, %%0d bit-cycles unknown in '
                'the RTL", changes[%d], unknown_bits[%d]);' % (name, netlist_ports[name][1], index, index)
                for index, name in enumerate(compared)]
    netlist_order = sorted(netlist_ports.items())
    rtl_order = sorted(rtl_ports.items())
    testbench = os.path.join(args.out, "mrf_lockstep_tb.sv")
    text = TESTBENCH
    for key, value in (("mismatch_limit", str(MISMATCH_LIMIT)), ("random_cycles", str(args.random_cycles)),
                       ("seed", "%016x" % (0x9E3779B97F4A7C15 ^ args.seed)),
                       ("output_wires", "\n".join(wires)), ("netlist_top", NETLIST_TOP),
                       ("rtl_ports", connections(rtl_order, hold, rtl_wires)),
                       ("netlist_ports", connections(netlist_order, hold, netlist_wires)),
                       ("compares", "\n".join(compares)), ("port_count", str(len(compared))),
                       ("unknowns", "\n".join(unknowns)), ("preloads", preload_code(macros)),
                       ("cases", case_code(cases))):
        text = text.replace("{%s}" % key, value)
    with open(testbench, "w") as handle:
        handle.write(text)

    # Compile both sides into one image
    image = os.path.join(args.out, "rtl_lockstep.vvp")
    sources = ([testbench, netlist_copy] + rtl_files
               + sim_cells.write_library(os.path.join(args.out, "cells")))
    command = ["iverilog", "-g2012", "-o", image, "-s", "mrf_lockstep_tb"] + sources
    status, _, seconds = sim_cells.run(command, os.path.join(args.out, "compile.log"), "rtl_lockstep")
    if status != 0:
        fail("iverilog stopped with status %d" % status)
    print("rtl_lockstep: compiled in %.1f s" % seconds, flush=True)

    # Run and read the result line
    status, lines, seconds = sim_cells.run(["vvp", "-n", image], os.path.join(args.out, "run.log"), "rtl_lockstep")
    print("rtl_lockstep: simulated in %.1f s" % seconds)
    if status != 0:
        fail("vvp stopped with status %d" % status)
    results = [line.split() for line in lines if line.startswith("rtl_lockstep: RESULT ")]
    if len(results) != 1 or any(line.startswith("rtl_lockstep: ERROR") for line in lines):
        fail("the simulation ended without a result")
    fields = dict(zip(results[0][2::2], (int(value) for value in results[0][3::2])))

    if fields["mismatches"]:
        first = [line for line in lines if line.startswith("rtl_lockstep: mismatch")][0].split(", ")[0]
        fail("%d mismatches in %d compared cycles, the first at %s, see %s"
             % (fields["mismatches"], fields["compared"], first[len("rtl_lockstep: mismatch "):],
                os.path.join(args.out, "run.log")))
    if fields["compared"] == 0:
        fail("no cycle was compared")
    print("rtl_lockstep: PASS: %d cycles, %d compared on %d ports (%d port samples, %d bits), %d refined "
          "candidates, no mismatch" % (fields["cycles"], fields["compared"], len(compared), fields["ports"],
                                      fields["bits"], fields["results"]))


if __name__ == "__main__":
    main()
