#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verilog_netlist import Netlist, NetlistError  # noqa: E402

CHAINS = 16
AXI_CHAIN = 15
EXTRA_BITS = 100
SYNCHRONIZER = re.compile(r"reset_sync.*first_stage")

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def passes(master):
    """None for a cell that scan data and clocks cannot pass, else whether it inverts."""
    for prefix, inverted in (("CKINV", True), ("INV", True), ("BUF", False), ("HB", False)):
        if master.startswith(prefix):
            return inverted
    return None


def fail(text):
    print(f"FAIL scan_shift  {text}")
    sys.exit(1)


class Scan(Netlist):
    def __init__(self, path):
        super().__init__(path)
        self.loads, self.driver = defaultdict(list), {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.net(net)
                if pin.split("[")[0] in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_of = defaultdict(list)
        for port in self.ports:
            self.port_of[self.net(port)].append(port)

    def reach(self, net, inverted=False):
        """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
        found, stack, seen = [], [(self.net(net), inverted)], set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for cell, pin in self.loads.get(net, []):
                master, pins = self.cells[cell]
                if pin == "SI":
                    found.append(("flop", cell, inverted))
                elif pin == "A" and passes(master) is not None and "Y" in pins:
                    stack.append((self.net(pins["Y"]), inverted ^ passes(master)))
        return found

    def clock_port(self, cell):
        net, seen = self.net(self.cells[cell][1].get("CLK", "")), set()
        while net and net not in seen:
            seen.add(net)
            inputs = [port for port in self.port_of.get(net, []) if self.ports[port] == "input"]
            if inputs:
                return inputs[0]
            if net not in self.driver:
                return None
            driver, _ = self.driver[net]
            master, pins = self.cells[driver]
            if master.startswith("ICG"):
                net = self.net(pins.get("CLK", ""))
            elif passes(master) is not None:
                net = self.net(pins.get("A", ""))
            else:
                return None
        return None


def trace(netlist):
    chains, misses = [], []
    on_chain = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            misses.append(f"chain {chain} is missing, the netlist has no {port}")
            chains.append(None)
            continue
        flops, inverted, net = [], False, port
        while True:
            targets = netlist.reach(net, inverted)
            if len(targets) != 1:
                names = ", ".join(name for _, name, _ in targets[:3]) or "nothing"
                misses.append(f"chain {chain} is broken after {len(flops)} flops, {net} reaches {names}")
                flops = None
                break
            kind, name, inverted = targets[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    misses.append(f"chain {chain} ends on {name}")
                    flops = None
                break
            if name in on_chain:
                misses.append(f"chain {chain} meets {name} a second time")
                flops = None
                break
            on_chain.add(name)
            flops.append(name)
            net = netlist.cells[name][1].get("QN") or netlist.cells[name][1].get("Q")
            if net is None:
                misses.append(f"chain {chain} stops at {name}, which drives nothing")
                flops = None
                break
            # SDFH and SDFL show the inverse of the captured bit on QN
            inverted ^= "QN" in netlist.cells[name][1]
        if flops is not None and not flops:
            misses.append(f"chain {chain} holds no flop")
            flops = None
        if flops is not None and SYNCHRONIZER.search(flops[-1]):
            misses.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        if flops is not None:
            wanted = "axi_clk" if chain == AXI_CHAIN else "core_clk"
            other = [flop for flop in flops if netlist.clock_port(flop) != wanted]
            if other:
                misses.append(f"chain {chain} holds {len(other)} flops not clocked by {wanted}, first {other[0]}")
        chains.append((flops, inverted) if flops is not None else None)

    # full scan, the reset synchronizers aside
    left = [name for name, (master, _) in netlist.cells.items()
            if re.match(r"(SDF|DFF|ASYNC_DFF)", master) and name not in on_chain and "reset_sync" not in name]
    if left:
        misses.append(f"no chain holds {len(left)} of the flops, first {left[0]}")
    return chains, misses


def simulate(netlist_path, chains, work, here):
    lengths = [len(entry[0]) if entry else 0 for entry in chains]
    inverted = [int(entry[1]) if entry else 0 for entry in chains]
    with open(os.path.join(work, "chains.svh"), "w") as file:
        packed = ", ".join(f"32'd{length}" for length in reversed(lengths))
        file.write(f"localparam bit [{CHAINS * 32 - 1}:0] LENGTHS = {{{packed}}};\n")
        bits = "".join(map(str, reversed(inverted)))
        file.write(f"localparam bit [{CHAINS - 1}:0] INVERTED = {CHAINS}'b{bits};\n")
        file.write(f"localparam int CYCLES = {max(lengths) + EXTRA_BITS};\n")
        file.write(f"localparam int COMPARED = {EXTRA_BITS};\n")
    models = subprocess.run(["sh", "-c", f'. "{here}/cell_models.sh" && cell_models "{work}/cells"'],
                            capture_output=True, text=True)
    if models.returncode:
        fail(f"cannot copy the kit's cell models from {os.environ.get('FLOW_HOME')}")
    command = ["iverilog", "-g2012", "-I", work, "-o", f"{work}/sim.vvp", "-s", "scan_shift_harness",
               f"{here}/scan_shift_harness.sv", netlist_path, *models.stdout.split()]
    with open(f"{work}/compile.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"iverilog stops, see {work}/compile.log")
    try:
        with open(f"{work}/sim.log", "w") as log:
            run = subprocess.run(["vvp", "-n", f"{work}/sim.vvp"], stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"vvp times out, see {work}/sim.log")
    if run.returncode:
        fail(f"vvp fails, see {work}/sim.log")
    results = {}
    for line in open(f"{work}/sim.log"):
        found = re.match(r"CHAIN (\d+) (\d+) (\d+) (\d+)$", line)
        if found:
            results[int(found[1])] = tuple(map(int, found.groups()[1:]))
    if len(results) != CHAINS:
        fail(f"the harness reported {len(results)} of {CHAINS} chains, see {work}/sim.log")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECKS_DIR", "build/checks"), "scan_shift"))
    arguments = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    if not os.path.isfile(arguments.netlist):
        fail(f"cannot read {arguments.netlist}")
    os.makedirs(arguments.work, exist_ok=True)

    try:
        netlist = Scan(arguments.netlist)
    except NetlistError as error:
        fail(str(error))
    chains, misses = trace(netlist)
    if any(chains):
        results = simulate(arguments.netlist, chains, arguments.work, here)
    for chain, entry in enumerate(chains):
        if not entry:
            continue
        flops, inverted = entry
        compared, wrong, unknown = results[chain]
        state = "inverts" if inverted else "keeps"
        print(f"chain {chain:2d}  {len(flops):5d} flops  {netlist.clock_port(flops[0])}  {state} data  "
              f"{compared - wrong - unknown} of {compared} bits back")
        if wrong or unknown:
            misses.append(f"chain {chain} returns {wrong} wrong and {unknown} unknown bits of {compared}")

    name = os.path.basename(arguments.netlist)
    for miss in misses:
        print(f"MISS scan_shift  {miss} ({name})")
    if misses:
        sys.exit(1)
    total = sum(len(entry[0]) for entry in chains)
    print(f"PASS scan_shift  {CHAINS} chains, {total} flops, every bit shifted back ({name})")


if __name__ == "__main__":
    main()
