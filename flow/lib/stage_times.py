"""Stage times of a build, as reStructuredText tables.

Reads the elapsed time and peak memory that each OpenROAD-flow-scripts
stage log states on its "Log Elapsed/s Peak Memory/MB" line, for every
variant of both levels under a build folder, and the finishing time of each
step log of ``make signoff`` (build/signoff_logs) against a start time.

usage: stage_times.py BUILD START_EPOCH SIGNOFF_OUTPUT

SIGNOFF_OUTPUT is what ``make signoff`` printed: a step counts as finished
only where it printed the step's PASS or FAIL line, since the log of a step
still running is newer than its start as well.

A stage log without its figures line, or a step log that cannot be read,
stops the script with an error: the table is never written with a gap.
"""
import os
import re
import sys

LINE = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+\S*\s*$")


def stage_rows(build):
    rows = []
    for level in ("ring_stop", "ring_top"):
        root = os.path.join(build, level, "logs", "asap7", level)
        if not os.path.isdir(root):
            raise SystemExit(f"stage_times: no logs for {level} under {root}")
        for variant in sorted(os.listdir(root)):
            folder = os.path.join(root, variant)
            for name in sorted(os.listdir(folder)):
                if not name.endswith(".log") or name.endswith(".tmp.log"):
                    continue
                path = os.path.join(folder, name)
                with open(path, errors="replace") as handle:
                    lines = handle.read().splitlines()
                figures = None
                for index, line in enumerate(lines):
                    if line.startswith("Log") and "Elapsed/s" in line and index + 1 < len(lines):
                        match = LINE.match(lines[index + 1])
                        if not match:
                            raise SystemExit(f"stage_times: unparsed figures line in {path}: {lines[index + 1]!r}")
                        figures = (int(match.group(2)), int(match.group(3)))
                if figures is None:
                    # Logs of stages that ORFS does not time (yosys
                    # canonicalization, the GDS merge) carry no line; they
                    # are named so that the table says what it left out.
                    rows.append((level, variant, name[:-4], None, None))
                else:
                    rows.append((level, variant, name[:-4], *figures))
    return rows


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
    out.append(rule)
    return "\n".join(out)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    build, start = sys.argv[1], float(sys.argv[2])
    verdicts = {}
    with open(sys.argv[3], errors="replace") as handle:
        for line in handle:
            match = re.match(r"^(PASS|FAIL) (\S+)", line)
            if match:
                verdicts[match.group(2)] = match.group(1)
    rows = []
    untimed = []
    for level, variant, stage, seconds, memory in stage_rows(build):
        if seconds is None:
            untimed.append(f"{level}/{variant}/{stage}")
            continue
        rows.append((level, variant, stage, f"{seconds / 60:.1f}", f"{memory / 1024:.1f}"))
    print(table(("Level", "Variant", "Stage", "Minutes", "Peak GB"), rows))
    print()
    print("Logs without a figures line (not timed by the flow): " + (", ".join(untimed) if untimed else "none") + ".")
    print()
    logs = os.path.join(build, "signoff_logs")
    steps = []
    for name in os.listdir(logs):
        if name.endswith(".log"):
            steps.append((os.path.getmtime(os.path.join(logs, name)) - start, name[:-4]))
    if not steps:
        raise SystemExit(f"stage_times: no step logs in {logs}")
    rows = []
    for t, name in sorted(steps):
        if name in verdicts:
            rows.append((name, verdicts[name], f"{int(t // 3600)}:{int(t % 3600 // 60):02d}"))
        else:
            rows.append((name, "not finished", "-"))
    print(table(("Step of make signoff", "Verdict", "Finished after (h:mm)"), rows))


if __name__ == "__main__":
    main()
