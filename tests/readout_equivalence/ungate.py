#!/usr/bin/env python3
import re
import sys

GATE_SOURCE = "sg13g2_slgcp_1.v"
FLOP_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}


def main(source, target, expected_gates):
    lines = open(source).read().split("\n")

    # GATE CELLS
    # A gate is the AND of the main clock with the enable of the cell model.
    enables = {}
    for start, line in enumerate(lines):
        if not line.strip().startswith("cell $and "):
            continue
        if GATE_SOURCE not in lines[start - 1]:
            continue
        ports = {}
        for body in lines[start + 1:]:
            if body.strip() == "end":
                break
            match = re.match(r"\s*connect \\(\w+) (.+)$", body)
            if match:
                ports[match.group(1)] = match.group(2)
        if ports.get("A") != "\\clk":
            sys.exit("ungate: gate AND without the main clock on A: " + line)
        enables[ports["Y"]] = ports["B"]

    if len(enables) != expected_gates:
        sys.exit("ungate: %d gates found, %d expected" % (len(enables), expected_gates))

    # GATED FLOPS
    # Each flop behind a gate moves to the main clock with the gate's enable.
    # The gate's latch holds the enable from before the rising edge, which is
    # what an enabled flop samples, and the check then needs one step a cycle.
    gated = {clock: 0 for clock in enables}
    output = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"(\s*)cell (\$\w+) (\S+)$", line)
        if not match or match.group(2) not in FLOP_TYPES:
            output.append(line)
            index += 1
            continue
        block = [line]
        index += 1
        while lines[index].strip() != "end":
            block.append(lines[index])
            index += 1
        block.append(lines[index])
        index += 1
        clock = next(re.match(r"\s*connect \\CLK (.+)$", body).group(1)
                     for body in block if body.strip().startswith("connect \\CLK "))
        if clock in enables:
            indent = match.group(1) + "  "
            block[0] = "%scell %s %s" % (match.group(1), FLOP_TYPES[match.group(2)], match.group(3))
            block = [indent + "connect \\CLK \\clk" if body.strip().startswith("connect \\CLK ") else body
                     for body in block]
            block.insert(1, indent + "parameter \\EN_POLARITY 1")
            block.insert(-1, indent + "connect \\EN " + enables[clock])
            gated[clock] += 1
        elif clock != "\\clk":
            sys.exit("ungate: flop on an unknown clock " + clock)
        output.extend(block)

    empty = [clock for clock, count in gated.items() if count == 0]
    if empty:
        sys.exit("ungate: no flop behind " + " ".join(empty))

    open(target, "w").write("\n".join(output))
    print("ungate: %d flops behind %d gates moved to the main clock" % (sum(gated.values()), len(enables)))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
