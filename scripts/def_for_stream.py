#!/usr/bin/env python3
# ==============================================================================
# def_for_stream.py    DEF copy for the GDS stream without short end points
# ==============================================================================
"""Copy a DEF, leaving out the short zero-extension end points of routed wires.

The detailed router ends some wires with a point a few nanometres past the last
one and an extension of 0, as in "( 200640 * ) ( 200637 * 0 )". In the
database the segment before that point already extends half a wire width past
it, so the point adds no metal. KLayout's DEF reader instead joins the run into
one path that ends at that point with no extension, and the half width of
metal beyond it is lost in the GDS. This copy drops such a point where it ends
a routing statement and lies less than half the narrowest signal wire (9 nm on
M2 and M3) from the point before it, along the axis that the two points share,
and keeps it where the two points are the whole statement, since a wire of one
short segment has no segment before it to cover its metal.

usage: def_for_stream.py IN.def OUT.def
"""

import re
import sys

POINT_PAIR = re.compile(
    r"\(\s*(?P<a>\S+)\s+(?P<b>\S+)\s*\)(?P<gap>\s+)"
    r"\(\s*(?P<c>\S+)\s+(?P<d>\S+)\s+0\s*\)(?=\s*(?:NEW\b|;|\+))"
)

# Half the narrowest signal wire (M2, M3: 0.018 um), in microns
HALF_WIDTH_UM = 0.009


def is_number(token):
    return re.fullmatch(r"-?\d+", token) is not None


def short_step(match, limit):
    """Length of the last step if it runs along one axis, else None."""
    a, b, c, d = (match.group(k) for k in "abcd")
    if is_number(c) and d == "*" and is_number(a):
        return abs(int(c) - int(a))
    if is_number(d) and c == "*" and is_number(b):
        return abs(int(d) - int(b))
    return None


# Words that open a routing statement, before its layer name
STATEMENT_WORD = re.compile(r"\b(?:NEW|ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b")


def starts_statement(text, position):
    """True if the point at position opens its statement ("NEW M2 ( ... )").

    Such a two-point wire has no segment before its short end, so its metal
    would be lost with the point; KLayout reads it as it is. The point opens
    its statement when no earlier point stands between the last statement
    word and it, whatever MASK, STYLE or TAPER words follow the layer name. A
    statement word more than 80 characters back has points after it.
    """
    before = text[max(0, position - 80):position]
    words = list(STATEMENT_WORD.finditer(before))
    return bool(words) and "(" not in before[words[-1].end():]


def rewrite(text):
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise SystemExit("def_for_stream: no UNITS DISTANCE MICRONS line")
    limit = HALF_WIDTH_UM * int(units.group(1))

    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end or end.start() < start.end():
        raise SystemExit("def_for_stream: no NETS section")

    removed = 0
    unresolved = 0

    def replace(match):
        nonlocal removed, unresolved
        if starts_statement(match.string, match.start()):
            return match.group(0)
        step = short_step(match, limit)
        if step is None:
            unresolved += 1
            return match.group(0)
        if step < limit:
            removed += 1
            return "( %s %s )" % (match.group("a"), match.group("b"))
        return match.group(0)

    nets = POINT_PAIR.sub(replace, text[start.end():end.start()])
    return text[:start.end()] + nets + text[end.start():], removed, unresolved


def main(argv):
    if len(argv) != 3:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    with open(argv[1]) as handle:
        text = handle.read()
    out, removed, unresolved = rewrite(text)
    with open(argv[2], "w") as handle:
        handle.write(out)
    print("def_for_stream: %d short end points removed, %d zero-extension end "
          "points left as they are" % (removed, unresolved))


if __name__ == "__main__":
    main(sys.argv)
