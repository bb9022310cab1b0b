#!/usr/bin/env python3
# usage: python3 tests/proofs/mshr_alloc_pop.py [work folder]
import pathlib
import re
import shutil
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parents[2]
work = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else root / "build/proofs/mshr_alloc_pop")
depth = 16
timeout = 900


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def insert(text, anchor, lines, after):
    if text.count(anchor) != 1:
        stop(f"anchor {anchor.strip()!r} found {text.count(anchor)} times in rtl/pru_mshr.v, expected once")
    at = text.index(anchor) + (len(anchor) if after else 0)
    return text[:at] + lines + text[at:]


for tool in ("sby", "yosys", "yices-smt2"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not installed")

rtl = (root / "rtl/pru_mshr.v").read_text()
top = (root / "rtl/pru.v").read_text()

# the size and the allocation wiring come from the top level
sizes = re.findall(r"^\s*parameter\s+MISS_ENTRIES\s*=\s*(\d+)", top, re.M)
if len(sizes) != 1:
    stop(f"MISS_ENTRIES found {len(sizes)} times in rtl/pru.v, expected once")
entries = int(sizes[0])
wiring = re.findall(r"\.alloc_entry\s*\(\s*\{\s*free_high\s*,\s*free_low\s*\}\s*\)", top)
if len(wiring) != 1:
    stop("rtl/pru.v no longer drives alloc_entry from {free_high, free_low} exactly once")

armed = """  reg armed = 1'b0;
  always @(posedge clk) if (!rst_n) armed <= 1'b1;

"""

claim = """
      always @* begin
        if (armed) assert (!((a0 | a1) & pop_any));
      end
"""

wired = "    assume (alloc_entry == {free_high, free_low});\n"


def environment(with_wiring):
    return ("""  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @* begin
""" + (wired if with_wiring else "") + """    if (!started) assume (!rst_n);
  end

""")


def build(name, with_wiring=True, skip_offered=True):
    text = rtl
    if not skip_offered:
        skip = "& ~rearm[e] & ~o0 & ~k0;"
        if text.count(skip) != 1:
            stop(f"anchor {skip!r} found {text.count(skip)} times in rtl/pru_mshr.v, expected once")
        text = text.replace(skip, "& ~rearm[e];")
    text = insert(text, "  genvar e;\n", armed, after=False)
    text = insert(text, "      wire single = head[e] == tail[e];\n", claim, after=True)
    text = insert(text, "endmodule", environment(with_wiring), after=False)
    (work / f"{name}.v").write_text(text)
    line = text[:text.index(claim)].count("\n") + 3
    (work / f"{name}.sby").write_text(f"""[options]
mode prove
depth {depth}
timeout {timeout}

[engines]
smtbmc yices

[script]
read_verilog -formal {name}.v
chparam -set MISS_ENTRIES {entries} pru_mshr
prep -top pru_mshr

[files]
{name}.v
""")
    return line


def run(name, line, expect):
    begin = time.monotonic()
    with open(work / f"{name}.log", "w") as log:
        try:
            got = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, stdout=log,
                                 stderr=subprocess.STDOUT, timeout=timeout + 120).returncode
        except subprocess.TimeoutExpired:
            got = None
    seconds = time.monotonic() - begin
    text = (work / f"{name}.log").read_text()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    verdict = done[-1][0] if done else "no verdict"
    where = f"{name}.v:{line}."
    failed = [l for l in text.splitlines() if "failed assertion" in l]
    if expect == "PASS":
        good = got == 0 and verdict == "PASS" and "successful proof by k-induction" in text
    else:
        good = (got == 2 and verdict == "FAIL" and "returned FAIL for basecase" in text
                and bool(failed) and all(where in l for l in failed))
    step = re.search(r"step (\d+)", failed[0]) if failed else None
    detail = f"assertion fails at step {step.group(1)}" if step else "no counterexample"
    if expect == "PASS":
        detail = "proved by k-induction" if good else detail
    state = "ok" if good else "MISS"
    print(f"{state}: {name} expected {expect}, got {verdict} (exit {got}), {detail}, {seconds:.0f} s, see {work / name}.log")
    return good


work.mkdir(parents=True, exist_ok=True)
cases = [
    ("alloc_pop", build("alloc_pop"), "PASS"),
    ("no_alloc_wiring", build("no_alloc_wiring", with_wiring=False), "FAIL"),
    ("no_offer_skip", build("no_offer_skip", skip_offered=False), "FAIL"),
]
misses = sum(not run(name, line, expect) for name, line, expect in cases)
if misses:
    stop(f"{misses} of {len(cases)} cases missed")
print(f"pass: no miss entry of {entries} is allocated and popped in one cycle, and both damaged copies fail")
