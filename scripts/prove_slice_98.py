#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

from prove_mutant import ROOT, SLICE_98_EDIT, ungate

# The macro's read data are free, so every value they may take is covered.
FREE_MEMORY = """module mem_1r1w_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);
endmodule
"""

# Broken inputs for the -fails target: one ingress rule left out each.
BROKEN = {
    "spacing": r"      assume \(!\(admit_valid && admit_before\)\);\n",
    "tail-completion": r"      assume \(!complete_valid \|\| outstanding != 3'd0\);\n",
}

# The only read of list_done in dest_pipe.
DONE_READ = "assign store_ready = list_valid[list_issue] && list_done[list_issue];"


def check_rtl(text):
    """Stop unless the mutant's edit applies and list_done feeds store_ready alone."""
    _, count = re.subn(SLICE_98_EDIT[1], SLICE_98_EDIT[2], text)
    if count != 1:
        sys.exit("prove_slice_98: the mutant's edit matched {} times".format(count))
    reads = [line.strip() for line in text.splitlines()
             if "list_done" in line and not re.match(r"\s*(logic\b|list_done(\[\w+\])? <=)", line)]
    if reads != [DONE_READ]:
        sys.exit("prove_slice_98: list_done is read outside store_ready: {}".format(reads))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken", choices=sorted(BROKEN))
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--source", help="a copy of dest_pipe.sv to prove instead of the RTL's")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "prove"))
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    name = "slice-98" + ("-" + args.broken if args.broken else "")
    folder = os.path.join(os.path.abspath(args.out), name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()

    # SOURCES
    with open(os.path.abspath(args.source) if args.source else os.path.join(ROOT, "rtl", "slice", "dest_pipe.sv")) as source:
        text = source.read()
    check_rtl(text)
    text, count = re.subn(r"\n  // ASSERTIONS\n.*(?=\nendmodule)", "\n", text, flags=re.S)
    if count != 1:
        sys.exit("prove_slice_98: the RTL's assertions were not found")
    with open(os.path.join(folder, "dest_pipe.sv"), "w") as target:
        target.write(ungate(text))
    with open(os.path.join(folder, "memory.sv"), "w") as target:
        target.write(FREE_MEMORY)
    with open(os.path.join(ROOT, "tb", "list_done_shadow.sv")) as source:
        checker = source.read()
    if args.broken:
        checker, count = re.subn(BROKEN[args.broken], "", checker)
        if count != 1:
            sys.exit("prove_slice_98: rule {} not found in the checker".format(args.broken))
    with open(os.path.join(folder, "list_done_shadow.sv"), "w") as target:
        target.write(checker)
    names = ["memory.sv", "dest_pipe.sv", "list_done_shadow.sv"]

    # PROOF
    # The RTL's own assertions are left out, as are the outputs with the
    # datapath behind them, so the checker sees only the store list.  k-induction over the checker's invariants.  Only a passed induction step
    # counts, and a failed base case is a trace from reset.
    job = "\n".join([
        "[options]",
        "mode prove",
        "depth {}".format(args.depth),
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        "read_slang --top dest_pipe -j 1 --single-unit --ignore-timing {}".format(" ".join(names)),
        "prep -top dest_pipe",
        "flatten",
        "delete -output o:*",
        "opt_clean",
        "setundef -undriven -anyseq",
        "",
        "[files]",
    ] + [os.path.join(folder, file_name) for file_name in names]) + "\n"
    with open(os.path.join(folder, "slice-98.sby"), "w") as target:
        target.write(job)
    log = os.path.join(folder, "sby.log")
    try:
        with open(log, "w") as output:
            subprocess.run(["sby", "-f", "-d", os.path.join(folder, "work"), os.path.join(folder, "slice-98.sby")],
                           cwd=folder, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return verdict(name, "FAIL", "undecided after the time limit", start)
    status = os.path.join(folder, "work", "status")
    result = open(status).read().split()[0] if os.path.exists(status) else "ERROR"
    if result == "PASS":
        return verdict(name, "PASS", "store_ready of the RTL and the mutant equal in every cycle ({}-induction)"
                       .format(args.depth), start)
    if result == "FAIL":
        return verdict(name, "FAIL", "counterexample from reset, see work/engine_0/trace.vcd", start)
    return verdict(name, "FAIL", "no verdict ({}), see sby.log".format(result), start)


def verdict(name, result, message, start):
    print("PROVE {} {}: {} ({} s)".format(result, name, message, int(time.time() - start)))
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
