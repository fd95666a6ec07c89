"""Scan flops of a final netlist, counted per chain from its clock domains."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")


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


def clock_source(net, drivers, ports, depth=0):
    """Follow a clock net back through buffers and inverters to a port or a clock gate."""
    if net in ports:
        return ("port", net)
    if depth > 64 or net not in drivers:
        return ("unknown", net)
    master, name, pins = drivers[net]
    if "GCLK" in pins:
        return ("gate", name)
    inputs = [pin for pin in pins if pin not in ("Y", "GCLK")]
    if inputs == ["A"]:
        return clock_source(pins["A"], drivers, ports, depth + 1)
    return ("unknown", f"{net} driven by {master} {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.level not in modules:
        sys.exit(f"scan_shift_count: no module {args.level} in {' '.join(args.netlists)}")
    ports, instances = modules[args.level]

    # Flops of the level's own, by clock source
    drivers = {}
    for master, name, pins in instances:
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (master, name, pins)
    domains = {}
    plain = []
    for master, name, pins in instances:
        if is_scan_flop(pins):
            source = clock_source(pins["CLK"], drivers, ports)
            if source[0] == "unknown":
                sys.exit(f"scan_shift_count: scan flop {name} has no clock from a port or a gate ({source[1]})")
            domains.setdefault(source, []).append(name)
        elif "CLK" in pins and ("QN" in pins or "Q" in pins):
            plain.append(name)

    # Partitions inside the level, counted from their own netlists
    partition_flops = 0
    partitions = []
    for master, name, pins in instances:
        if master in modules:
            inner = sum(1 for _, _, inner_pins in modules[master][1] if is_scan_flop(inner_pins))
            partitions.append(f"{name} {inner}")
            partition_flops += inner

    core = [key for key in domains if key[0] == "port"]
    gated = [key for key in domains if key[0] == "gate"]
    if len(core) > 1 or len(gated) > 1:
        sys.exit(f"scan_shift_count: more clock sources than chains: {sorted(domains)}")

    # Chain 0 takes the partitions and the core clock's flops, chain 1 the
    # gated clock's
    lengths = [partition_flops + sum(len(domains[key]) for key in core)]
    if gated:
        lengths.append(len(domains[gated[0]]))
    print(" ".join(f"length{index}={length}" for index, length in enumerate(lengths)))
    detail = [f"{key[1]} {len(value)}" for key, value in sorted(domains.items())] + partitions
    outside = f" ({', '.join(plain)})" if plain else ""
    print(f"{args.level} scan flops by clock and partition: {', '.join(detail)}; "
          f"flip-flops outside the chains: {len(plain)}{outside}", file=sys.stderr)


if __name__ == "__main__":
    main()
