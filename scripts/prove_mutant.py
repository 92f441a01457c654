#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SLICE_FILES = [
    "rtl/common/mem_1r1w_128x64.sv",
    "rtl/common/mem_1r1w_64x64.sv",
    "rtl/common/mem_sp_256x128.sv",
    "rtl/slice/ctx_track.sv",
    "rtl/slice/dest_pipe.sv",
    "rtl/slice/retx_timer.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/slice_regs.sv",
    "rtl/slice/slot_pool.sv",
    "rtl/slice/tx_sched.sv",
    "rtl/slice/rde_slice.sv",
]

# Macros whose pins are compared and whose read data both sides share.
MACRO_BOXES = """
(* blackbox *)
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                        input [127:0] wd_in, output [127:0] rd_out);
endmodule
(* blackbox *)
module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out,
                           input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
(* blackbox *)
module fakeregfile_64x64 (input rclk, input wclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out,
                          input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
"""

# A store on the slice link is sent as a low half and a high half, so a store's
# first transfer never ends the packet and the transfer after it never starts
# one.  The monitor follows the slice's own reset.
LINK_MONITOR = """
  logic link_transfer;
  logic link_store_first;
  logic link_after_store_first;
  logic link_violation;
  logic link_violated;

  assign link_transfer = in_in_valid && gold_in_ready;
  assign link_store_first = link_transfer && in_in_first && in_in_op == 2'b00;
  assign link_violation = in_rst_n && ((link_store_first && in_in_last) || (link_transfer && in_in_first && link_after_store_first));

  always_ff @(posedge in_clk) begin
    if (!in_rst_n) begin
      link_after_store_first <= 1'b0;
    end
    else if (link_transfer) begin
      link_after_store_first <= link_store_first;
    end
  end

  always_ff @(posedge in_clk) begin
    link_violated <= link_violated || link_violation;
  end

  assign excluded = link_violated || link_violation;
"""

# The mutant's reported bits take the updates of normal operation while the
# reset is asserted.
REPORTED_IN_RESET = r"""\1        for (int slice = 0; slice < 4; slice++) begin
          if (report_valid[slice] && (report_ctx[slice] == 5'(index)) && pending[index]) begin
            reported[index][slice] <= 1'b1;
          end
        end
        if (select_valid && (select_ctx == 5'(index))) begin
          reported[index] <= 4'b0000;
        end
        if (command_valid && (command_ctx == 5'(index))) begin
          reported[index] <= 4'b0000;
        end
"""

# The transmit side of the slice: the scheduler and the timer, which talk only
# to each other through the timer's read port and the time.
TRANSMIT_UNIT = """module transmit_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         seq_valid,
  input  logic [5:0]   seq_slot,
  input  logic [6:0]   seq_dest,
  input  logic [15:0]  seq_number,
  input  logic [1:0]   seq_beats,
  input  logic         fast_valid,
  input  logic [5:0]   fast_slot,
  input  logic [6:0]   fast_dest,
  input  logic [15:0]  fast_seq,
  input  logic [15:0]  timeout,
  input  logic [63:0]  live,
  input  logic [63:0]  ready,
  input  logic [63:0]  sent,
  input  logic [63:0]  acked,
  input  logic [63:0]  held,
  output logic         read_go,
  output logic [7:0]   read_address,
  input  logic [511:0] read_data,
  input  logic         buffer_full,
  output logic         sent_valid,
  output logic [5:0]   sent_slot,
  output logic         read_end_valid,
  output logic [5:0]   read_end_slot,
  output logic         read_end_first,
  output logic [63:0]  reading,
  output logic         count_sent,
  output logic         count_retx,
  output logic         count_retx_dropped,
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [511:0] eg_data,
  output logic         eg_first,
  output logic         eg_last,
  output logic [6:0]   eg_dest,
  output logic [15:0]  eg_seq,
  output logic         eg_retx,
  output logic [2:0]   eg_pidx
);
  logic        timer_read_valid;
  logic [5:0]  timer_read_slot;
  logic        timer_read_grant;
  logic [63:0] meta_read_data;
  logic        timer_retx_valid;
  logic [5:0]  timer_retx_slot;
  logic [6:0]  timer_retx_dest;
  logic [15:0] timer_retx_seq;
  logic [19:0] now;

  tx_sched u_tx_sched (.*);

  retx_timer u_retx_timer (
    .clk (clk), .rst_n (rst_n), .timeout (timeout), .live (live), .sent (sent), .acked (acked), .held (held),
    .read_valid (timer_read_valid), .read_slot (timer_read_slot), .read_grant (timer_read_grant),
    .meta_read_data (meta_read_data), .retx_valid (timer_retx_valid), .retx_slot (timer_retx_slot),
    .retx_dest (timer_retx_dest), .retx_seq (timer_retx_seq), .now (now)
  );
endmodule
"""

