#!/usr/bin/env python3
"""Damaged copy of the top's netlist for scan-func-case.

The first scan flip-flop gets rst_n on SE, and the second one scan_in[16] on D.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = [match.start() for match in re.finditer(r"^\s*SDFH\S*\s", text, re.M)]
if len(flops) < 2:
    sys.exit("fewer than two scan flip-flops in " + source)


def rewire(text, start, pin, net):
    end = text.index(";", start)
    instance = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\([^)]*\)", "." + pin + "(" + net + ")", instance, count=1)
    if count != 1:
        sys.exit("no ." + pin + " pin on the instance at offset " + str(start))
    return text[:start] + changed + text[end:]


# The second flop first, so that the first one's offset stays valid
text = rewire(text, flops[1], "D", "scan_in[16]")
text = rewire(text, flops[0], "SE", "rst_n")
open(target, "w").write(text)
