"""Gives the synthesized netlist the register names of the routed database.

usage: apply_names.py MAP NETLIST_IN NETLIST_OUT

MAP is written by flow/ring_stop/register_names.tcl: one line for each
renamed register, its old and new name in the database, tab-separated
(u_arbiter/since_hold\\[0\\]\\[8\\]$_DFFE_PP_). The netlist is Yosys's
hierarchical one, in which those registers are escaped identifiers
(\\since_hold[0][8]$_DFFE_PP_) of the module that the prefix names
(u_arbiter). Every name of the map must be found exactly once, and no other
line changes; otherwise the script stops with an error.
"""

import re
import sys


def verilog_name(odb_name):
    """u_arbiter/since_hold\\[0\\]\\[8\\]$X -> (u_arbiter, \\since_hold[0][8]$X )"""
    instance, _, leaf = odb_name.partition("/")
    if not instance or not leaf or "/" in leaf:
        raise SystemExit(f"apply_names: cannot split {odb_name!r}")
    return instance, "\\" + leaf.replace("\\", "") + " "


def main():
    map_path, netlist_in, netlist_out = sys.argv[1:4]
    renames = {}
    instance = None
    with open(map_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise SystemExit(f"apply_names: unparsed line {line!r}")
            old_instance, old = verilog_name(fields[0])
            new_instance, new = verilog_name(fields[1])
            if instance not in (None, old_instance) or old_instance != new_instance:
                raise SystemExit("apply_names: the map spans several modules")
            instance = old_instance
            renames[old] = new
    if not renames:
        raise SystemExit("apply_names: the map is empty")

    with open(netlist_in) as handle:
        lines = handle.readlines()
    module = re.compile(r"^module \\\S*\." + re.escape(instance) + r" ")
    found = {old: 0 for old in renames}
    inside = False
    for index, line in enumerate(lines):
        if module.match(line):
            inside = True
        elif line.startswith("endmodule"):
            inside = False
        if not inside:
            continue
        for old, new in renames.items():
            if old in line:
                found[old] += 1
                lines[index] = line.replace(old, new)
                break
    wrong = {old: count for old, count in found.items() if count != 1}
    if wrong:
        raise SystemExit(f"apply_names: names not found exactly once: {wrong}")
    with open(netlist_out, "w") as handle:
        handle.writelines(lines)
    print(f"apply_names: {len(renames)} registers renamed in {netlist_out}")


if __name__ == "__main__":
    main()
