"""Expected length of every scan chain of a level's final netlist."""

import argparse
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")

# Chain lengths of the partitions as released: release 1.0 and 1.1 had 6,330
# flip-flops in the walk engine, and release 1.2 has 6,336 (the MERGE
# answer's probe_owned, and the merge hand-back's undecided, held_valid and
# held_index, less the frame list's two_left)
RELEASED = {"rme_bank": 4809, "rme_walk": 6336}

# Chains of the top through a partition's own chain
PARTITION_CHAINS = {0: "u_bank0", 1: "u_bank1", 2: "u_bank2", 3: "u_bank3", 4: "u_walk"}
TOP_CHAINS = 8
LITE_CHAIN = 7

# Root clocks: the clock port, and at the top the divider's clock gate, whose
# output the SDCs name clk_lite
CORE_CLOCK = "clk"
LITE_CLOCK = "clk_lite"
LITE_GATE = "u_lite_clock.u_gate.u_cell"

PARTITION_REPORT = re.compile(r"^Scan chain: (\d+) flops in ")
TOP_REPORT = re.compile(r"\[INFO FLW-0936\] scan chain (\d+): (\d+) flops between ")


def read_modules(paths):
    """Each module's ports and instances as {name: (ports, [(master, name, {pin: net})])}."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(3)
            ports = {}
            instances = []
            for statement in body.split(";"):
                statement = statement.strip()
                head = statement.split(None, 1)[0] if statement else ""
                if head in ("input", "output", "inout"):
                    for port in re.sub(r"\[[^\]]*\]", "", statement.split(None, 1)[1]).split(","):
                        ports[port.strip()] = head
                    continue
                if head in ("", "wire", "assign", "reg", "supply0", "supply1"):
                    continue
                instance = INSTANCE.match(statement)
                if instance:
                    pins = {pin: net.strip() for pin, net in PIN.findall(instance.group(3))}
                    instances.append((instance.group(1), instance.group(2), pins))
            modules[name] = (ports, instances)
    return modules


def is_scan_flop(pins):
    return "SI" in pins and "SE" in pins and "CLK" in pins


def is_plain_flop(pins):
    return "CLK" in pins and ("QN" in pins or "Q" in pins) and not is_scan_flop(pins)


def clock_root(net, drivers, ports):
    """Root clock of a net and the clock gates between, or None and what stopped the trace."""
    gates = []
    for _ in range(64):
        if net == CORE_CLOCK and net in ports:
            return CORE_CLOCK, gates
        if net not in drivers:
            return None, f"{net} has no driver"
        master, name, pins = drivers[net]
        if "GCLK" in pins:
            if name.replace("\\", "") == LITE_GATE:
                return LITE_CLOCK, gates
            if "CLK" not in pins:
                return None, f"clock gate {name} has no CLK"
            gates.append(name)
            net = pins["CLK"]
            continue
        if sorted(pins) != ["A", "Y"]:
            return None, f"{net} driven by {master} {name}"
        net = pins["A"]
    return None, f"{net} more than 64 cells from a root clock"


def fail(message):
    sys.exit(f"scan_shift_count: {message}")


def reports(log_directory, pattern):
    """Every match of pattern in the place logs of a build."""
    logs = sorted(glob.glob(os.path.join(log_directory, "3_*.log")))
    if not logs:
        fail(f"no place logs in {log_directory}")
    found = []
    for log in logs:
        with open(log, errors="replace") as handle:
            for line in handle:
                match = pattern.search(line)
                if match:
                    found.append((os.path.basename(log), match.groups()))
    return found


def partition_count(module, log_directory):
    """A partition's chain length from its own stitching, held to the released count."""
    found = reports(log_directory, PARTITION_REPORT)
    if len(found) != 1:
        fail(f"{len(found)} scan chain reports of {module} in {log_directory}, expected exactly one")
    log, (count,) = found[0]
    count = int(count)
    if count != RELEASED[module]:
        fail(f"{module} stitched {count} flops ({log}), released with {RELEASED[module]}")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--place-logs", action="append", default=[], metavar="DESIGN=DIRECTORY",
                        help="place logs of a build, for the top")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.level not in modules:
        fail(f"no module {args.level} in {' '.join(args.netlists)}")
    ports, instances = modules[args.level]

    # Flops of the level's own, by root clock
    drivers = {}
    for master, name, pins in instances:
        for pin in ("Y", "GCLK", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (master, name, pins)
    domains = {CORE_CLOCK: [], LITE_CLOCK: []}
    gates = set()
    behind_gates = 0
    plain = {}
    for master, name, pins in instances:
        if is_scan_flop(pins):
            root, found = clock_root(pins["CLK"], drivers, ports)
            if root is None:
                fail(f"scan flop {name} has a clock that traces to no root clock ({found})")
            domains[root].append(name)
            gates.update(found)
            behind_gates += bool(found)
        elif is_plain_flop(pins):
            plain[name.replace("\\", "")] = pins["CLK"]
    core_flops = len(domains[CORE_CLOCK])
    lite_flops = len(domains[LITE_CLOCK])
    gated = f"{behind_gates} of them behind {len(gates)} clock gates"

    # A partition has one chain through all of its scan flops
    if args.level != "rme":
        print(f"length0={core_flops}")
        outside = f" ({', '.join(sorted(plain))})" if plain else ""
        print(f"{args.level} scan flops: {core_flops} on {CORE_CLOCK}, {gated}; "
              f"flip-flops outside the chain: {len(plain)}{outside}", file=sys.stderr)
        return

    logs = dict(entry.split("=", 1) for entry in args.place_logs)
    for design in ("rme", *RELEASED):
        if design not in logs:
            fail(f"no place logs named for {design}")

    # Head and tail register of every chain, on the chain's clock
    for chain in range(TOP_CHAINS):
        clock = LITE_CLOCK if chain == LITE_CHAIN else CORE_CLOCK
        for prefix in ("scan_head_q", "scan_out"):
            names = [name for name in plain if name.startswith(f"{prefix}[{chain}]")]
            if len(names) != 1:
                fail(f"{len(names)} registers {prefix}[{chain}] at the top, expected one")
            root, found = clock_root(plain[names[0]], drivers, ports)
            if root != clock:
                fail(f"{names[0]} is clocked from {root or found}, not from chain {chain}'s {clock}")
    ends = {name for name in plain if re.match(r"(scan_head_q|scan_out)\[\d\]", name)}
    others = sorted(set(plain) - ends)

    # Chains 0 to 4: the partition's own chain, counted by its own stitching
    # because the top is stitched against abstracts
    lengths = {}
    detail = []
    by_name = {name: master for master, name, _ in instances}
    for chain, instance in PARTITION_CHAINS.items():
        master = by_name.get(instance)
        if master not in RELEASED:
            fail(f"no partition {instance} at the top (found {master})")
        if master not in modules:
            fail(f"no netlist of {master} for {instance}")
        stitched = partition_count(master, logs[master])
        netlist = sum(1 for _, _, pins in modules[master][1] if is_scan_flop(pins))
        if netlist != stitched:
            fail(f"{master}'s netlist holds {netlist} scan flops, its stitching reports {stitched}")
        lengths[chain] = stitched + 2
        detail.append(f"chain {chain}: {instance} {stitched} and 2 at the top, {lengths[chain]}")

    # Chains 5 to 7: the top's stitching report
    stitched = {}
    for log, (chain, count) in reports(logs["rme"], TOP_REPORT):
        chain = int(chain)
        if chain in stitched or chain in PARTITION_CHAINS or chain >= TOP_CHAINS:
            fail(f"unexpected or repeated stitching report of chain {chain} in {log}")
        stitched[chain] = int(count)
    for chain in range(len(PARTITION_CHAINS), TOP_CHAINS):
        if chain not in stitched:
            fail(f"no stitching report of chain {chain} in {logs['rme']}")
        lengths[chain] = stitched[chain] + 2
        detail.append(f"chain {chain}: {stitched[chain]} stitched and 2, {lengths[chain]}"
                      + (" clk_lite stages" if chain == LITE_CHAIN else ""))
    if stitched[5] + stitched[6] != core_flops or stitched[LITE_CHAIN] != lite_flops:
        fail(f"the top's netlist holds {core_flops} clk and {lite_flops} clk_lite scan flops, "
             f"its stitching reports {stitched[5]} and {stitched[6]} on clk and {stitched[LITE_CHAIN]} on clk_lite")

    print(" ".join(f"length{chain}={lengths[chain]}" for chain in range(TOP_CHAINS)))
    print(f"rme scan flops: {core_flops} on clk, {lite_flops} on clk_lite, {gated}; "
          f"{len(ends)} head and tail registers; other flip-flops outside the chains: {len(others)}"
          f"{' (' + ', '.join(others) + ')' if others else ''}", file=sys.stderr)
    print("expected lengths: " + "; ".join(detail), file=sys.stderr)


if __name__ == "__main__":
    main()
