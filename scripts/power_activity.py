#!/usr/bin/env python3
"""A SAIF file for every cell pin and port of a final netlist, from Verilator's net traces.

    power_activity.py saif NETLIST START.saif WINDOW.saif FROM_NS TO_NS OUT.saif

WINDOW.saif is traced from FROM_NS + 0.2 to TO_NS + 0.2 and START.saif from
FROM_NS + 0.2 to FROM_NS + 0.3, both in the netlist's scope modra_dbf_tb.dut.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verilog_netlist import Netlist, NetlistError, is_constant  # noqa: E402

SCOPE = ["(SAIFILE", "(INSTANCE modra_dbf_tb", "(INSTANCE dut", "(NET"]
SETTLE_PS = 200
START_PS = 100
ENTRY = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)")
INSTANCE = re.compile(r"\(INSTANCE \S+")


def fail(text):
    sys.exit(f"power_activity: {text}")


def nets_of(netlist):
    """Every net that a cell pin or a port touches, constants aside."""
    found = {netlist.net(port) for port in netlist.ports}
    for _, pins in netlist.cells.values():
        found.update(netlist.net(net) for net in pins.values())
    return {net for net in found if not is_constant(net)}


def read_trace(path, duration_ps):
    """Time high and toggle count of every net directly in the netlist's scope.

    Verilator escapes the brackets of a vector bit and writes an escaped
    identifier bare, so both come back as the netlist's plain names.
    """
    activity = {}
    scope = []
    duration = None
    timescale = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line in ("(SAIFILE", "(NET"):
                scope.append(line)
            elif line == ")":
                if not scope:
                    fail(f"{path}:{number}: unbalanced parenthesis")
                scope.pop()
            elif entry := ENTRY.fullmatch(line):
                if scope == SCOPE:
                    name = re.sub(r"\\(.)", r"\1", entry[1])
                    if name in activity:
                        fail(f"{path}: {name} is traced twice")
                    activity[name] = (int(entry[3]), int(entry[4]))
            elif INSTANCE.fullmatch(line):
                scope.append(line)
            elif found := re.fullmatch(r"\(DURATION (\d+)\)", line):
                duration = int(found[1])
            elif found := re.fullmatch(r"\(TIMESCALE (\S+)\)", line):
                timescale = found[1]
            elif not re.fullmatch(r'\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER) .*\)', line):
                fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    if scope:
        fail(f"{path} ends inside a scope")
    if timescale != "1ps":
        fail(f"{path} has the timescale {timescale}, not 1ps")
    if duration != duration_ps:
        fail(f"{path} ends at {duration} ps, not at {duration_ps} ps")
    if not activity:
        fail(f"{path} traces no net in modra_dbf_tb.dut")
    return activity


def saif_name(name):
    """A bus bit is written with its brackets escaped, as simulators dump it."""
    if name.endswith("]") and "[" in name:
        stem, _, index = name[:-1].rpartition("[")
        if index.isdigit():
            return f"{stem}\\[{index}\\]"
    return name


def write_saif(netlist, start_path, window_path, from_ns, to_ns, out_path):
    duration = round((to_ns - from_ns) * 1000)
    if duration <= 0:
        fail(f"the window {from_ns} to {to_ns} ns is empty")
    opened = round(from_ns * 1000) + SETTLE_PS
    window = read_trace(window_path, opened + duration)
    start = read_trace(start_path, opened + START_PS)

    # the trace counts a net that is high when it opens as one toggle, so
    # the values at the opening come from the short start trace
    counted = {}
    for net in sorted(nets_of(netlist)):
        if net not in window or net not in start:
            fail(f"{window_path if net not in window else start_path} has no trace of the net {net}")
        high, toggles = window[net]
        start_high, start_toggles = start[net]
        if start_toggles > 1 or start_high != START_PS * start_toggles:
            fail(f"{net} changes in the first {START_PS} ps of the window")
        toggles -= start_toggles
        if toggles < 0 or high > duration:
            fail(f"{window_path} gives {net} {toggles} toggles and {high} ps high in {duration} ps")
        counted[net] = f"(T0 {duration - high}) (T1 {high}) (TC {toggles})"
    counted["1'b0"] = f"(T0 {duration}) (T1 0) (TC 0)"
    counted["1'b1"] = f"(T0 0) (T1 {duration}) (TC 0)"

    def activity(net):
        net = netlist.net(net)
        if net not in counted:
            fail(f"no activity for the net {net}")
        return counted[net]

    with open(out_path, "w") as file:
        file.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                   f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE modra_dbf_tb\n (INSTANCE dut\n  (NET\n")
        for port in sorted(netlist.ports):
            file.write(f"   ({saif_name(port)} {activity(port)})\n")
        file.write("  )\n")
        for name, (_, pins) in netlist.cells.items():
            if not pins:
                continue
            file.write(f"  (INSTANCE {name}\n   (NET\n")
            for pin, net in pins.items():
                file.write(f"    ({saif_name(pin)} {activity(net)})\n")
            file.write("   )\n  )\n")
        file.write(" )\n)\n)\n")


def main():
    try:
        if sys.argv[1:2] == ["saif"] and len(sys.argv) == 8:
            write_saif(Netlist(sys.argv[2]), sys.argv[3], sys.argv[4], float(sys.argv[5]), float(sys.argv[6]), sys.argv[7])
        else:
            fail(__doc__)
    except (NetlistError, OSError, ValueError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
