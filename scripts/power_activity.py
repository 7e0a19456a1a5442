#!/usr/bin/env python3
"""Counter binds for a final netlist, and a SAIF file from what they counted.

    power_activity.py bind NETLIST BINDS.sv NETS.txt
    power_activity.py saif NETLIST NETS.txt COUNTS.txt FROM_NS TO_NS OUT.saif
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verilog_netlist import Netlist, NetlistError, is_constant  # noqa: E402

SLICE = 4096


def fail(text):
    sys.exit(f"power_activity: {text}")


def nets_of(netlist):
    """Every net that a cell pin or a port touches, constants aside, in a fixed order."""
    found = {netlist.net(port) for port in netlist.ports}
    for _, pins in netlist.cells.values():
        found.update(netlist.net(net) for net in pins.values())
    return sorted(net for net in found if not is_constant(net))


def write_binds(netlist, binds_path, nets_path):
    nets = nets_of(netlist)
    with open(nets_path, "w") as file:
        file.write("\n".join(nets) + "\n")
    with open(binds_path, "w") as file:
        for first in range(0, len(nets), SLICE):
            part = [netlist.reference(net) for net in nets[first:first + SLICE]]
            part += ["1'b0"] * (SLICE - len(part))
            joined = ",\n    ".join(reversed(part))
            file.write(f"bind modra_dbf power_counter #(.FIRST({first}), .WIDTH({SLICE})) "
                       f"u_power_counter_{first // SLICE} (\n  .clock(core_clk),\n  .nets({{\n    {joined}}}));\n\n")
        file.write("bind modra_dbf power_window u_power_window ();\n")


def saif_name(name):
    """A bus bit is written with its brackets escaped, as simulators dump it."""
    if name.endswith("]") and "[" in name:
        stem, _, index = name[:-1].rpartition("[")
        if index.isdigit():
            return f"{stem}\\[{index}\\]"
    return name


def write_saif(netlist, nets_path, counts_path, from_ns, to_ns, out_path):
    nets = open(nets_path).read().split()
    duration = round((to_ns - from_ns) * 1000)
    if duration <= 0:
        fail(f"the window {from_ns} to {to_ns} ns is empty")
    counted = {}
    for line in open(counts_path):
        index, toggles, high, samples = map(int, line.split())
        if index < len(nets):
            high_ps = round(duration * high / samples)
            counted[nets[index]] = f"(T0 {duration - high_ps}) (T1 {high_ps}) (TC {toggles})"
    if len(counted) != len(nets):
        fail(f"{counts_path} counts {len(counted)} of the {len(nets)} nets")
    counted["1'b0"] = f"(T0 {duration}) (T1 0) (TC 0)"
    counted["1'b1"] = f"(T0 0) (T1 {duration}) (TC 0)"

    def activity(net):
        net = netlist.net(net)
        if net not in counted:
            fail(f"no count for the net {net}")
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
        if sys.argv[1:2] == ["bind"] and len(sys.argv) == 5:
            write_binds(Netlist(sys.argv[2]), sys.argv[3], sys.argv[4])
        elif sys.argv[1:2] == ["saif"] and len(sys.argv) == 8:
            write_saif(Netlist(sys.argv[2]), sys.argv[3], sys.argv[4], float(sys.argv[5]), float(sys.argv[6]), sys.argv[7])
        else:
            fail(__doc__)
    except (NetlistError, OSError, ValueError, ZeroDivisionError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
