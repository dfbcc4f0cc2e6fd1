#!/usr/bin/env python3
"""Proofs that a mutant changes no output"""

import argparse
import json
import pathlib
import re
import resource
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

PKG = "rtl/pbc_pkg.sv"
LANE = "rtl/pbc_lane.sv"
PREFIX = "rtl/pbc_prefix_sum.sv"
BROADCAST = "rtl/pbc_broadcast.sv"
GATE_FILES = ["tb/cells/ICGx2_ASAP7_75t_L.sv", "rtl/pbc_clock_gate.sv"]

# The mutant copy of a file gets a module or package name of its own, so that
# both copies can be read at once. An edit is (line, before, after).
SUM = "({1'b0, triangles} + 9'(TRIPLES_PER_BEAT - 1))"
LEVEL = "(own_level != LEVEL_NONE)"
# Mutant 10 reads a free stuck bit for each frame, so one proof covers them all.
STUCK_PORT = (10, "input  logic                                       rst_n,",
              "input  logic                                       rst_n,\n"
              "  input  logic [FRAMES-1:0]                          stuck,")
STUCK_CE = (246, "(tw_valid & (tw_frame == FRAME_BITS'(f)))",
            "(tw_valid & (stuck[f] | (tw_frame == FRAME_BITS'(f))))")
STUCK_WE = (247, "tw_valid & (tw_frame == FRAME_BITS'(f));",
            "tw_valid & (stuck[f] | (tw_frame == FRAME_BITS'(f)));")
# Mutant 23 turns the keep read test of the handover into its inverse. The
# mutant variant keeps the original test as well, so it only adds the early
# handovers, and broken is mutant 23 itself. Both act out of reset only,
# because the start state of the miter's first step is not one that the unit
# can reach. The test reads registers alone, so a state in which the edit would
# act in a later reset cycle is also met out of reset.
HELD = "(~sum_read | (walk_ahead >= REMAINING_BITS'(2)))"
EARLY = (553, HELD, "(~sum_read | rst_n | (walk_ahead >= REMAINING_BITS'(2)))")
INVERTED = (553, HELD, "((rst_n ? sum_read : ~sum_read) | (walk_ahead >= REMAINING_BITS'(2)))")
# Mutant 26 holds entry 1's end flag at 0 wherever its load condition is false.
BUFFER_LOAD = "if (pop || !entry_valid[1]) begin"
END_HOLD = (286, BUFFER_LOAD, "entry_end[1] <= 1'b0;\n    " + BUFFER_LOAD)
END_LOAD = (288, "entry_end[1] <= l1_last;", "entry_end[1] <= 1'b0;")

# replay lengths and memory cap
REPLAY_STEPS = (8, 16, 32, 64)
REPLAY_MEMORY = 8 << 30

CASES = {
    "index-beats": {
        "kind": "comb",
        "wrapper": "index_beats_miter.sv",
        "top": "index_beats_miter",
        "reference": [PKG],
        "file": PKG,
        "rename": ("package pbc_pkg;", "package pbc_pkg_mutant;"),
        "variants": {
            "mutant": {"edits": [(64, SUM, f"({SUM} | 9'd1)")]},
            "broken": {"edits": [(64, SUM, f"({SUM} | 9'd2)")]},
        },
    },
    "lane6-forward": {
        "kind": "seq",
        "wrapper": "lane_pair.sv",
        "top": "lane_pair",
        "reference": [PKG, *GATE_FILES, LANE],
        "file": LANE,
        "rename": ("module pbc_lane", "module pbc_lane_mutant"),
        "mutant_defines": ["LANE6_MODULE=pbc_lane_mutant"],
        "variants": {
            "mutant": {"edits": [(323, LEVEL, "({1'b1, own_level[0]} != LEVEL_NONE)")]},
            "broken": {"edits": [(323, LEVEL, "({1'b0, own_level[0]} != LEVEL_NONE)")]},
        },
    },
    "handover-early": {
        "kind": "seq",
        "wrapper": "prefix_handover.sv",
        "top": "prefix_handover",
        "reference": [PKG, *GATE_FILES, PREFIX],
        "file": PREFIX,
        "rename": ("module pbc_prefix_sum", "module pbc_prefix_sum_mutant"),
        "mutant_defines": ["PREFIX_MODULE=pbc_prefix_sum_mutant"],
        "variants": {
            "mutant": {"edits": [EARLY]},
            "broken": {"edits": [INVERTED]},
        },
    },
    "lane0-end": {
        "kind": "seq",
        "wrapper": "lane_buffer.sv",
        "top": "lane_buffer",
        "reference": [PKG, *GATE_FILES, LANE],
        "file": LANE,
        "rename": ("module pbc_lane", "module pbc_lane_mutant"),
        "mutant_defines": ["LANE0_MODULE=pbc_lane_mutant"],
        "variants": {
            "mutant": {"edits": [END_HOLD]},
            "broken": {"edits": [END_HOLD, END_LOAD]},
            "full": {"edits": [END_HOLD], "defines": ["FULL_PUSH"]},
        },
    },
    "broadcast-ce": {
        "kind": "seq",
        "wrapper": "broadcast_reads.sv",
        "top": "broadcast_reads",
        "reference": [PKG, *GATE_FILES, BROADCAST],
        "file": BROADCAST,
        "rename": ("module pbc_broadcast", "module pbc_broadcast_mutant"),
        "mutant_defines": ["BROADCAST_MUTANT"],
        "variants": {
            "mutant": {"edits": [STUCK_PORT, STUCK_CE]},
            "broken": {"edits": [STUCK_PORT, STUCK_CE, STUCK_WE]},
            "clash": {"edits": [STUCK_PORT, STUCK_CE], "defines": ["WRITE_READ_FRAME"]},
        },
    },
}


