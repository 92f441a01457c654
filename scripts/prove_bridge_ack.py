#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from prove_mutant import run, verdict  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UNIT_FILES = [
    "rtl/common/sync_2ff.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/ahb_bridge_fabric.sv",
    "rtl/top/ahb_bridge_core.sv",
]

REQUEST_EXIT = (r"          if \(acknowledge_sync \|\| !core_running\) begin\n"
                r"            bridge_request <= 1'b0;\n"
                r"            state <= WAIT_LOW;\n"
                r"          end\n")

# Mutant 14 of the top's seed 104 draw: bit 0 of the next state inverted in
# REQUEST, so an ended access goes to IDLE and a waiting one to LOAD.
MUTANT_14 = ("rtl/top/ahb_bridge_fabric.sv", REQUEST_EXIT,
             "          if (acknowledge_sync || !core_running) begin\n"
             "            bridge_request <= 1'b0;\n"
             "            state <= IDLE;\n"
             "          end else begin\n"
             "            state <= LOAD;\n"
             "          end\n")

# Broken unit for the failing run: mutant 14 that also keeps the request up
# after an access, so the core holds its acknowledge into the next access.
KEEPS_REQUEST = ("rtl/top/ahb_bridge_fabric.sv", REQUEST_EXIT,
                 "          if (acknowledge_sync || !core_running) begin\n"
                 "            state <= IDLE;\n"
                 "          end else begin\n"
                 "            state <= LOAD;\n"
                 "          end\n")

VARIANTS = {
    "rtl": [],
    "mutant-14": [MUTANT_14],
    "keeps-request": [KEEPS_REQUEST],
}


def prepare(folder, edits):
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in UNIT_FILES:
        with open(os.path.join(ROOT, name)) as source:
            text = source.read()
        for file_name, pattern, replacement in edits:
            if file_name == name:
                text, count = re.subn(pattern, replacement, text)
                if count != 1:
                    sys.exit("prove_bridge_ack: edit of {} matched {} times".format(name, count))
        path = os.path.join(folder, os.path.basename(name))
        with open(path, "w") as target:
            target.write(text)
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bridge-ack"))
    parser.add_argument("--slow-clock", action="store_true",
                        help="let clk rise only once in an hclk cycle, with no fabric reset")
    parser.add_argument("--depth", type=int, default=80)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    variant = args.variant + ("-slow-clock" if args.slow_clock else "")
    name = "bridge-ack-" + variant
    folder = os.path.join(os.path.abspath(args.out), variant)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()

    # MODEL
    # Registers start at zero and both resets are free inputs, so resets at
    # any edge are covered.
    paths = prepare(os.path.join(folder, "unit"), VARIANTS[args.variant])
    aiger = os.path.join(folder, "unit.aig")
    script = [
        "read_slang -j 1 --single-unit --ignore-timing --ignore-assertions {}".format(" ".join(paths)),
        "read_verilog -sv {}".format(os.path.join(ROOT, "tb/bridge_ack_unit.sv")),
        "hierarchy -top bridge_ack_unit" + (" -chparam CLK_RISES_MIN 1 -chparam FABRIC_RESETS 0"
                                            if args.slow_clock else ""),
        "proc",
        "flatten",
        "opt -fast",
        "clk2fflogic",
        "setundef -undriven -anyseq",
        "setundef -init -zero",
        "techmap",
        "opt -fast",
        "dffunmap",
        "abc -g AND",
        "opt_clean",
        "write_aiger -zinit -map {} {}".format(os.path.join(folder, "unit.map"), aiger),
    ]
    with open(os.path.join(folder, "model.ys"), "w") as target:
        target.write("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", os.path.join(folder, "model.log"), "-s", os.path.join(folder, "model.ys")],
           folder, args.timeout) != 0:
        return verdict(name, "FAIL", "the model could not be written, see model.log", start)

    # PROOF
    # A bounded search first, then property-directed reachability. Only an
    # invariant counts as a proof.
    reduce = "read_aiger {}; strash; print_stats".format(aiger)
    log = os.path.join(folder, "bmc.log")
    run(["yosys-abc", "-c", "{}; bmc3 -F {} -T {}".format(reduce, args.depth, args.timeout)],
        folder, args.timeout + 120, log)
    with open(log) as source:
        text = source.read()
    if "was asserted in frame" in text:
        return verdict(name, "FAIL", "stale acknowledge ends an access, see bmc.log", start)

    log = os.path.join(folder, "pdr.log")
    status = run(["yosys-abc", "-c", "{}; pdr -T {}".format(reduce, args.timeout)], folder, args.timeout + 120, log)
    with open(log) as source:
        text = source.read()
    if status == 0 and "Property proved" in text:
        return verdict(name, "PASS", "every done follows its own acknowledge or a core reset (invariant found)", start)
    if "was asserted in frame" in text:
        return verdict(name, "FAIL", "stale acknowledge ends an access, see pdr.log", start)
    return verdict(name, "FAIL", "undecided, see pdr.log", start)


if __name__ == "__main__":
    sys.exit(main())
