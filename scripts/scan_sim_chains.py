#!/usr/bin/env python3
# ==============================================================================
# scan_sim_chains.py        Scan chain trace through a gate netlist
# ==============================================================================

import argparse
import collections
import re
import sys

CHAIN_COUNT = 8
LENGTH_TOLERANCE = 0.05

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(e)?df")
LATCH = re.compile(r"^sky130_fd_sc_hd__dl[xr]")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxtn_")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(s)?dlclkp_")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|probe_p|lpflow_\w*buf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}

STATEMENT = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.masters = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.aliases = collections.defaultdict(list)
        self.alias_driver = {}
        self.roots = {}

        for master, name, connections in STATEMENT.findall(body):
            if master in KEYWORDS or master.startswith("//"):
                continue
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in PIN.findall(connections) if net}
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        for target, source in ASSIGN.findall(body):
            self.aliases[net_name(source)].append(net_name(target))
            self.alias_driver[net_name(target)] = net_name(source)

    def through(self, net, inverted, depth=0):
        """Nets reached from net through buffers, inverters and assigns, with parity."""
        reached = [(net, inverted)]
        if depth > 16:
            return reached
        for target in self.aliases.get(net, []):
            reached += self.through(target, inverted, depth + 1)
        for inst, pin in self.loads.get(net, []):
            master = self.masters[inst]
            if pin == "A" and BUFFER.match(master) and "X" in self.pins[inst]:
                reached += self.through(self.pins[inst]["X"], inverted, depth + 1)
            elif pin == "A" and INVERTER.match(master) and "Y" in self.pins[inst]:
                reached += self.through(self.pins[inst]["Y"], not inverted, depth + 1)
        return reached

    def clock_root(self, net):
        """The port at the root of a clock net, through buffers and clock gates."""
        start = net
        if start in self.roots:
            return self.roots[start]
        root = ""
        for _ in range(64):
            if net in ("clk", "pclk"):
                root = net
                break
            if net in self.alias_driver:
                net = self.alias_driver[net]
                continue
            if net not in self.driver:
                break
            inst, _ = self.driver[net]
            master = self.masters[inst]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[inst].get("A", "")
            elif CLOCK_GATE.match(master):
                net = self.pins[inst].get("CLK", "")
            else:
                break
        self.roots[start] = root
        return root


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def scan_targets(netlist, nets):
    """Scan inputs and scan output ports loaded by any of the given nets."""
    targets = []
    for start, inverted in nets:
        for net, parity in netlist.through(start, inverted):
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                targets.append(("port", int(match.group(1)), parity))
            for inst, pin in netlist.loads.get(net, []):
                master = netlist.masters[inst]
                if (pin == "SCD" and SCAN_FLOP.match(master)) or (pin == "D" and LOCKUP.match(master)):
                    targets.append(("cell", inst, parity))
    return sorted(set(targets), key=str)