def fail(message):
    print(f"error: {message}", flush=True)
    sys.exit(2)


def run(command, log, limit, memory=None):
    print("  $ " + " ".join(str(word) for word in command), flush=True)

    def cap():
        resource.setrlimit(resource.RLIMIT_AS, (memory, memory))

    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit,
                                    preexec_fn=cap if memory else None)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def mutant_copy(case, variant, out):
    """Copy the mutated file into out/rtl with its edits and new name."""
    name = case["file"]
    before, after = case["rename"]
    lines = (ROOT / name).read_text().split("\n")
    for line, old, new in case["variants"][variant]["edits"]:
        if lines[line - 1].count(old) != 1:
            fail(f"{name}:{line} does not hold {old!r} exactly once")
        lines[line - 1] = lines[line - 1].replace(old, new)
        print(f"  {name}:{line}: {old.strip()} -> {new.strip()}")
    text = "\n".join(lines)
    if text.count(before) != 1:
        fail(f"{name} does not hold {before!r} exactly once")
    copy = out / "rtl" / pathlib.Path(name).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(before, after))
    return copy


def prove_comb(case, variant, copy, out, limit):
    """Prove with a SAT call that the miter output is never 1."""
    files = [ROOT / name for name in case["reference"]] + [copy, HERE / case["wrapper"]]
    script = out / "prove.ys"
    script.write_text(
        f"read_slang {' '.join(map(str, files))} --top {case['top']}\n"
        f"hierarchy -top {case['top']}\n"
        "proc\nopt\nstat\n"
        "sat -prove mismatch 0 -show-inputs -verify\n")
    code = run(["yosys", "-s", script], out / "prove.log", limit)
    log = (out / "prove.log").read_text()
    if code is None:
        return "undecided", f"no answer within {limit} s"
    if code == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        return "proved", "SAT proof finished, no input gives a different result"
    if "model found: FAIL!" in log:
        table = re.findall(r"^\s*(\\\S+\s+\d+\s+\S+\s+\S+)\s*$", log, re.M)
        return "counterexample", "inputs " + "; ".join(" ".join(row.split()) for row in table)
    return "error", f"yosys exited with {code}, see {out / 'prove.log'}"


