#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from prove_mutant import ungate  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UNIT_FILES = [
    "rtl/common/mem_1r1w_64x64.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/slice/retx_timer.sv",
    "rtl/slice/tx_sched.sv",
    "tb/transmit_unit.sv",
    "tb/meta_reread_check.sv",
]

# Mutant 21 of the slice: the timer asks for its row again in the waiting cycle.
MUTANT = ("rtl/slice/retx_timer.sv",
          r"assign read_valid = candidate && !waiting;",
          "assign read_valid = candidate && !1'b0;")

# Broken units for the failing runs.  The scheduler grants the timer's read
# while the same row is written, so the row changes between the timer's read
# and its repeat.  The timer moves to the next slot as its read is granted,
# so it waits on a row that it did not read.
BROKEN = {}
BROKEN["write-between"] = ("rtl/slice/tx_sched.sv",
                 r"assign timer_read_grant = timer_read_valid && !issue && !t1_valid\n"
                 r"\s*&& !\(meta_write && meta_write_slot == timer_read_slot\)\n",
                 "assign timer_read_grant = timer_read_valid && !issue && !t1_valid\n")
BROKEN["timer-moves"] = ("rtl/slice/retx_timer.sv",
                         r"(      else if \(read_valid && read_grant\) begin\n        waiting <= 1'b1;\n)",
                         r"\1        walk <= walk + 6'd1;\n")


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
                    sys.exit("prove_reread: edit of {} matched {} times".format(name, count))
        if name == "rtl/slice/tx_sched.sv":
            text = ungate(text)
        path = os.path.join(folder, os.path.basename(name))
        with open(path, "w") as target:
            target.write(text)
        paths.append(path)
    return paths


def read_unit(paths):
    return [
        "read_slang --top transmit_unit -j 1 --single-unit --ignore-timing {}".format(" ".join(paths)),
        "hierarchy -top transmit_unit",
        "proc",
        # The scheduler's own checks assume a slice around it (the queue
        # overflow needs the slot pool), so only the reread checks stay.
        "chformal -remove t:$check a:src=*tx_sched.sv* %i",
        "setundef -anyseq",
    ]


def properties_script(folder, edits):
    paths = prepare(os.path.join(folder, "unit"), edits) + [os.path.join(ROOT, "tb/formal_reset.sv")]
    return read_unit(paths) + ["memory -nomap", "opt -fast"]


def mutant_script(folder, edits, checked):
    script = []
    for side, side_edits in (("gold", edits), ("gate", edits + [MUTANT])):
        script += read_unit(prepare(os.path.join(folder, side), side_edits))
        # Only the RTL side is held to the reread checks, which the mutant
        # breaks by design.  Every register except the checker's own is
        # compared, memories row by row.
        if side == "gate" or not checked:
            script.append("chformal -remove")
        script += [
            "memory",
            "opt -fast",
            "expose -dff w:* w:*u_meta_reread_check* %d",
            "rename transmit_unit {}".format(side),
            "design -stash {}".format(side),
        ]
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "setundef -init -zero",
        "select -assert-min {} t:$check t:$assert".format(5 if checked else 1),
    ]
    return script


def write_job(folder, name, script, depth):
    lines = ["[options]", "mode prove", "depth {}".format(depth), "", "[engines]", "smtbmc yices", "", "[script]"]
    lines += script
    path = os.path.join(folder, name + ".sby")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", choices=["properties", "mutant"])
    parser.add_argument("--broken", choices=sorted(BROKEN))
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "reread"))
    args = parser.parse_args()
    name = args.proof + ("-" + args.broken if args.broken else "")
    folder = os.path.join(os.path.abspath(args.out), name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    edits = [BROKEN[args.broken]] if args.broken else []
    if args.proof == "properties":
        script = properties_script(folder, edits)
    else:
        # A broken unit is compared without the reread checks, so that the
        # comparison itself is seen to fail.
        script = mutant_script(folder, edits, checked=not args.broken)
    job = write_job(folder, "proof", script, args.depth)
    start = time.time()

    log = os.path.join(folder, "sby.log")
    with open(log, "w") as output:
        process = subprocess.Popen(["sby", "-f", job], cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            status = None
    seconds = int(time.time() - start)
    with open(log) as source:
        text = source.read()

    if status is None:
        result, message = "FAIL", "no verdict within {} s (undecided), see sby.log".format(args.timeout)
    elif status == 0 and re.search(r"summary: engine_0 \(smtbmc yices\) returned pass for induction", text) \
            and re.search(r"DONE \(PASS, rc=0\)", text):
        result, message = "PASS", "base case and induction at depth {} hold".format(args.depth)
    elif "DONE (FAIL" in text:
        failed = sorted(set(re.findall(r"Assert failed in \S+: (\S+)", text)))
        failed = ["RTL and mutant differ" if "miter_equiv" in name else name for name in failed]
        result, message = "FAIL", "counterexample found ({}), see sby.log".format(", ".join(failed) or "see trace")
    elif "DONE (UNKNOWN" in text:
        result, message = "FAIL", "induction fails at depth {} (undecided), see sby.log".format(args.depth)
    else:
        result, message = "FAIL", "sby ended with status {} and no proof, see sby.log".format(status)
    print("PROVE {} reread-{}: {} ({} s)".format(result, name, message, seconds))
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
