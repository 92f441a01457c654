#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time

from prove_mutant import ROOT, ungate

# Each case: the proof's top in tb/, the RTL under it and the rules it asserts.
CASES = {
    "lane": {
        "top": "lane_framing",
        "rtl": ["rtl/top/ingress_lane.sv"],
        "summary": "half rule on one ingress lane's link, pushes free within the lane's own input rules",
    },
    "host": {
        "top": "host_framing",
        "rtl": ["rtl/top/ingress_lane.sv", "rtl/top/host_ingress.sv"],
        "summary": "half and packet rules on the four links of host_ingress, host port free",
    },
    "ingress": {
        "top": "ingress_order",
        "rtl": ["rtl/slice/slice_ingress.sv"],
        "summary": "admissions spaced and only with room, completions only for outstanding stores at slice_ingress, under both link rules",
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--lane", help="a copy of ingress_lane.sv to prove instead of the RTL's")
    parser.add_argument("--ingress", help="a copy of slice_ingress.sv to prove instead of the RTL's")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "framing"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    case = CASES[args.case]
    folder = os.path.join(os.path.abspath(args.out), args.case)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()

    # SOURCES
    # Clock gates become their enables, as in the mutant proofs.
    names = []
    for name in case["rtl"]:
        path = os.path.join(ROOT, name)
        if args.lane and name.endswith("ingress_lane.sv"):
            path = os.path.abspath(args.lane)
        if args.ingress and name.endswith("slice_ingress.sv"):
            path = os.path.abspath(args.ingress)
        with open(path) as source:
            text = ungate(source.read())
        with open(os.path.join(folder, os.path.basename(name)), "w") as target:
            target.write(text)
        names.append(os.path.basename(name))
    for name in ("tb/link_rule.sv", "tb/{}.sv".format(case["top"])):
        shutil.copy(os.path.join(ROOT, name), folder)
        names.append(os.path.basename(name))

    # PROOF
    # PDR must find an invariant.  A counterexample, the time limit or a tool
    # failure all leave the proof failed.
    job = "\n".join([
        "[options]",
        "mode prove",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        "read_slang --top {} -j 1 --single-unit --ignore-timing {}".format(case["top"], " ".join(names)),
        "prep -top {}".format(case["top"]),
        "",
        "[files]",
    ] + [os.path.join(folder, name) for name in names]) + "\n"
    with open(os.path.join(folder, "framing.sby"), "w") as target:
        target.write(job)
    log = os.path.join(folder, "sby.log")
    try:
        with open(log, "w") as output:
            subprocess.run(["sby", "-f", "-d", os.path.join(folder, "work"), os.path.join(folder, "framing.sby")],
                           cwd=folder, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return verdict(args.case, "FAIL", "undecided after the time limit", start)
    status = os.path.join(folder, "work", "status")
    result = open(status).read().split()[0] if os.path.exists(status) else "ERROR"
    if result == "PASS":
        return verdict(args.case, "PASS", case["summary"] + " (invariant found)", start)
    if result == "FAIL":
        return verdict(args.case, "FAIL", "counterexample found, see work/engine_0/trace.vcd", start)
    return verdict(args.case, "FAIL", "no verdict ({}), see sby.log".format(result), start)


def verdict(name, result, message, start):
    print("FRAMING {} {}: {} ({} s)".format(result, name, message, int(time.time() - start)))
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
