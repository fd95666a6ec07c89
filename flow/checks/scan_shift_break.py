"""Copy of a netlist with one scan flop taken out of its chain, for the self-test.

The first scan flop whose SI comes straight from another scan flop's QN is
given that flop's own SI instead, so the chain skips one stage.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_count import is_scan_flop, read_modules  # noqa: E402


def main():
    level, source, target = sys.argv[1:4]
    ports, instances = read_modules([source])[level]

    flops = [(master, name, pins) for master, name, pins in instances if is_scan_flop(pins)]
    by_output = {pins["QN"]: (name, pins) for _, name, pins in flops if "QN" in pins}
    for master, name, pins in flops:
        if pins["SI"] in by_output and by_output[pins["SI"]][0] != name:
            skipped, skipped_pins = by_output[pins["SI"]]
            break
    else:
        sys.exit("scan_shift_break: no scan flop feeds another directly")

    with open(source) as handle:
        text = handle.read()
    start = re.search(re.escape(master) + r"\s+" + re.escape(name) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement = text[start:end]
    broken = re.sub(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)", f".SI({skipped_pins['SI']} )", statement)
    if broken == statement:
        sys.exit(f"scan_shift_break: could not rewrite the SI of {name}")
    with open(target, "w") as handle:
        handle.write(text[:start] + broken + text[end:])
    print(f"scan_shift_break: {name} now shifts from the SI of {skipped}, which leaves the chain")


if __name__ == "__main__":
    main()
