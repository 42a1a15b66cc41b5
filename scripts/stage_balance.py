#!/usr/bin/env python3
"""Stage balance report."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_SHARE = 0.20

# Pipeline stages
# The cycle is counted from the input beat c of a candidate, the stub u, the
# reset pin edge r or the bus word t. A stage marked with a reason is
# exempt from the 20% rule.
PORT = "port register"
SRAM = "SRAM read"
RESET = "reset distribution"

STAGES = [
    ("link_port", "c+1", PORT),
    ("link_decode", "c+2", ""),
    ("ftable_read", "c+3", SRAM),
    ("ftable_word", "c+4", SRAM),
    ("extrap_product", "c+5", ""),
    ("extrap_predict", "c+6", ""),
    ("bank_check", "c+7", ""),
    ("score_word0", "c+8", SRAM),
    ("score_word1", "c+9", SRAM),
    ("score_best", "c+10", ""),
    ("score_mask", "c+11", ""),
]

# Refit passes
# The first stage of a pass holds the candidate while its table is read. Pass 2
# is one stage longer when a pass 3 follows it.
PASS_COUNT = int(os.environ.get("N_PASSES", "2"))
if PASS_COUNT not in (2, 3, 4):
    sys.exit("stage_balance: FAILED: N_PASSES is %d, the stage table knows 2 to 4 passes" % PASS_COUNT)
PASS_LENGTHS = {2: [8, 8], 3: [8, 9, 8], 4: [8, 9, 8, 8]}[PASS_COUNT]
LAST_PASS = PASS_COUNT
cycle = 12
for number, length in enumerate(PASS_LENGTHS, start=1):
    for step in range(1, length + 1):
        STAGES.append(("refit%d_s%d" % (number, step), "c+%d" % cycle, SRAM if step == 1 else ""))
        cycle += 1

STAGES += [
    ("out_format", "c+%d" % cycle, ""),
    ("out_port", "c+%d" % (cycle + 1), PORT),
    ("stub_port", "u+1", PORT),
    ("stub_binned", "u+2", ""),
    ("stub_queue", "u+3", ""),
    ("stub_count", "u+4", ""),
    ("stub_write", "u+4", ""),
    ("passthru_north", "t+1", PORT),
    ("passthru_south", "t+2", PORT),
    ("reset_port", "r+1", PORT),
    ("reset_region", "r+2", RESET),
]
STAGE_NAMES = [stage for stage, _, _ in STAGES]

# Clock gates to stages
# Every gated register is placed by the mrf_clock_gate instance that clocks it.
# Synthesis keeps the RTL instance path and adds the cell's own name (u_icg).
# Most instances are named u_<stage>_gate or u_<stage>_<group>_gate. The refit
# passes and the road unit use short local names, which the other rows read.
# The clock stage splits wide gates into copies named u_icg_split<n>.
STAGE_PREFIX = "|".join(sorted(STAGE_NAMES, key=len, reverse=True))
GATES = [
    (r"(^|\.)u_(?P<stage>%s)(_[a-z0-9]+)*_gate\.u_icg(_split\d+)?$" % STAGE_PREFIX, "{stage}"),
    (r"^u_refit_chain\.(pass\d\.)?refit(?P<number>\d)\.(tail\.)?s(?P<step>\d)(_slot)?_gate\.u_icg(_split\d+)?$",
     "refit{number}_s{step}"),
    (r"^u_road\.u_check_gate\.u_icg(_split\d+)?$", "bank_check"),
    (r"^u_road\.u_word0_gate\.u_icg(_split\d+)?$", "score_word0"),
    (r"^u_road\.u_word1_gate\.u_icg(_split\d+)?$", "score_word1"),
    (r"^u_road\.u_best_gate\.u_icg(_split\d+)?$", "score_best"),
    (r"^u_road\.u_mask_gate\.u_icg(_split\d+)?$", "score_mask"),
    (r"^u_road\.u_writer\.u_binned_gate\.u_icg(_split\d+)?$", "stub_binned"),
    (r"^u_road\.u_writer\.bank\[\d+\]\.lane_queue\[\d+\]\.u_entry[01]_gate\.u_icg(_split\d+)?$", "stub_queue"),
    (r"^u_road\.u_writer\.u_count_gate\.u_icg(_split\d+)?$", "stub_count"),
    (r"^u_road\.u_writer\.u_write_gate\.u_icg(_split\d+)?$", "stub_write"),
]
CLOCK_PORT = "clk"

# Ungated registers to stages
# A register clocked straight from clk has no gate to name its stage, so it is
# placed by its own name. The RTL names a register <stage>_<signal>, which the
# first row reads. Synthesis names some registers after the port or wire they
# drive, and each row after it gives the RTL register and why it has no gate.
UNGATED = [
    (r"(^|\.)(?P<stage>%s)[_\[][^.]*$" % STAGE_PREFIX, "{stage}"),
    # valid bits of a refit pass, reset and loaded every cycle
    (r"^u_refit_chain\.(pass\d\.)?refit(?P<number>\d)\.(tail\.)?s(?P<step>\d)_valid_reg$", "refit{number}_s{step}"),
    # stub_binned_request, named after the stub_push wire of its lane, has a reset
    (r"\.u_writer\.bank\[\d+\]\.lane_queue\[\d+\]\.stub_push_reg$", "stub_binned"),
    # stub_port_data, named after the binning wires, is a port register
    (r"\.u_writer\.binning\[\d+\]\.(bin|layer|offset)\[\d+\]_reg$", "stub_port"),
    # window and half state of the writer, reset and loaded every cycle
    (r"\.u_writer\.stub_window_", "stub_binned"),
    (r"\.u_writer\.half_state\[\d+\]\.stub_half_", "stub_count"),
    (r"^u_road\.half_event\[", "stub_count"),
    # stub_queue_drain, named after lane_pop, has a reset
    (r"\.u_writer\.bank\[\d+\]\.lane_pop\[", "stub_queue"),
    # stub_write_enable, named after the SRAM wrapper's input, has a reset
    (r"\.u_bank\.u_sram\.write_enable_reg$", "stub_write"),
    # mon_stub_drop has a reset
    (r"^mon_stub_drop\[", "stub_write"),
    # configuration registers and their write strobe, named after the ports they drive, have a reset
    (r"^(config_|phi_window\[|edge_window\[)", "bank_check"),
    # link_decode_ftable_write and link_decode_error, named after their ports, have a reset
    (r"^(ftable_write|mon_link_error)_reg$", "link_decode"),
    # out_port_valid, named after rc_valid, has a reset
    (r"^rc_valid_reg$", "out_port"),
    # passthru_south_data, named after pt_out, loads every cycle
    (r"^pt_out\[", "passthru_south"),
    # reset_region_*, named after the region resets
    (r"^rst_(link|writer|road|refit|output)_n_reg$", "reset_region"),
]

# The valid bit of a pass's last stage, reset and loaded every cycle, takes the
# name of its out_valid port, of the next pass's in_valid port or, in the last
# pass, of the chain's refit_valid.
for number, length in enumerate(PASS_LENGTHS, start=1):
    UNGATED.append((r"^u_refit_chain\.(pass%d\.)?refit%d\.out_valid_reg$" % (number, number),
                    "refit%d_s%d" % (number, length)))
    UNGATED.append((r"^u_refit_chain\.(pass%d\.)?refit%d\.in_valid_reg$" % (number + 1, number + 1),
                    "refit%d_s%d" % (number, length)))
UNGATED.append((r"^refit_valid_reg$", "refit%d_s%d" % (LAST_PASS, PASS_LENGTHS[-1])))

GATE_PATTERNS = [(re.compile(pattern), stage) for pattern, stage in GATES]
UNGATED_PATTERNS = [(re.compile(pattern), stage) for pattern, stage in UNGATED]
CLONE = re.compile(r"^(?P<original>.+)_clone\d+$")


class CheckError(Exception):
    pass


def stages_matching(patterns, name):
    """Return the stages whose rows match a name."""
    found = []
    for pattern, template in patterns:
        match = pattern.search(name)
        if match:
            found.append(template.format(**match.groupdict()))
    return found


def run_openroad(args, dump, log):
    environment = dict(os.environ, STAGE_DB=args.db, STAGE_OUT=dump, STAGE_SPEF=args.spef or "",
                       STAGE_PROPAGATED="1" if args.propagated else "0")
    command = [args.openroad, "-no_init", "-exit", "-threads", str(args.threads),
               os.path.join(ROOT, "scripts", "stage_paths.tcl")]
    print("stage_balance: running %s" % " ".join(command), flush=True)
    with open(log, "w") as log_handle:
        try:
            process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError("cannot start %s: %s" % (args.openroad, error))
        for line in process.stdout:
            log_handle.write(line)
            if line.startswith("stage_paths:") or "Error" in line or "ERROR" in line:
                print("  " + line.rstrip(), flush=True)
        process.wait()
    if process.returncode != 0:
        raise CheckError("openroad exited with %d, log %s" % (process.returncode, log))


def read_dump(path):
    """Read the register and path dump of stage_paths.tcl."""
    if not os.path.exists(path):
        raise CheckError("no path dump %s" % path)
    header = {}
    registers = {}
    gates = set()
    resets = set()
    macros = set()
    paths = {"all": {}, "judged": {}}
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            kind = fields[0]
            if complete:
                raise CheckError("%s:%d: text after the end marker" % (path, number))
            if kind == "end" and len(fields) == 1:
                complete = True
            elif kind in ("database", "parasitics", "corner", "period_ps", "clocks") and len(fields) == 2:
                header[kind] = fields[1]
            elif kind == "macro" and len(fields) == 3:
                macros.add(fields[1])
            elif kind == "gate" and len(fields) == 3:
                gates.add(fields[1])
            elif kind == "register" and len(fields) == 5:
                registers[fields[1]] = (fields[3], fields[4])
            elif kind == "reset" and len(fields) == 2:
                resets.add(fields[1])
            elif kind in paths and len(fields) == 6:
                try:
                    slack, delay, arrival = (float(value) for value in fields[3:6])
                except ValueError:
                    raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
                paths[kind][fields[1]] = {"start": fields[2], "slack": slack, "delay": delay, "arrival": arrival}
            else:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    if not complete:
        raise CheckError("%s ends without its end marker, the dump was cut short" % path)
    for key in ("database", "parasitics", "corner", "period_ps", "clocks"):
        if key not in header:
            raise CheckError("%s has no %s line" % (path, key))
    if not registers:
        raise CheckError("%s lists no registers" % path)
    if not paths["all"] or not paths["judged"]:
        raise CheckError("%s holds no timing paths" % path)
    return header, registers, gates, resets, macros, paths


def start_kind(start, registers, macros):
    if "/" not in start:
        return "port"
    instance = start.rsplit("/", 1)[0]
    if instance in macros:
        return "SRAM"
    if instance in registers:
        return "flop"
    return "other"


def map_gates(gates):
    """Place each clock gate in its stage."""
    stages = {}
    unknown = []
    for gate in sorted(gates):
        found = stages_matching(GATE_PATTERNS, gate)
        if len(found) == 1 and found[0] in STAGE_NAMES:
            stages[gate] = found[0]
        elif not found:
            unknown.append("%s (matches no gate row)" % gate)
        elif len(found) == 1:
            unknown.append("%s (stage %s is not in the table)" % (gate, found[0]))
        else:
            unknown.append("%s (%s)" % (gate, ", ".join(found)))
    return stages, unknown


def map_registers(registers, gate_stages):
    """Place each register by its clock gate, or by its name where it has none."""
    members = {stage: [] for stage in STAGE_NAMES}
    stage_of = {}
    unmapped = []
    ambiguous = []
    counts = {"gate": 0, "name": 0}
    for name in sorted(registers):
        kind, source = registers[name]
        if kind == "gate":
            if source in gate_stages:
                stage_of[name] = gate_stages[source]
                counts["gate"] += 1
            else:
                unmapped.append("%s (clocked by %s, which names no stage)" % (name, source))
            continue
        if kind == "none":
            unmapped.append("%s (clock pin without a driver)" % name)
            continue
        if kind != "port" or source != CLOCK_PORT:
            unmapped.append("%s (clocked from %s %s)" % (name, kind, source))
            continue
        clone = CLONE.match(name)
        found = stages_matching(UNGATED_PATTERNS, clone.group("original") if clone else name)
        if len(found) == 1 and found[0] in STAGE_NAMES:
            stage_of[name] = found[0]
            counts["name"] += 1
        elif not found:
            unmapped.append("%s (ungated, matches no name row)" % name)
        elif len(found) == 1:
            unmapped.append("%s (ungated, stage %s is not in the table)" % (name, found[0]))
        else:
            ambiguous.append("%s (%s)" % (name, ", ".join(found)))

    # Hold each clone to its original
    # A clone copies the clock of its original, so a clone in another stage
    # means a clock that was moved after cloning.
    split = []
    for name, stage in stage_of.items():
        match = CLONE.match(name)
        if match and match.group("original") in stage_of and stage_of[match.group("original")] != stage:
            split.append("%s (%s, original in %s)" % (name, stage, stage_of[match.group("original")]))

    for name, stage in stage_of.items():
        members[stage].append(name)
    return members, unmapped, ambiguous, sorted(split), counts


def worst(paths, names):
    """Worst-slack path ending at the data pin of any register in names."""
    best = None
    for name in names:
        path = paths.get(name + "/D")
        if path and (best is None or path["slack"] < best["slack"]):
            best = dict(path, end=name + "/D")
    return best


def evaluate(members, registers, macros, paths, period):
    rows = []
    for stage, cycle, exempt in STAGES:
        names = members[stage]
        row = {"stage": stage, "cycle": cycle, "exempt": exempt, "registers": len(names),
               "untimed": sum(1 for name in names if name + "/D" not in paths["all"]),
               "worst": worst(paths["all"], names), "judged": worst(paths["judged"], names)}
        if row["worst"]:
            row["worst"]["kind"] = start_kind(row["worst"]["start"], registers, macros)
        rows.append(row)

    judged = [row for row in rows if not row["exempt"]]
    missing = [row["stage"] for row in judged if row["judged"] is None]
    if missing:
        raise CheckError("no register-to-register path into stage %s, so it cannot be judged; "
                         "mark it exempt with a reason or fix its patterns" % ", ".join(missing))
    slowest = max(judged, key=lambda row: row["judged"]["delay"])
    floor = slowest["judged"]["delay"] - PERIOD_SHARE * period
    for row in rows:
        if row["exempt"]:
            row["verdict"] = "exempt"
        else:
            row["verdict"] = "pass" if row["judged"]["delay"] >= floor else "FAIL"
    return rows, slowest, floor


def display_path(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def short(name, width):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def write_report(path, header, rows, slowest, floor, period, unmapped_count):
    failed = [row for row in rows if row["verdict"] == "FAIL"]
    lines = [
        "Stage balance of %s" % display_path(header["database"]),
        "",
        "corner %s, clocks %s, parasitics %s" % (header["corner"], header["clocks"], header["parasitics"]),
        "period %.0f ps, slowest judged stage %s at %.1f ps, floor %.1f ps (slowest less %d%% of the period)"
        % (period, slowest["stage"], slowest["judged"]["delay"], floor, round(PERIOD_SHARE * 100)),
        "delay is the data arrival less the launch clock arrival, slack is the setup slack of the same path",
        "a judged path starts at a flop outside the reset distribution, so paths from an SRAM, an input port",
        "or a reset register are left out",
        "",
    ]
    head = "%-15s %-5s %6s %8s %8s %-5s %8s %8s %-7s %-19s %-48s %s" % (
        "stage", "cycle", "flops", "delay", "slack", "from", "judged", "j_slack", "verdict", "exempt",
        "worst path start", "worst path end")
    lines += [head, "-" * len(head)]
    for row in rows:
        worst_path = row["worst"]
        judged_path = row["judged"]
        lines.append("%-15s %-5s %6d %8s %8s %-5s %8s %8s %-7s %-19s %-48s %s" % (
            row["stage"], row["cycle"], row["registers"],
            "%.1f" % worst_path["delay"] if worst_path else "-",
            "%.1f" % worst_path["slack"] if worst_path else "-",
            worst_path["kind"] if worst_path else "-",
            "%.1f" % judged_path["delay"] if judged_path else "-",
            "%.1f" % judged_path["slack"] if judged_path else "-",
            row["verdict"], row["exempt"] or "-",
            short(worst_path["start"], 48) if worst_path else "-",
            worst_path["end"] if worst_path else "-"))
    lines.append("")
    for row in rows:
        if row["untimed"]:
            lines.append("%s: %d registers without a timed path into their D pin" % (row["stage"], row["untimed"]))
    lines.append("registers %d, stages %d, unmapped %d" % (sum(row["registers"] for row in rows), len(rows),
                                                         unmapped_count))
    if failed:
        lines.append("20%% rule FAILS for %d stages: %s" % (len(failed), ", ".join(row["stage"] for row in failed)))
    else:
        lines.append("20% rule holds for every judged stage")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return text


def write_table(path, rows):
    columns = ["stage", "cycle", "registers", "exempt", "verdict", "delay_ps", "slack_ps", "start_kind",
               "start", "end", "judged_delay_ps", "judged_slack_ps", "judged_start", "judged_end"]
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            worst_path = row["worst"] or {}
            judged_path = row["judged"] or {}
            values = [row["stage"], row["cycle"], row["registers"], row["exempt"] or "-", row["verdict"],
                      worst_path.get("delay", "-"), worst_path.get("slack", "-"), worst_path.get("kind", "-"),
                      worst_path.get("start", "-"), worst_path.get("end", "-"),
                      judged_path.get("delay", "-"), judged_path.get("slack", "-"),
                      judged_path.get("start", "-"), judged_path.get("end", "-")]
            handle.write("\t".join(str(value) for value in values) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/mrf_engine/3_3_place.odb")
    parser.add_argument("--spef", help="routed parasitics; the clocks are then propagated")
    parser.add_argument("--propagated", action="store_true", help="propagate the clocks without a SPEF")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/stage"))
    parser.add_argument("--dump", help="read this path dump instead of running openroad")
    parser.add_argument("--copy", help="also write the text report here, for example runs/NAME.stage.txt")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.spef:
        args.propagated = True
        args.spef = os.path.abspath(args.spef)
    args.db = os.path.abspath(args.db)

    print("stage_balance: stage table for %d refit passes" % PASS_COUNT)

    os.makedirs(args.out, exist_ok=True)
    dump = args.dump
    if dump is None:
        if not os.path.exists(args.db):
            raise CheckError("no database %s" % args.db)
        dump = os.path.join(args.out, "stage_paths.tsv")
        if os.path.exists(dump):
            os.remove(dump)
        run_openroad(args, dump, os.path.join(args.out, "stage_paths.log"))

    print("stage_balance: reading %s" % dump, flush=True)
    header, registers, gates, resets, macros, paths = read_dump(dump)
    period = float(header["period_ps"])
    print("stage_balance: %d registers, %d clock gates, %d endpoint paths, %d flop-to-flop endpoint paths"
          % (len(registers), len(gates), len(paths["all"]), len(paths["judged"])), flush=True)

    print("stage_balance: mapping clock gates and registers to %d stages" % len(STAGES), flush=True)
    gate_stages, unknown_gates = map_gates(gates)
    members, unmapped, ambiguous, split, counts = map_registers(registers, gate_stages)
    print("stage_balance: %d registers placed by their clock gate, %d ungated registers by name"
          % (counts["gate"], counts["name"]), flush=True)
    for title, names in (("clock gates name no stage", unknown_gates),
                         ("registers cannot be placed in a stage", unmapped),
                         ("ungated registers match more than one name row", ambiguous),
                         ("clones lie in another stage than their originals", split)):
        if names:
            print("stage_balance: %d %s:" % (len(names), title))
            for name in names[:30]:
                print("  " + name)
            if len(names) > 30:
                print("  ... %d more" % (len(names) - 30))
    empty = [stage for stage in STAGE_NAMES if not members[stage]]
    if empty:
        print("stage_balance: stages without registers: %s" % ", ".join(empty))
    if unknown_gates or unmapped or ambiguous or split or empty:
        raise CheckError("the stage mapping does not fit the database")

    # The reset registers found by query must be the reset stages of the table
    table_resets = set(members["reset_port"] + members["reset_region"])
    if resets != table_resets:
        raise CheckError("the reset distribution found from rst_n (%s) differs from the reset stages of the table (%s)"
                         % (", ".join(sorted(resets)), ", ".join(sorted(table_resets))))

    rows, slowest, floor = evaluate(members, registers, macros, paths, period)
    report = os.path.join(args.out, "stage_report.txt")
    text = write_report(report, header, rows, slowest, floor, period, len(unmapped))
    write_table(os.path.join(args.out, "stage_report.tsv"), rows)
    print(text, end="")
    print("stage_balance: wrote %s and stage_report.tsv" % report)
    if args.copy:
        shutil.copyfile(report, args.copy)
        print("stage_balance: copied the report to %s" % args.copy)
    if any(row["verdict"] == "FAIL" for row in rows):
        print("stage_balance: FAILED: 20% rule")
        return 1
    print("stage_balance: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("stage_balance: FAILED: %s" % error)
        sys.exit(1)
