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
from prove_mutant import SLICE_FILES, ungate  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Mutant 13 of the slice's seed 105 draw: the timer's read is granted in a
# cycle that writes its row.
MUTANT = ("rtl/slice/tx_sched.sv",
          r"&& !\(meta_write && meta_write_slot == timer_read_slot\)\n",
          "&& !(1'b0)\n")

# Slot pool that counts a slot as sent from its allocation (must fail).
SENT_AT_ALLOCATION = ("rtl/slice/slot_pool.sv",
                      r"sent <= \(sent \| sent_one_hot\) & ~alloc_one_hot;",
                      "sent <= sent | sent_one_hot | alloc_one_hot;")

# The slice's memories return any data, so the rule cannot rest on their contents.
FREE_MEMORIES = """module mem_1r1w_128x64 (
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

module mem_1r1w_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);
endmodule

module mem_sp_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);
endmodule
"""

# Registers start at zero, the first cycle is a reset and scan is off.  With
# free ring data the destination pipeline could release any slot, so its
# releases are held to the slot pool's own rule (never a free or held slot).
SLICE_RULES = """module slice_rules (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] release_mask,
  input  logic [63:0] live,
  input  logic [63:0] held
);
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    assume (!scan_en);
    assume ((release_mask & (~live | held)) == '0);
    if (first) begin
      assume (!rst_n);
    end
  end
endmodule

bind rde_slice slice_rules u_slice_rules (
  .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .release_mask (release_mask), .live (live), .held (held));
bind rde_slice fresh_slot_check #(.GIVEN (1'b0)) u_fresh_slot_check (
  .clk (clk), .seq_valid (seq_valid), .seq_slot (seq_slot), .live (live), .sent (sent));
"""

UNIT_FILES = [
    "rtl/common/mem_1r1w_64x64.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/slice/retx_timer.sv",
    "rtl/slice/tx_sched.sv",
    "tb/transmit_unit.sv",
]

UNIT_RULE = """bind transmit_unit fresh_slot_check #(.GIVEN (1'b1)) u_fresh_slot_check (
  .clk (clk), .seq_valid (seq_valid), .seq_slot (seq_slot), .live (live), .sent (sent));
"""


def copy_sources(folder, names, edits):
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in names:
        with open(os.path.join(ROOT, name)) as source:
            text = source.read()
        for file_name, pattern, replacement in edits:
            if file_name == name:
                text, count = re.subn(pattern, replacement, text)
                if count != 1:
                    sys.exit("prove_seq_slot: edit of {} matched {} times".format(name, count))
        path = os.path.join(folder, os.path.basename(name))
        with open(path, "w") as target:
            target.write(ungate(text))
        paths.append(path)
    return paths


def write_text(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as target:
        target.write(text)
    return path


def slice_job(folder, edits, search):
    # The macros' wrappers are replaced by free memories.
    names = [name for name in SLICE_FILES if not name.startswith("rtl/common/mem_")]
    paths = [write_text(folder, "memories.sv", FREE_MEMORIES)] + copy_sources(folder, names, edits)
    paths += [os.path.join(ROOT, "tb", "fresh_slot_check.sv"), write_text(folder, "slice_rules.sv", SLICE_RULES)]
    script = [
        "read_slang --top rde_slice -j 1 --single-unit --ignore-timing {}".format(" ".join(paths)),
        "hierarchy -top rde_slice",
        "proc",
        "flatten",
        # The units' own checks need the slice's link rules, so only this rule stays.
        "chformal -remove t:$check a:src=*fresh_slot_check.sv* %d a:src=*slice_rules.sv* %d",
        "select -assert-count 1 t:$check a:src=*fresh_slot_check.sv* %i",
        "memory_map",
        # Out-of-range selects map to undefined bits, which the model writer refuses.
        "techmap",
        "opt -fast",
        "setundef -undriven -anyseq",
        "setundef -anyseq",
        "setundef -init -zero",
    ]
    # A broken pool is searched for a counterexample from reset.
    return ("abc bmc3", 40, script) if search else ("abc pdr", 1, script)


def unit_side(folder, side, edits, given):
    paths = copy_sources(os.path.join(folder, side), UNIT_FILES, edits)
    if given:
        paths += [os.path.join(ROOT, "tb", "fresh_slot_check.sv"), write_text(os.path.join(folder, side), "rule.sv", UNIT_RULE)]
    return [
        "read_slang --top transmit_unit -j 1 --single-unit --ignore-timing {}".format(" ".join(paths)),
        "hierarchy -top transmit_unit",
        "proc",
        # The scheduler's own checks assume a slice around it.
        "chformal -remove t:$check a:src=*tx_sched.sv* %i",
        "setundef -anyseq",
        "memory",
        "opt -fast",
        # Every register is compared, so the induction needs one step.
        "expose -dff w:* w:*u_fresh_slot_check* %d",
        "rename transmit_unit {}".format(side),
        "design -stash {}".format(side),
    ]


def unit_job(folder, given, depth):
    script = unit_side(folder, "gold", [], given) + unit_side(folder, "gate", [MUTANT], False)
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "setundef -init -zero",
        "select -assert-count {} t:$check t:$assume %u a:src=*fresh_slot_check.sv* %i".format(1 if given else 0),
    ]
    return "smtbmc yices", depth, script


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", choices=["slice", "unit"])
    parser.add_argument("--broken", choices=["sent-at-allocation", "unassumed"])
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "seq-slot"))
    args = parser.parse_args()
    name = args.proof + ("-" + args.broken if args.broken else "")
    folder = os.path.join(os.path.abspath(args.out), name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    if args.proof == "slice":
        if args.broken not in (None, "sent-at-allocation"):
            sys.exit("prove_seq_slot: the slice proof has no case {}".format(args.broken))
        engine, depth, script = slice_job(folder, [SENT_AT_ALLOCATION] if args.broken else [], bool(args.broken))
    else:
        if args.broken not in (None, "unassumed"):
            sys.exit("prove_seq_slot: the unit proof has no case {}".format(args.broken))
        engine, depth, script = unit_job(folder, not args.broken, args.depth)
    mode = "bmc" if engine == "abc bmc3" else "prove"
    lines = ["[options]", "mode {}".format(mode), "depth {}".format(depth), "", "[engines]", engine, "", "[script]"] + script
    job = write_text(folder, "proof.sby", "\n".join(lines) + "\n")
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
    elif status == 0 and "DONE (PASS, rc=0)" in text:
        result, message = "PASS", "the rule holds in every cycle" if args.proof == "slice" else \
            "RTL and mutant 105-13 equal in every cycle under the rule (induction at depth {})".format(depth)
    elif "DONE (FAIL" in text:
        result, message = "FAIL", "counterexample found, see sby.log"
    else:
        result, message = "FAIL", "sby ended with status {} and no proof, see sby.log".format(status)
    print("PROVE {} seq-slot-{}: {} ({} s)".format(result, name, message, seconds))
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
