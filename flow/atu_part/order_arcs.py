"""Sort the timing groups of each pin in a Liberty model written by write_timing_model.

python3 order_arcs.py FILE

write_timing_model can list one pin's timing groups in a different order
from run to run (scan_en against both edges of scan_clk), so the groups of
every pin are put in order of related pin, timing type and text, and the
file is rewritten in place.
"""
import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")


def group_end(start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise SystemExit(f"{path}: group at line {start + 1} is not closed")


def key(group):
    text = "\n".join(group)
    related = re.search(r'related_pin\s*:\s*"?([^";]*)', text)
    kind = re.search(r"timing_type\s*:\s*([^;]*)", text)
    return (related.group(1) if related else "", kind.group(1) if kind else "", text)


output = []
index = 0
reordered = 0
while index < len(lines):
    if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
        groups = []
        while index < len(lines) and re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            end = group_end(index)
            groups.append(lines[index:end + 1])
            index = end + 1
        ordered = sorted(groups, key=key)
        if ordered != groups:
            reordered += 1
        for group in ordered:
            output.extend(group)
    else:
        output.append(lines[index])
        index += 1

open(path, "w").write("\n".join(output))
print(f"{path}: {reordered} pins reordered")
