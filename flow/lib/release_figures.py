"""The figures of a whole ``make signoff`` run, as reStructuredText.

Reads, under a build folder:
- signoff/ring_stop/report.json and signoff/ring_top/report.json: the
  verdict and the main figures of the signoff command at each level;
- flat/*/summary.txt: the verdict lines of flat timing, each corner and mode;
- power/gates_top_final_out/summary.txt: the two power ratios and the
  full-load power;
- ir/ring_stop/ir_map.log and ir/ring_top/ir_map.log: the worst drops;
- the step verdicts that ``make signoff`` printed (its output, a file).

usage: release_figures.py BUILD SIGNOFF_OUTPUT

Every file must exist and hold what is read from it: a missing file, figure
or verdict line stops the script with an error, so that a table is never
written with a gap.
"""
import json
import os
import re
import sys


def fail(text):
    raise SystemExit(f"release_figures: {text}")


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def figure(report, name, path):
    if name not in report["figures"]:
        fail(f"no figure {name} in {path}")
    value = report["figures"][name]
    return value["value"] if isinstance(value, dict) else value


def level_rows(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    report = json.loads(read(path))
    failed = [name for name, check in report["checks"].items() if check["status"] == "fail"]
    passed = [name for name, check in report["checks"].items() if check["status"] == "pass"]
    rows = [
        (f"{level} verdict", f"SIGNOFF {report['verdict'].split()[0]}"
         + (f", failed: {', '.join(failed)}" if failed else "") + f", {len(passed)} checks passed"),
    ]
    for name, label, scale, unit in (
        ("setup_slack_func_SS_ns", "setup, func, SS", 1000, "ps"),
        ("hold_slack_func_FF_ns", "hold, func, FF", 1000, "ps"),
        ("setup_slack_shift_SS_ns", "setup, shift, SS", 1000, "ps"),
        ("hold_slack_shift_FF_ns", "hold, shift, FF", 1000, "ps"),
        ("port_skew_ns", "port skew", 1000, "ps"),
        ("clock_skew_ns", "clock skew", 1000, "ps"),
        ("clock_latency_ns", "clock latency", 1000, "ps"),
        ("die_area_um2", "die area", 1, "um2"),
        ("utilisation_pct", "placed utilization", 1, "%"),
        ("synth_cells", "cells at synthesis", 1, ""),
        ("placed_cells", "placed cells", 1, ""),
        ("power_mw", "power, TT, full load", 1, "mW"),
        ("ir_drop_pct", "IR drop (signoff)", 1, "%"),
        ("drc_violations", "DRC violations", 1, ""),
    ):
        value = figure(report, name, path) * scale
        sign = "+" if "slack" in name else ""
        text = f"{value:{sign}.1f} {unit}" if unit == "ps" else (
            f"{value:,.0f}" if unit == "" else f"{value:,.2f} {unit}")
        rows.append((f"{level} {label}", text.strip()))
    return rows


def flat_rows(build):
    rows = []
    root = os.path.join(build, "flat")
    if not os.path.isdir(root):
        fail(f"no folder {root}")
    runs = sorted(os.listdir(root))
    if not runs:
        fail(f"no flat timing run under {root}")
    for run in runs:
        text = read(os.path.join(root, run, "summary.txt"))
        lines = {}
        for kind in ("setup WNS", "hold WNS"):
            match = re.search(rf"^(PASS|FAIL) flat \S+ \S+: {kind} (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps", text, re.M)
            if not match:
                fail(f"no '{kind}' line in {root}/{run}/summary.txt")
            lines[kind] = f"{match.group(1)} {float(match.group(2)):+.1f} ps (TNS {match.group(3)} ps)"
        skew = re.search(r"^(PASS|FAIL) flat \S+ \S+: skew over every register (-?[0-9.]+) ps", text, re.M)
        if not skew:
            fail(f"no skew line in {root}/{run}/summary.txt")
        verdict = "FAIL" if re.search(r"^FAIL", text, re.M) else "PASS"
        rows.append((f"flat {run.replace('_', ' ')}",
                     f"{verdict}: setup {lines['setup WNS']}, hold {lines['hold WNS']}, "
                     f"skew {skew.group(1)} {float(skew.group(2)):.1f} ps"))
    return rows


def power_rows(build):
    path = os.path.join(build, "power", "gates_top_final_out", "summary.txt")
    text = read(path)
    rows = []
    for name in ("idle", "neighbor"):
        match = re.search(rf"^(PASS|FAIL) {name}: ([0-9.]+)% of workload \(limit ([0-9.]+)%\)", text, re.M)
        if not match:
            fail(f"no {name} ratio line in {path}")
        rows.append((f"power ratio, {name}", f"{match.group(1)} {match.group(2)}% (limit {match.group(3)}%)"))
    match = re.search(r"^workload\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)", text, re.M)
    if not match:
        fail(f"no workload power line in {path}")
    rows.append(("power, full load, TT", f"{match.group(1)} mW"))
    return rows


def ir_rows(build):
    rows = []
    for level in ("ring_stop", "ring_top"):
        path = os.path.join(build, "ir", level, "ir_map.log")
        text = read(path)
        for rail in ("VDD", "VSS"):
            match = re.search(rf"^ir_map: (PASS|FAIL) {rail} worst drop ([0-9.]+)% .*\(limit ([0-9.]+)%\)", text, re.M)
            if not match:
                fail(f"no {rail} line in {path}")
            rows.append((f"IR {level} {rail}", f"{match.group(1)} {match.group(2)}% (limit {match.group(3)}%)"))
    return rows


def step_rows(output):
    text = read(output)
    rows = []
    for match in re.finditer(r"^(PASS|FAIL) (\S+)", text, re.M):
        rows.append((f"step {match.group(2)}", match.group(1)))
    if not rows:
        fail(f"no step verdict in {output}")
    if not re.search(r"^signoff: (every step passed|failed: .*)$", text, re.M):
        fail(f"{output} has no final line of make signoff: the run is not whole")
    return rows


def table(rows):
    width = max(len(name) for name, _ in rows)
    value_width = max(len(value) for _, value in rows)
    rule = "=" * width + "  " + "=" * value_width
    out = [rule, "Item".ljust(width) + "  Release run", rule]
    for name, value in rows:
        out.append(name.ljust(width) + "  " + value)
    out.append(rule)
    return "\n".join(out)


def main():
    if len(sys.argv) != 3:
        fail("usage: release_figures.py BUILD SIGNOFF_OUTPUT")
    build, output = sys.argv[1:]
    rows = step_rows(output)
    rows += level_rows(build, "ring_stop")
    rows += level_rows(build, "ring_top")
    rows += flat_rows(build)
    rows += power_rows(build)
    rows += ir_rows(build)
    print(table(rows))


if __name__ == "__main__":
    main()
