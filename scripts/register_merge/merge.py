"""Reads Yosys's JSON of a merged module and tells whether each group of
register bits is one flip-flop's output (run.sh gives the method)."""

import json
import re
import sys


def fail(message):
    print(f"register merge: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 4:
        fail("usage: merge.py JSON MODULE GROUP [GROUP ...]")
    path, module, groups = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {path}: {error}")
    if module not in modules:
        fail(f"module {module} not in the merged design")
    netnames = modules[module]["netnames"]
    cells = modules[module]["cells"]

    # Drivers of each net bit: cell name and type
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                continue
            for bit in bits:
                driver[bit] = (name, cell["type"])

    failed = False
    for group in groups:
        members = [member.strip() for member in group.split(",") if member.strip()]
        if len(members) < 2:
            fail(f"group '{group}' names fewer than two registers")
        bits = []
        for member in members:
            match = re.fullmatch(r"(.+)\[(\d+)\]", member)
            name, index = (match.group(1), int(match.group(2))) if match else (member, 0)
            if name not in netnames:
                fail(f"{member}: no such signal in {module}")
            signal = netnames[name]["bits"]
            offset = netnames[name].get("offset", 0)
            if not offset <= index < offset + len(signal):
                fail(f"{member}: bit out of range")
            bit = signal[index - offset]
            if not isinstance(bit, int):
                fail(f"{member}: the bit is the constant {bit}, not a flip-flop")
            if bit not in driver:
                fail(f"{member}: no cell drives it")
            cell, kind = driver[bit]
            if not re.match(r"\$_S?DFFS?R?E?_", kind):
                fail(f"{member}: driven by {cell} ({kind}), not a flip-flop")
            bits.append((member, bit, cell, kind))
        flops = sorted({cell for _, _, cell, _ in bits})
        if len(flops) == 1:
            print(f"register merge: one flip-flop ({bits[0][3]}) drives {', '.join(members)}")
        else:
            failed = True
            listed = "; ".join(f"{member} by {cell}" for member, _, cell, _ in bits)
            print(f"register merge: {len(flops)} flip-flops for one group: {listed}")
    if failed:
        fail("a group is not one flip-flop")
    print("register merge: PASS")


if __name__ == "__main__":
    main()
