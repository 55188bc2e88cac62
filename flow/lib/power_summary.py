#!/usr/bin/env python3
import sys
from collections import defaultdict

FIELDS = ("internal", "switching", "leakage", "total")


def fail(message):
    print(f"power_summary: FAIL {message}")
    sys.exit(1)


def read_results(path, scopes):
    rows = defaultdict(dict)
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) < 3:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            scope, key, values = words[0], words[1], words[2:]
            try:
                rows[scope][key] = [float(value) for value in values]
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    for scope in scopes:
        if "total" not in rows.get(scope, {}):
            fail(f"{path} has no power for {scope}")
    return rows


def level_power(rows, scope):
    # Cell power and the switching of the nets that input ports drive.
    return rows[scope]["total"][3] + rows[scope]["input nets"][3]


def main():
    if len(sys.argv) != 9:
        fail("usage: power_summary.py OUT_DIR FULL IDLE PAIR IDLE_LIMIT PAIR_LIMIT STOPS TOP_SCOPE")
    out_dir, full, idle, pair, idle_limit, pair_limit, stops, top_scope = sys.argv[1:]
    workloads = (full, idle, pair)
    stops = stops.split()
    limits = {idle: float(idle_limit), pair: float(pair_limit)}

    figures = {}
    groups = {}
    for workload in workloads:
        tiles = read_results(f"{out_dir}/{workload}/ring_stop.tsv", stops)
        top = read_results(f"{out_dir}/{workload}/ring_top.tsv", [top_scope])
        per_stop = [level_power(tiles, stop) for stop in stops]
        figures[workload] = {
            "stops": per_stop,
            "tiles": sum(per_stop),
            "top": level_power(top, top_scope),
            "split": [sum(tiles[stop]["total"][index] for stop in stops) + top[top_scope]["total"][index]
                      for index in range(3)],
            "input nets": sum(tiles[stop]["input nets"][3] for stop in stops) + top[top_scope]["input nets"][3],
        }
        figures[workload]["ring"] = figures[workload]["tiles"] + figures[workload]["top"]
        consumers = defaultdict(float)
        for stop in stops:
            for key, values in tiles[stop].items():
                if key.startswith("group:"):
                    consumers[f"ring_stop {key[6:]}"] += values[3]
            consumers["ring_stop input nets"] += tiles[stop]["input nets"][3]
        for key, values in top[top_scope].items():
            if key.startswith("group:"):
                consumers[f"ring_top {key[6:]}"] += values[3]
        consumers["ring_top input nets"] += top[top_scope]["input nets"][3]
        groups[workload] = consumers

    lines = []
    lines.append("Power at the TT corner, mW")
    lines.append(f"{'workload':<10} {'tile min':>9} {'tile max':>9} {'8 tiles':>9} {'top':>8} {'total':>8} "
                 f"{'internal':>9} {'switching':>9} {'leakage':>8} {'port nets':>9}")
    for workload in workloads:
        figure = figures[workload]
        lines.append(
            f"{workload:<10} {1e3 * min(figure['stops']):9.3f} {1e3 * max(figure['stops']):9.3f} "
            f"{1e3 * figure['tiles']:9.3f} {1e3 * figure['top']:8.3f} {1e3 * figure['ring']:8.3f} "
            f"{1e3 * figure['split'][0]:9.3f} {1e3 * figure['split'][1]:9.3f} {1e3 * figure['split'][2]:8.4f} "
            f"{1e3 * figure['input nets']:9.3f}")

    for workload in workloads:
        total = figures[workload]["ring"]
        lines.append("")
        lines.append(f"Largest consumers, {workload} (all stops together), mW and share")
        ranked = sorted(groups[workload].items(), key=lambda item: item[1], reverse=True)
        for name, power in ranked[:10]:
            lines.append(f"  {1e3 * power:8.3f} {100.0 * power / total:5.1f}%  {name}")

    lines.append("")
    failed = False
    for workload in (idle, pair):
        ratio = 100.0 * figures[workload]["ring"] / figures[full]["ring"]
        verdict = "PASS" if ratio <= limits[workload] else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict} {workload}: {ratio:.1f}% of {full} (limit {limits[workload]:g}%)")

    text = "\n".join(lines)
    print(text)
    with open(f"{out_dir}/summary.txt", "w") as handle:
        handle.write(text + "\n")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
