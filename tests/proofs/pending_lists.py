#!/usr/bin/env python3
# usage: python3 tests/proofs/pending_lists.py [work folder] [case ...]
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parents[2]
work = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else root / "build/proofs/pending_lists")
depth = 2
timeout = int(os.environ.get("PROOF_TIMEOUT", "600"))
jobs = int(os.environ.get("PROOF_JOBS", "2"))
key = "pending_reread"

# units whose outputs are left free in every step
freed = ["pru_ingress", "pru_egress", "pru_fetch", "pru_sender_rsp", "pru_status", "pru_fault_log", "pru_apb"]


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def instance(text, anchor, where):
    if text.count(anchor) != 1:
        stop(f"instance {anchor!r} found {text.count(anchor)} times in {where}, expected once")
    start = text.index(anchor)
    return text[start:text.index(");", start)]


def connected(block, port, net, where):
    if not re.search(rf"\.{port}\s*\(\s*{re.escape(net)}\s*\)", block):
        stop(f"{where} no longer connects .{port} to {net}")


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        stop(f"{old.strip()!r} found {text.count(old)} times in {where}, expected once")
    return text.replace(old, new)


for tool in ("sby", "yosys", "yices-smt2"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not installed")

design = json.loads((root / "design.json").read_text())
top = (root / "rtl/pru.v").read_text()
wrapper = (root / "rtl/pru_sram_64x256.v").read_text()
model = (root / "models/fakeram7_64x256.v").read_text()
claim = (root / "tests/proofs/pending_lists.v").read_text()

# the watched nets reach the macro's pins unchanged
block = instance(top, "pru_sram_64x256 u_pend_b1_lo (", "rtl/pru.v")
connected(block, "ce", "pend_ce[1]", "u_pend_b1_lo in rtl/pru.v")
connected(block, "we", "pend_we[1]", "u_pend_b1_lo in rtl/pru.v")
connected(block, "addr", "pend_addr[1]", "u_pend_b1_lo in rtl/pru.v")
block = instance(wrapper, "fakeram7_64x256 u_macro (", "rtl/pru_sram_64x256.v")
connected(block, "we_in", "we", "u_macro in rtl/pru_sram_64x256.v")
connected(block, "addr_in", "addr", "u_macro in rtl/pru_sram_64x256.v")
connected(block, "ce_in", "macro_ce", "u_macro in rtl/pru_sram_64x256.v")
if "wire macro_ce = ce & ~test_mode;" not in wrapper:
    stop("rtl/pru_sram_64x256.v no longer enables the macro with ce & ~test_mode")

# Both are nonblocking, so a read in the cycle of a write returns the old word.
if model.count("rd_out <=") != 1 or "rd_out <= mem[addr_in];" not in model or "mem[addr_in] <= wd_in;" not in model:
    stop("models/fakeram7_64x256.v no longer reads the old word in the cycle of a write")

# Macros and freed units keep their ports and drive nothing. Undriven outputs become
# free values in every step (setundef below).
stubs = ""
for name in design["macros"]:
    text = (root / f"models/{name}.v").read_text()
    declared = re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s+)?(\w+)\s*;", text, re.M)
    if not declared:
        stop(f"no ports found in models/{name}.v")
    lines = ",\n".join(f"  {direction} {width or ''}{port}" for direction, width, port in declared)
    stubs += f"module {name} (\n{lines}\n);\n\nendmodule\n\n"

# the clock-gate cell as its latch and AND
stubs += """module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;

endmodule
"""

# Read with read_verilog, since the slang front end has no global clock. Both modules
# stand as empty boxes in the slang read.
environment = """module proof_clock (
  input clk
);

  always @($global_clock) begin
    assume (clk == !$past(clk));
  end

endmodule

module proof_history (
  input ok
);

  reg held = 1'b1;

  always @($global_clock) begin
    held <= ok;
  end

  always @* begin
    assume (held);
  end

endmodule
"""

boxes = """module proof_clock (
  input clk
);

endmodule

module proof_history (
  input ok
);

endmodule
"""

reset_first = "    if (!started) assume (!rst_n);\n"

asserts = re.findall(r"^\s*assert \((.+)\);$", claim, re.M)
if len(asserts) != len(set(asserts)) or not asserts:
    stop("tests/proofs/pending_lists.v has no assertions or repeats one")


def checker(group, with_reset):
    text = claim
    for term in asserts:
        if term != group:
            text = replace_once(text, f"      assert ({term});\n", "", "tests/proofs/pending_lists.v")
    conjunction = " &\n                      ".join(f"({term})" for term in asserts)
    return (text + f"""  wire held_before = ~started | ({conjunction});

  proof_history u_history (
    .ok (held_before)
  );

  proof_clock u_clock (
    .clk (clk)
  );

  always @* begin
    assume (!test_mode);
    assume (!scan_en);
""" + (reset_first if with_reset else "") + """  end

""")


sources = [pathlib.Path(f).name for f in design["files"] if f != "rtl/pru.v"]


