"""Copy of a netlist with one scan flop taken out of its chain, for the self-test.

The first scan flop whose SI comes straight from another scan flop's QN is
given that flop's own SI instead, so the chain skips one stage. With
--instance, the broken copy of the module is renamed and the top's netlist is
copied with that one instance on it, so the other instances keep their chain.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_count import is_scan_flop, read_modules  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("module")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", nargs=3, metavar=("NAME", "TOP_SOURCE", "TOP_TARGET"))
    args = parser.parse_args()

    modules = read_modules([args.source])
    if args.module not in modules:
        sys.exit(f"scan_shift_break: no module {args.module} in {args.source}")
    ports, instances = modules[args.module]

    flops = [(master, name, pins) for master, name, pins in instances if is_scan_flop(pins)]
    by_output = {pins["QN"]: (name, pins) for _, name, pins in flops if "QN" in pins}
    for master, name, pins in flops:
        if pins["SI"] in by_output and by_output[pins["SI"]][0] != name:
            skipped, skipped_pins = by_output[pins["SI"]]
            break
    else:
        sys.exit("scan_shift_break: no scan flop feeds another directly")

    with open(args.source) as handle:
        text = handle.read()
    start = re.search(re.escape(master) + r"\s+" + re.escape(name) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement = text[start:end]
    broken = re.sub(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)", f".SI({skipped_pins['SI']} )", statement)
    if broken == statement:
        sys.exit(f"scan_shift_break: could not rewrite the SI of {name}")
    text = text[:start] + broken + text[end:]

    # One instance of the top on a renamed copy
    where = ""
    if args.instance:
        instance, top_source, top_target = args.instance
        renamed = f"{args.module}_broken"
        text, headers = re.subn(r"\bmodule\s+" + re.escape(args.module) + r"\b", f"module {renamed}", text)
        if headers != 1:
            sys.exit(f"scan_shift_break: {headers} modules {args.module} in {args.source}")
        with open(top_source) as handle:
            top = handle.read()
        top, uses = re.subn(r"(^\s*)" + re.escape(args.module) + r"(\s+" + re.escape(instance) + r"\s*\()",
                            r"\g<1>" + renamed + r"\2", top, flags=re.M)
        if uses != 1:
            sys.exit(f"scan_shift_break: {uses} instances {instance} of {args.module} in {top_source}")
        with open(top_target, "w") as handle:
            handle.write(top)
        where = f" in {instance} alone"

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"scan_shift_break: {name} now shifts from the SI of {skipped}, which leaves the chain{where}")


if __name__ == "__main__":
    main()
