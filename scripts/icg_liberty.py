#!/usr/bin/env python3
# ==============================================================================
# icg_liberty.py    Liberty copy with unconditioned clock gate arcs
# ==============================================================================

# The clock arcs of the platform's ICG cells carry the condition
# "(ENA) + (!ENA * SE)". OpenSTA then passes no clock edge through a gate
# whose ENA or SE is held at 1 by case analysis, and the registers behind it
# go untimed in shift mode. The copy drops the condition from the clock to
# output delay arcs only; pulse width checks and power groups keep theirs.

import gzip
import re
import sys

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
GROUP = re.compile(r'^\s*(\w+)\s*\(')
ARC_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def main(source, target):
    groups = []
    arc_type = ""
    dropped = 0
    with open_text(source) as lines, open(target, "w") as out:
        for line in lines:
            typed = ARC_TYPE.match(line)
            if typed:
                arc_type = typed.group(1)
            delay_arc = groups and groups[-1] == "timing" and arc_type.startswith("combinational")
            if CONDITION.match(line) and delay_arc:
                dropped += 1
                out.write("\n")
                continue
            out.write(line)

            opened = GROUP.match(line)
            for char in line:
                if char == "{":
                    groups.append(opened.group(1) if opened else "")
                    opened = None
                    arc_type = ""
                elif char == "}":
                    if not groups:
                        sys.exit(f"{source}: unbalanced braces")
                    groups.pop()

    if groups:
        sys.exit(f"{source}: unbalanced braces at the end")
    if dropped == 0:
        sys.exit(f"{source}: no conditioned clock gate arc found")
    print(f"{target}: {dropped} clock gate arcs without condition")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: icg_liberty.py SOURCE.lib[.gz] TARGET.lib")
    main(sys.argv[1], sys.argv[2])