def build(name, group, with_reset=True, change=None):
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for file in design["files"]:
        if file == "rtl/pru.v":
            continue
        text = (root / file).read_text()
        if pathlib.Path(file).stem in freed:
            text = text[:text.index(");\n") + 3] + "\nendmodule\n"
        (folder / pathlib.Path(file).name).write_text(text)
    text = replace_once(top, "endmodule", checker(group, with_reset) + "endmodule", "rtl/pru.v")
    (folder / "pru.v").write_text(text)
    if change:
        file, old, new = change
        (folder / file).write_text(replace_once((folder / file).read_text(), old, new, f"the copy of {file}"))
    (folder / "cells.v").write_text(stubs)
    (folder / "environment.v").write_text(environment)
    (folder / "boxes.v").write_text(boxes)
    line = text[:text.index(f"assert ({group});")].count("\n") + 1
    files = sources + ["pru.v", "cells.v", "boxes.v"]
    listed = "\n".join(files + ["environment.v"])
    (folder / f"{name}.sby").write_text(f"""[options]
mode prove
depth {depth}
multiclock on
timeout {timeout}

[engines]
smtbmc yices

[script]
read_verilog -formal environment.v
read_slang {" ".join(files)} --top pru --blackboxed-module proof_clock --blackboxed-module proof_history
hierarchy -top pru
prep -top pru
flatten
memory_map
setundef -undriven -anyseq
setundef -anyseq

[files]
{listed}
""")
    return line


def listed_reason():
    pending = root / "signoff/pending"
    if not pending.exists():
        return None
    for row in pending.read_text().splitlines():
        found = re.match(rf"^{key}\s+(.+)$", row.strip())
        if found:
            return found.group(1)
    return None


# expectations: PASS, BASE (fails in the base case) or STEP (base case holds and the
# induction step fails), each at the group's own assertion
def run(name, line, expect):
    folder = work / name
    begin = time.monotonic()
    with open(folder / f"{name}.log", "w") as log:
        try:
            got = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, stdout=log,
                                 stderr=subprocess.STDOUT, timeout=timeout + 120).returncode
        except subprocess.TimeoutExpired:
            got = None
    seconds = time.monotonic() - begin
    text = (folder / f"{name}.log").read_text()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    verdict = done[-1][0] if done else "no verdict"
    where = f"pru.v:{line}."
    failed = [l for l in text.splitlines() if "failed assertion" in l]
    at_line = bool(failed) and all(where in l for l in failed)
    base_held = "returned pass for basecase" in text
    step_failed = "returned FAIL for induction" in text
    undecided = got == 4 and verdict == "UNKNOWN" and base_held and step_failed
    if expect == "PASS":
        good = got == 0 and verdict == "PASS" and "successful proof by k-induction" in text
        detail = "proved by k-induction" if good else (
            "base case holds, induction step fails" if undecided else "no proof")
    elif expect == "BASE":
        good = got == 2 and verdict == "FAIL" and "returned FAIL for basecase" in text and at_line
        step = re.search(r"step (\d+)", failed[0]) if failed else None
        detail = f"base case fails at step {step.group(1)}" if step else "no counterexample"
    else:
        good = undecided and at_line
        detail = "induction step fails at its assertion" if good else "no counterexample"
    return name, expect, got, verdict, good, undecided, detail, seconds


groups = [f"g{number:02d}" for number in range(len(asserts))]
cases = [(group, asserts[number], "PASS", {}) for number, group in enumerate(groups)]
cases += [
    ("no_reset", "ok_pend_count", "BASE", {"with_reset": False}),
    ("flush_read", "ok_read", "STEP", {"change": (
        "pru_ctx_update.v",
        "assign pend_ce = park4 | (s4_valid & (s4_kind == K_RPASTE));",
        "assign pend_ce = park4 | (s4_valid & ((s4_kind == K_RPASTE) | (s4_kind == K_RFLUSH)));")}),
]

chosen = sys.argv[2:]
if chosen:
    unknown = [name for name in chosen if name not in [case[0] for case in cases]]
    if unknown:
        stop(f"no case named {', '.join(unknown)}")
    cases = [case for case in cases if case[0] in chosen]
built = [(name, build(name, group, **options), expect) for name, group, expect, options in cases]
with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    results = list(pool.map(lambda item: run(*item), built))

reason = listed_reason()
states = []
for (name, expect, got, verdict, good, undecided, detail, seconds), case in zip(results, cases):
    if good:
        state = "ok"
    elif expect == "PASS" and undecided and reason:
        state = "OPEN"
        detail += f" ({key}: {reason})"
    else:
        state = "MISS"
    states.append(state)
    print(f"{state}: {name} ({case[1]}) expected {expect}, got {verdict} (exit {got}), {detail}, {seconds:.0f} s, "
          f"see {work / name / name}.log")

misses = sum(state not in ("ok", "OPEN") for state in states)
proved = any(case[2] == "PASS" for case in cases) and all(state == "ok" for state, case in zip(states, cases) if case[2] == "PASS")
if misses:
    stop(f"{misses} of {len(cases)} cases missed")
if proved and reason:
    stop(f"the proof passes, but signoff/pending still lists {key}")
if "OPEN" in states:
    print(f"open: the proof that bank 1's pending entries are read again only after a write is undecided "
          f"and listed as {key}, and the damaged copies fail")
else:
    print("pass: bank 1's pending entries are read again only after a write, and the damaged copies fail")