def share_initial_state(path):
    """Start the mutant copy from the same state as the reference.

    Every register of the miter is a $ff on the global clock here. The output
    of each mutant register is taken from its reference twin in the first step
    and from its own state after that, so both copies leave one arbitrary
    start state together.
    """
    design = json.loads(path.read_text())
    module = design["modules"]["miter"]
    cells = module["cells"]
    names = module["netnames"]
    next_bit = 1 + max(bit for net in names.values() for bit in net["bits"] if isinstance(bit, int))

    # name each register bit
    bit_name = {}
    for name, net in sorted(names.items()):
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_name.setdefault(bit, (name, index))

    # check the register types
    others = sorted({cell["type"] for cell in cells.values()
                     if re.search(r"ff|latch|mem|anyinit", cell["type"]) and cell["type"] != "$ff"})
    if others:
        fail(f"registers other than $ff remain: {others}")
    register_bits = {bit for cell in cells.values() if cell["type"] == "$ff" for bit in cell["connections"]["Q"]}

    initial = next_bit
    next_bit += 1
    cells["share_initstate"] = {
        "hide_name": 0, "type": "$initstate", "parameters": {}, "attributes": {},
        "port_directions": {"Y": "output"}, "connections": {"Y": [initial]}}

    paired = 0
    missing = []
    for cell_name, cell in list(cells.items()):
        if cell["type"] != "$ff":
            continue
        q = cell["connections"]["Q"]
        named = [bit_name.get(bit, ("", 0)) for bit in q]
        side = re.match(r"(\$flatten\\)?\\?(gold|gate)\.", cell_name)
        if (side and side.group(2) == "gold") or all(name.startswith("gold.") for name, _ in named):
            continue

        # pair by cell name, else by the names of the output bits
        twin_cell = None
        if side:
            twin_cell = cells.get(cell_name[:side.start(2)] + "gold" + cell_name[side.end(2):])
        if twin_cell and twin_cell["type"] == "$ff" and len(twin_cell["connections"]["Q"]) == len(q):
            twins = twin_cell["connections"]["Q"]
        else:
            twins = []
            for name, index in named:
                twin = names.get("gold." + name[len("gate."):]) if name.startswith("gate.") else None
                if twin is None or twin["bits"][index] not in register_bits:
                    break
                twins.append(twin["bits"][index])
        if len(twins) != len(q):
            missing.append(named[0][0] or cell_name)
            continue
        raw = list(range(next_bit, next_bit + len(q)))
        next_bit += len(q)
        cell["connections"]["Q"] = raw
        cells[f"share_{cell_name}"] = {
            "hide_name": 0, "type": "$mux", "parameters": {"WIDTH": f"{len(q):032b}"}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": raw, "B": twins, "S": [initial], "Y": q}}
        paired += len(q)
    if missing:
        fail(f"{len(missing)} mutant registers have no reference twin: {missing[:10]}")
    path.write_text(json.dumps(design))
    return paired


def prove_seq(case, variant, copy, out, limit):
    """Prove with ABC's sequential equivalence engine that the miter output stays 0."""
    reference = " ".join(str(ROOT / name) for name in case["reference"])
    wrapper = HERE / case["wrapper"]
    both = [f"-D {define}" for define in case["variants"][variant].get("defines", [])]
    defines = " ".join(both)
    mutant_defines = " ".join(both + [f"-D {define}" for define in case["mutant_defines"]])
    top = case["top"]

    # build the miter of reference and mutant
    front = out / "miter.ys"
    front.write_text(
        f"read_slang --ignore-assertions {defines} {reference} {wrapper} --top {top}\n"
        f"rename {top} reference\n"
        f"read_slang --ignore-assertions {mutant_defines} {reference} {copy} {wrapper} --top {top}\n"
        f"rename {top} mutant\n"
        "proc\nopt_clean\n"
        "formalff -declockgate\n"
        "miter -equiv -make_outputs reference mutant miter\n"
        "hierarchy -top miter\nflatten\n"
        "dffunmap\nopt_clean\n"
        "select -assert-none t:$dlatch* t:$adff* t:$aldff* t:$dffsr* t:$sr t:$mem*\n"
        "select -assert-none t:$dff %x:+[CLK] t:$dff %d w:in_clk %d\n"
        "select -assert-none t:$dff r:CLK_POLARITY=0 %i\n"
        "formalff -clk2ff\n"
        # Take the clock as low, the phase in which the gates' latches follow their enable.
        "connect -set in_clk 1'b0\n"
        "opt_expr\nopt_clean\nstat\n"
        f"write_json {out / 'miter.json'}\n")
    code = run(["yosys", "-s", front], out / "miter.log", limit)
    if code is None:
        return "undecided", f"the miter build did not end within {limit} s"
    if code != 0:
        return "error", f"miter build failed, see {out / 'miter.log'}"
    paired = share_initial_state(out / "miter.json")
    print(f"  {paired} mutant register bits start from their reference twins", flush=True)

    # write the AIGER
    back = out / "aiger.ys"
    back.write_text(
        f"read_json {out / 'miter.json'}\n"
        "select -assert-none t:$dff t:$dlatch\n"
        "delete -output o:gold_* o:gate_*\n"
        "opt_expr\nopt_clean\n"
        "setundef -undriven -anyseq\n"
        "techmap\nopt_expr\nopt_clean\naigmap\nopt_clean\nstat\n"
        f"write_aiger -zinit -map {out / 'miter.aim'} {out / 'miter.aig'}\n")
    code = run(["yosys", "-s", back], out / "aiger.log", limit)
    if code is None:
        return "undecided", f"the AIGER write did not end within {limit} s"
    if code != 0:
        return "error", f"AIGER write failed, see {out / 'aiger.log'}"

    # prove, then replay a counterexample to name the outputs
    abc = f"read_aiger {out / 'miter.aig'}; print_stats; dprove -v -T {limit}"
    code = run(["yosys-abc", "-c", abc], out / "dprove.log", limit)
    log = (out / "dprove.log").read_text()
    if code is None:
        return "undecided", f"dprove did not end within {limit} s"
    if "Networks are equivalent" in log:
        return "proved", "dprove: networks are equivalent"
    found = re.search(r"Output \d+ of miter .* was asserted in frame (\d+)", log)
    if found and re.search(r"Networks are not equivalent", log, re.I):
        frames = int(found.group(1)) + 1
        return "counterexample", f"dprove: output asserted in frame {frames - 1}\n" + replay(out, frames, limit)
    return "undecided", f"dprove gave no verdict, see {out / 'dprove.log'}"


def replay(out, frames, limit):
    """Find a difference with short SAT runs and list the outputs that differ."""
    # Try short traces first. dprove's trace can come from random simulation and
    # run to hundreds of frames, and a SAT run over that many frames of the
    # 256-bit beat paths did not end.
    steps = sorted({step for step in REPLAY_STEPS if step < frames} | {min(frames, REPLAY_STEPS[-1])})
    script = out / "replay.ys"
    for length in steps:
        script.write_text(
            f"read_json {out / 'miter.json'}\n"
            "setundef -undriven -anyseq\n"
            f"sat -seq {length} -prove trigger 0 -show-inputs -show-outputs\n")
        code = run(["yosys", "-s", script], out / "replay.log", limit, REPLAY_MEMORY)
        if code != 0:
            return f"  replay failed, see {out / 'replay.log'}"
        if "model found: FAIL!" in (out / "replay.log").read_text():
            break
    else:
        return f"  no replay within {steps[-1]} steps"
    values = {}
    row = re.compile(r"^\s+(\d+)\s+\\(\S+)\s+\S+\s+\S+\s+([01x]+)\s*$")
    for line in (out / "replay.log").read_text().splitlines():
        match = row.match(line)
        if match:
            values[(int(match.group(1)), match.group(2))] = match.group(3)
    lines = []
    for (step, name), gold in sorted(values.items()):
        if name.startswith("gold_"):
            gate = values.get((step, "gate_" + name[len("gold_"):]))
            if gate is not None and gate != gold:
                lines.append(f"  step {step}: {name[len('gold_'):]} is {int(gold, 2):#x}, mutant {int(gate, 2):#x}")
    reset = [f"{step}:{value}" for (step, name), value in sorted(values.items()) if name == "in_rst_n"]
    lines.append(f"  rst_n by step {' '.join(reset)}, the wrapper holds reset in step 1")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--variant", default="mutant",
                        help="mutant, broken (a mutant that changes outputs), clash (broadcast only) or full (lane 0 only)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()

    case = CASES[args.case]
    variant = args.variant
    if variant not in case["variants"]:
        fail(f"{args.case} has no variant {variant}")
    out = pathlib.Path(args.out).resolve() / f"{args.case}-{variant}"
    out.mkdir(parents=True, exist_ok=True)
    print(f"{args.case} ({variant}) in {out}", flush=True)

    start = time.monotonic()
    copy = mutant_copy(case, variant, out)
    prove = prove_comb if case["kind"] == "comb" else prove_seq
    verdict, detail = prove(case, variant, copy, out, args.time_limit)
    used = resource.getrusage(resource.RUSAGE_CHILDREN)
    print(f"  {detail}")
    print(f"{args.case} ({variant}): {verdict.upper()}, "
          f"{time.monotonic() - start:.1f} s wall, {used.ru_utime + used.ru_stime:.1f} s CPU", flush=True)
    sys.exit({"proved": 0, "counterexample": 1}.get(verdict, 2))


if __name__ == "__main__":
    main()