# Each case: the level at which both sides are compared, its files, the edit
# that makes the mutant, the macros kept as models, and an input constraint.
CASES = {
    "slice-21": {
        "top": "rde_slice",
        "files": SLICE_FILES,
        "edits": [("rtl/slice/retx_timer.sv",
                   r"assign read_valid = candidate && !waiting;",
                   "assign read_valid = candidate && !1'b0;")],
        "models": ["rtl/models/fakeregfile_64x64.sv"],
        "summary": "u_retx_timer.waiting stuck at 0 in read_valid",
    },
    "transmit-21": {
        "top": "transmit_unit",
        "files": ["rtl/common/mem_1r1w_64x64.sv", "rtl/slice/retx_timer.sv", "rtl/slice/tx_sched.sv"],
        "extra": TRANSMIT_UNIT,
        "edits": [("rtl/slice/retx_timer.sv",
                   r"assign read_valid = candidate && !waiting;",
                   "assign read_valid = candidate && !1'b0;")],
        "models": ["rtl/models/fakeregfile_64x64.sv"],
        "summary": "u_retx_timer.waiting stuck at 0 in read_valid, at the slice's transmit side",
    },
    "slice-98": {
        "top": "rde_slice",
        "files": SLICE_FILES,
        "edits": [("rtl/slice/dest_pipe.sv",
                   r"(      if \(admit_valid\) begin\n        list_valid\[list_tail\] <= 1'b1;\n)"
                   r"        list_done\[list_tail\] <= 1'b0;\n(        list_tail <= list_tail \+ 3'd1;\n      end\n)",
                   r"\1\2      if (!admit_valid) begin\n        list_done[list_tail] <= 1'b0;\n      end\n")],
        "models": [],
        "monitor": LINK_MONITOR,
        "summary": "admit_valid inverted where it clears list_done, under the slice link's framing",
    },
    "top-99": {
        "top": "ctx_complete",
        "files": ["rtl/top/ctx_complete.sv"],
        "edits": [("rtl/top/ctx_complete.sv",
                   r"(      quiet <= 32'd0;\n      for \(int index = 0; index < 32; index\+\+\) begin\n)"
                   r"        reported\[index\] <= 4'b0000;\n",
                   REPORTED_IN_RESET)],
        "models": [],
        "summary": "reset of u_ctx_complete.reported lost (rst_n stuck at 1 in its logic)",
    },
    "slice-17": {
        "top": "rde_slice",
        "files": SLICE_FILES,
        "edits": [("rtl/slice/rde_slice.sv",
                   r"\.fast_slot          \(fast_slot\),",
                   ".fast_slot          (fast_slot ^ 6'b000100),")],
        "models": [],
        "summary": "bit 2 of u_dest_pipe.fast_slot inverted at the slice's wiring (the bench catches 17)",
    },
    "slice-90": {
        "top": "rde_slice",
        "files": SLICE_FILES,
        "edits": [("rtl/slice/dest_pipe.sv", r"    m_near2 <= d_near2;", "    m_near2 <= 1'b1;")],
        "models": [],
        "summary": "u_dest_pipe.m_near2 stuck at 1 (the bench catches it)",
    },
}

