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
    # One frame an open group: its name, its timing_type, and the lines of
    # its conditions, which are dropped when a delay arc's group closes.
    frames = []
    out_lines = []
    dropped = 0
    with open_text(source) as lines:
        for line in lines:
            timing = frames and frames[-1]["name"] == "timing"
            typed = ARC_TYPE.match(line)
            if typed and timing:
                frames[-1]["type"] = typed.group(1)
            if CONDITION.match(line) and timing:
                frames[-1]["conditions"].append(len(out_lines))
            out_lines.append(line)

            opened = GROUP.match(line)
            for char in line:
                if char == "{":
                    frames.append({"name": opened.group(1) if opened else "", "type": "", "conditions": []})
                    opened = None
                elif char == "}":
                    if not frames:
                        sys.exit(f"{source}: unbalanced braces")
                    frame = frames.pop()
                    if frame["type"].startswith("combinational"):
                        for index in frame["conditions"]:
                            out_lines[index] = "\n"
                            dropped += 1

    if frames:
        sys.exit(f"{source}: unbalanced braces at the end")
    if dropped == 0:
        sys.exit(f"{source}: no conditioned clock gate arc found")
    with open(target, "w") as out:
        out.writelines(out_lines)
    print(f"{target}: {dropped} clock gate arcs without condition")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: icg_liberty.py SOURCE.lib[.gz] TARGET.lib")
    main(sys.argv[1], sys.argv[2])
