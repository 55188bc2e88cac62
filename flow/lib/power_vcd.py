#!/usr/bin/env python3

import re
import sys

# Each pin of a map from power_map.tcl gets the waveform of its RTL signal,
# cut to the bench's measurement window and restarted at time 0. Every
# instance goes to its own file with one scope of its own name, so that
# read_vcd -scope picks exactly one instance.


def fail(message):
    print(f"power_vcd: FAIL {message}")
    sys.exit(1)


def read_window(log_path, window):
    figures = {}
    passed = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
            if line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        fail(f"{log_path} has no BENCH PASS, so its activity is not the workload's")
    try:
        start = figures[f"{window}_start_ns"]
        end = figures[f"{window}_end_ns"]
    except KeyError:
        fail(f"{log_path} does not print FIGURE {window}_start_ns and {window}_end_ns")
    if end <= start:
        fail(f"empty window {start} to {end} ns in {log_path}")
    return start, end


def read_map(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or words[0] not in ("register", "register_true", "gate", "port", "net"):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            entries.append(words)
    if not entries:
        fail(f"{path} is empty")
    return entries


def rtl_name(kind, cell):
    # Registers are named after the RTL register, with the bit and the
    # synthesis cell type appended (stored_data[5]$_DFF_P_).
    if kind.startswith("register"):
        cell = cell.split("$", 1)[0]
    return cell.replace("/", ".")


BIT = re.compile(r"^(.*)\[(\d+)\]$")


def main():
    if len(sys.argv) < 6:
        fail("usage: power_vcd.py VCD BENCH_LOG WINDOW OUT_DIR MAP:SCOPE:NAME... (MAP - for a gate-level VCD)")
    vcd_path, log_path, window, out_dir = sys.argv[1:5]
    targets = [argument.split(":") for argument in sys.argv[5:]]
    start_ns, end_ns = read_window(log_path, window)

    # HEADER
    signals = {}          # full name -> (code, width, lsb)
    places = []           # (scope path, name, code, width, lsb)
    scopes = set()
    stack = []
    timescale_ps = None
    timescale_text = ""
    try:
        vcd = open(vcd_path)
    except OSError as error:
        fail(f"cannot open {vcd_path}: {error}")
    in_timescale = False
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if in_timescale or words[0] == "$timescale":
            timescale_text += " " + " ".join(w for w in words if w not in ("$timescale", "$end"))
            in_timescale = "$end" not in words
            continue
        if words[0] == "$scope":
            stack.append(words[2])
            scopes.add(".".join(stack))
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            lsb = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                lsb = min(int(bound) for bound in bounds)
            signals[".".join(stack + [name])] = (code, width, lsb)
            places.append((tuple(stack), name, code, width, lsb))
        elif words[0] == "$enddefinitions":
            break
    else:
        fail(f"{vcd_path} ends before its definitions")

    match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", timescale_text)
    if not match:
        fail(f"{vcd_path} has no timescale it can read")
    unit_ps = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    timescale_ps = int(match.group(1)) * unit_ps
    start_tick = round(start_ns * 1000.0 / timescale_ps)
    end_tick = round(end_ns * 1000.0 / timescale_ps)

    # PINS OF EACH OUTPUT
    watched = {}          # code -> [(output, pin code, bit offset from the right, invert)]
    outputs = []
    for target in targets:
        if len(target) != 3:
            fail(f"target '{':'.join(target)}' is not MAP:RTL_SCOPE:NAME")
        map_path, rtl_scope, name = target
        if rtl_scope not in scopes:
            fail(f"no scope {rtl_scope} in {vcd_path}")
        pins = []
        missing = []
        if map_path == "-":
            # A gate-level VCD already carries the netlist's names: every bit
            # under the scope is written, less the scopes of other outputs.
            prefix = tuple(rtl_scope.split("."))
            others = [tuple(other[1].split(".")) for other in targets if other[1] != rtl_scope]
            for path, signal, code, width, lsb in places:
                if path[:len(prefix)] != prefix:
                    continue
                if any(path[:len(other)] == other and len(other) > len(prefix) for other in others):
                    continue
                base = "/".join(path[len(prefix):] + (signal,))
                for offset in range(width):
                    pin = base if width == 1 else f"{base}[{lsb + offset}]"
                    pins.append((pin, code, offset, False))
            outputs.append({"name": name, "pins": pins, "missing": missing, "map": "all signals"})
            for index, (pin, code, offset, invert) in enumerate(pins):
                watched.setdefault(code, []).append((len(outputs) - 1, index, offset, invert))
            continue
        for kind, pin, cell in read_map(map_path):
            full = f"{rtl_scope}.{rtl_name(kind, cell)}"
            if full in signals and signals[full][1] == 1:
                code, width, lsb = signals[full]
                offset = 0
            else:
                match = BIT.match(full)
                if not match:
                    missing.append(pin)
                    continue
                vector, bit = match.group(1), int(match.group(2))
                if vector in signals:
                    code, width, lsb = signals[vector]
                    offset = bit - lsb
                elif f"{vector}[0]" in signals:
                    # Synthesis flattens an unpacked array into one vector
                    # with element 0 in its top bits.
                    code, width, lsb = signals[f"{vector}[0]"]
                    elements = 1
                    while f"{vector}[{elements}]" in signals:
                        elements += 1
                    element = elements - 1 - bit // width
                    if element < 0:
                        missing.append(pin)
                        continue
                    code, width, lsb = signals[f"{vector}[{element}]"]
                    offset = bit % width
                else:
                    missing.append(pin)
                    continue
                if offset < 0 or offset >= width:
                    missing.append(pin)
                    continue
            invert = kind == "register"
            pins.append((pin, code, offset, invert))
        outputs.append({"name": name, "pins": pins, "missing": missing, "map": map_path})
        for index, (pin, code, offset, invert) in enumerate(pins):
            watched.setdefault(code, []).append((len(outputs) - 1, index, offset, invert))

    # VALUE CHANGES
    def pin_code(index):
        code = ""
        index += 1
        while index:
            index, digit = divmod(index - 1, 94)
            code += chr(33 + digit)
        return code

    current = {}          # code -> value string, as last seen
    files = []
    for output in outputs:
        handle = open(f"{out_dir}/{output['name']}.vcd", "w")
        handle.write(f"$comment {window} window {start_ns} to {end_ns} ns of {vcd_path} $end\n")
        handle.write(f"$timescale {int(timescale_ps)}ps $end\n")
        handle.write(f"$scope module {output['name']} $end\n")
        for index, (pin, code, offset, invert) in enumerate(output["pins"]):
            handle.write(f"$var wire 1 {pin_code(index)} {pin} $end\n")
        handle.write("$upscope $end\n$enddefinitions $end\n")
        files.append(handle)
    emitted = [dict() for _ in outputs]

    def bit_of(value, width_offset, invert):
        # Vector values may omit leading bits, which then extend the
        # leftmost one (0 for a 1, else the same x or z).
        if width_offset < len(value):
            bit = value[len(value) - 1 - width_offset]
        else:
            bit = value[0] if value[0] in "xz" else "0"
        if invert and bit in "01":
            bit = "1" if bit == "0" else "0"
        return bit

    def emit_all(relative_tick):
        for number, handle in enumerate(files):
            handle.write(f"#{relative_tick}\n")
        for code, users in watched.items():
            value = current.get(code, "x")
            for number, index, offset, invert in users:
                bit = bit_of(value, offset, invert)
                emitted[number][index] = bit
                files[number].write(f"{bit}{pin_code(index)}\n")

    tick = 0
    started = False
    stamped = [False] * len(files)
    changes = 0

    def apply(code, value):
        nonlocal changes
        current[code] = value
        if not started or code not in watched:
            return
        for number, index, offset, invert in watched[code]:
            bit = bit_of(value, offset, invert)
            if emitted[number].get(index) != bit:
                if not stamped[number]:
                    files[number].write(f"#{tick - start_tick}\n")
                    stamped[number] = True
                emitted[number][index] = bit
                files[number].write(f"{bit}{pin_code(index)}\n")
                changes += 1

    for line in vcd:
        if not line or line[0] in " $\n":
            continue
        first = line[0]
        if first == "#":
            next_tick = int(line[1:])
            if not started and next_tick >= start_tick:
                started = True
                tick = start_tick
                emit_all(0)
                stamped = [True] * len(files)
            if next_tick > end_tick:
                break
            tick = next_tick
            stamped = [False] * len(files)
            if tick == start_tick:
                stamped = [True] * len(files)
        elif first in "bBrR":
            value, code = line[1:].split()
            apply(code, value.lower())
        elif first in "01xzXZ":
            apply(line[1:].strip(), first.lower())
    vcd.close()
    if not started:
        fail(f"{vcd_path} ends before the window starts at {start_ns} ns")
    for handle in files:
        handle.write(f"#{end_tick - start_tick}\n")
        handle.close()

    # SUMMARY
    for output in outputs:
        total = len(output["pins"]) + len(output["missing"])
        print(f"power_vcd: {output['name']}: {len(output['pins'])} of {total} pins of "
              f"{output['map']} found in the VCD, window {start_ns} to {end_ns} ns")
        for pin in output["missing"][:5]:
            print(f"power_vcd:   no RTL signal for {pin}")
    print(f"power_vcd: {changes} pin changes written to {out_dir}")


if __name__ == "__main__":
    main()