GATE_INSTANCE = re.compile(
    r"clock_gate\s+(\w+)\s*\(\s*\.clk\s*\(clk\),\s*\.en\s*\((.*?)\),\s*\.test_en\s*\((\w+)\),\s*"
    r"\.gclk\s*\((\w+)\)\s*\);", re.S)


def ungate(text):
    """Replace each clock gate by the enable it stands for.

    The gate's latch holds the enable sampled before the rising edge, so a
    register on the gated clock takes its input exactly when the enable (or the
    test enable) is high at that edge.  Both sides get the same rewrite.
    """
    clocks = []

    def replace(match):
        clocks.append(match.group(4))
        return "assign {} = ({}) || {};".format(match.group(4), match.group(2), match.group(3))

    text = GATE_INSTANCE.sub(replace, text)
    for clock in clocks:
        text, count = re.subn(r"always_ff @\(posedge {}\) begin".format(clock),
                              "always_ff @(posedge clk) if ({}) begin".format(clock), text)
        if count == 0:
            sys.exit("prove_mutant: no register on gated clock {}".format(clock))
    if "clock_gate" in text:
        sys.exit("prove_mutant: a clock gate was not rewritten")
    return text


def prepare(case, side, folder):
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in case["files"]:
        with open(os.path.join(ROOT, name)) as source:
            text = source.read()
        if side == "gate":
            for file_name, pattern, replacement in case["edits"]:
                if file_name == name:
                    text, count = re.subn(pattern, replacement, text)
                    if count != 1:
                        sys.exit("prove_mutant: edit of {} matched {} times".format(name, count))
        text = ungate(text)
        path = os.path.join(folder, os.path.basename(name))
        with open(path, "w") as target:
            target.write(text)
        paths.append(path)
    if case.get("extra"):
        path = os.path.join(folder, "unit.sv")
        with open(path, "w") as target:
            target.write(case["extra"])
        paths.append(path)
    boxes = MACRO_BOXES
    for model in case["models"]:
        module = os.path.splitext(os.path.basename(model))[0]
        boxes = re.sub(r"\(\* blackbox \*\)\nmodule {} \(.*?endmodule\n".format(module), "", boxes, flags=re.S)
        paths.append(os.path.join(ROOT, model))
    with open(os.path.join(folder, "boxes.v"), "w") as target:
        target.write(boxes)
    return paths