def trace(netlist, chain):
    flops, lockups, errors = [], [], []
    nets = [(f"scan_in[{chain}]", False)]
    seen = set()
    last = f"scan_in[{chain}]"
    while True:
        targets = scan_targets(netlist, nets)
        if not targets:
            errors.append(f"chain {chain} ends after {last}: no scan input or scan_out port follows")
            return flops, lockups, None, errors
        if len(targets) > 1:
            names = ", ".join(str(target[1]) for target in targets[:4])
            errors.append(f"chain {chain} forks after {last} into {names}")
            return flops, lockups, None, errors
        kind, item, parity = targets[0]
        if kind == "port":
            if item != chain:
                errors.append(f"chain {chain} leaves on scan_out[{item}]")
            return flops, lockups, parity, errors
        if item in seen:
            errors.append(f"chain {chain} loops back to {item}")
            return flops, lockups, None, errors
        seen.add(item)
        pins = netlist.pins[item]
        if LOCKUP.match(netlist.masters[item]):
            lockups.append((item, len(flops)))
            nets = [(pins["Q"], parity)] if "Q" in pins else []
        else:
            flops.append(item)
            nets = []
            if "Q" in pins:
                nets.append((pins["Q"], parity))
            if "Q_N" in pins:
                nets.append((pins["Q_N"], not parity))
        last = item


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header", required=True, help="Verilog header of chain parameters for the testbench")
    parser.add_argument("--list", help="file of chain members, one line per cell")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    errors = []
    chains = []
    for chain in range(CHAIN_COUNT):
        flops, lockups, parity, chain_errors = trace(netlist, chain)
        errors += chain_errors
        chains.append((flops, lockups, parity))

    # Domain crossings
    for chain, (flops, lockups, parity) in enumerate(chains):
        lockup_positions = {position for _, position in lockups}
        domains = [netlist.clock_root(netlist.pins[flop].get("CLK", "")) for flop in flops]
        for position, (flop, domain) in enumerate(zip(flops, domains)):
            if domain not in ("clk", "pclk"):
                errors.append(f"chain {chain}: clock of {flop} does not trace to clk or pclk")
                break
            if position and domains[position - 1] != domain and position not in lockup_positions:
                errors.append(f"chain {chain}: {domains[position - 1]} to {domain} at {flop} without a lockup latch")
        for latch, position in lockups:
            gate = netlist.clock_root(netlist.pins[latch].get("GATE_N", ""))
            if gate != "pclk":
                errors.append(f"chain {chain}: lockup latch {latch} is not clocked by pclk")

    # Coverage of every scan flop and the absence of plain flops
    on_chain = collections.Counter(flop for flops, _, _ in chains for flop in flops)
    scan_flops = [inst for inst, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    plain_flops = [inst for inst, master in netlist.masters.items() if PLAIN_FLOP.match(master)]
    latches = [inst for inst, master in netlist.masters.items() if LATCH.match(master)]
    lockup_names = {latch for _, lockups, _ in chains for latch, _ in lockups}
    off_chain = [flop for flop in scan_flops if flop not in on_chain]
    traced = all(parity is not None for _, _, parity in chains)
    if off_chain and traced:
        errors.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flip-flops without scan, first {plain_flops[0]}")

    # Report
    print(f"scan_sim: {len(scan_flops)} scan flops, {len(plain_flops)} plain flops, "
          f"{len(latches)} latches ({len(lockup_names)} lockup)")
    print(f"scan_sim: {'chain':>5} {'length':>7} {'lockup':>6} {'inverted':>8}  first / last")
    for chain, (flops, lockups, parity) in enumerate(chains):
        state = "no" if parity is False else "yes" if parity else "-"
        ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
        length = len(flops) if parity is not None else f"({len(flops)})"
        print(f"scan_sim: {chain:>5} {length:>7} {len(lockups):>6} {state:>8}  {ends}")
    lengths = [len(flops) for flops, _, parity in chains if parity is not None]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"scan_sim: lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}% of the longest")
        if spread > LENGTH_TOLERANCE:
            errors.append(f"chain lengths differ by {100 * spread:.2f}%, over {100 * LENGTH_TOLERANCE:.0f}%")
    for error in errors:
        print(f"scan_sim: trace error: {error}")

    # Testbench parameters
    # An untraced chain gets length -1, so the simulation still measures what
    # its scan_out carries but can never pass it.
    longest = max([len(flops) for flops, _, _ in chains] + [1])
    with open(arguments.header, "w") as header:
        header.write(f"localparam integer LONGEST = {longest};\n")
        for chain, (flops, lockups, parity) in enumerate(chains):
            length = len(flops) if parity is not None else -1
            header.write(f"localparam integer LENGTH_{chain} = {length};\n")
            header.write(f"localparam [0:0] INVERTED_{chain} = 1'b{1 if parity else 0};\n")
            header.write(f"localparam integer LOCKUPS_{chain} = {len(lockups)};\n")
    if arguments.list:
        with open(arguments.list, "w") as listing:
            for chain, (flops, lockups, _) in enumerate(chains):
                latch_at = {position: latch for latch, position in lockups}
                for position, flop in enumerate(flops):
                    if position in latch_at:
                        listing.write(f"{chain} lockup {latch_at[position]}\n")
                    listing.write(f"{chain} {position} {flop}\n")

    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