def yosys_side(case, side, paths, folder):
    top = case["top"]
    return "\n".join([
        "read_verilog -sv -lib {}".format(os.path.join(folder, "boxes.v")),
        "read_slang --top {} -j 1 --single-unit --ignore-timing --ignore-assertions {}".format(top, " ".join(paths)),
        "hierarchy -top {}".format(top),
        "proc",
        "flatten",
        "opt_expr -mux_undef -mux_bool",
        "opt -fast -mux_undef",
        "expose -evert t:fakeram_* t:fakeregfile_*",
        "setundef -undriven -anyseq",
        "rename {} {}".format(top, side),
        "design -stash {}".format(side),
    ])


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def wrapper(case, ports):
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    lines = ["module proof ("]
    lines += ["  input  logic [{}:0] {},".format(len(ports[name]["bits"]) - 1, identifier(name)) for name in inputs]
    lines += ["  output logic bad", ");", "", "  logic trigger;", "  logic excluded;", "  logic gold_in_ready;", ""]
    connections = ["    .{0}({0}),".format(identifier(name)) for name in inputs]
    if case.get("monitor"):
        connections.append("    .gold_in_ready (gold_in_ready),")
    lines += ["  miter u_miter ("] + connections + ["    .trigger (trigger)", "  );", ""]
    if case.get("monitor"):
        lines.append(case["monitor"])
    else:
        lines.append("  assign excluded = 1'b0;")
    lines += ["  assign bad = trigger && !excluded;", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", nargs="?")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "prove"))
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--model-only", action="store_true")
    args = parser.parse_args()
    if args.list or args.case is None:
        for name, case in CASES.items():
            print("{:10} {} ({})".format(name, case["summary"], case["top"]))
        return 0
    if args.case not in CASES:
        sys.exit("prove_mutant: no case {}".format(args.case))
    case = CASES[args.case]
    folder = os.path.join(os.path.abspath(args.out), args.case)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()

    # BOTH SIDES AND THE MITER
    script = []
    for side in ("gold", "gate"):
        side_folder = os.path.join(folder, side)
        script.append(yosys_side(case, side, prepare(case, side, side_folder), side_folder))
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_outputs gold gate miter",
        "hierarchy -top miter",
        "write_json {}".format(os.path.join(folder, "miter.json")),
        "design -stash miter",
    ]
    with open(os.path.join(folder, "miter.ys"), "w") as target:
        target.write("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", os.path.join(folder, "miter.log"), "-s", os.path.join(folder, "miter.ys")],
           folder, args.timeout) != 0:
        return verdict(args.case, "FAIL", "the miter could not be built, see miter.log", start)
    with open(os.path.join(folder, "miter.json")) as source:
        ports = json.load(source)["modules"]["miter"]["ports"]
    with open(os.path.join(folder, "proof.sv"), "w") as target:
        target.write(wrapper(case, ports))

    # MODEL FOR THE CHECKER
    # Registers start at zero, and rst_n is a free input like every other, so
    # resets in any cycle are covered.
    aiger = os.path.join(folder, "proof.aig")
    model = [
        "read_json {}".format(os.path.join(folder, "miter.json")),
        "read_verilog -sv {}".format(os.path.join(folder, "proof.sv")),
        "hierarchy -top proof",
        "proc",
        "flatten",
        "opt -fast",
        "memory_map",
        "opt -fast",
        "async2sync",
        "setundef -undriven -anyseq",
        "setundef -init -zero",
        "techmap",
        "opt -fast",
        "dffunmap",
        "abc -g AND",
        "opt_clean",
        "write_aiger -zinit -map {} {}".format(os.path.join(folder, "proof.map"), aiger),
    ]
    with open(os.path.join(folder, "model.ys"), "w") as target:
        target.write("\n".join(line for line in model if line) + "\n")
    if run(["yosys", "-q", "-l", os.path.join(folder, "model.log"), "-s", os.path.join(folder, "model.ys")],
           folder, args.timeout) != 0:
        return verdict(args.case, "FAIL", "the model could not be written, see model.log", start)
    if args.model_only:
        print("PROVE MODEL {}: {}".format(args.case, aiger))
        return 1

    # PROOF
    # Signal correspondence merges what both sides share.  A bounded search for
    # a counterexample comes first, then property-directed reachability, and
    # only an invariant counts as a proof.
    reduce = "read_aiger {}; strash; &get; &scorr; &put; print_stats".format(aiger)
    log = os.path.join(folder, "bmc.log")
    run(["yosys-abc", "-c", "{}; bmc3 -F {} -T {}".format(reduce, args.depth, args.timeout)],
        folder, args.timeout + 120, log)
    with open(log) as source:
        if "was asserted in frame" in source.read():
            return verdict(args.case, "FAIL", "counterexample found, see bmc.log", start)
    log = os.path.join(folder, "pdr.log")
    status = run(["yosys-abc", "-c", "{}; pdr -T {}".format(reduce, args.timeout)], folder, args.timeout + 120, log)
    with open(log) as source:
        text = source.read()
    if status == 0 and "Property proved" in text:
        return verdict(args.case, "PASS", "outputs equal in every cycle (invariant found)", start)
    if "was asserted in frame" in text:
        return verdict(args.case, "FAIL", "counterexample found, see pdr.log", start)
    return verdict(args.case, "FAIL", "undecided, see pdr.log", start)


def run(command, folder, limit, log=None):
    with open(log or os.devnull, "w") as output:
        try:
            return subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=limit, env=dict(os.environ, TMPDIR="/tmp")).returncode
        except subprocess.TimeoutExpired:
            return 124


def verdict(name, result, message, start):
    print("PROVE {} {}: {} ({} s)".format(result, name, message, int(time.time() - start)))
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
