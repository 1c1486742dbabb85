# Merge Liberty files into one library (header of the first, cells of all)
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells(text):
    found = []
    for match in re.finditer(r"^\s*cell\s*\(", text, re.M):
        start = match.start()
        depth = 0
        index = text.index("{", start)
        while True:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        found.append(text[start:index + 1])
    return found


output, *inputs = sys.argv[1:]
first = read(inputs[0])
header = first[:re.search(r"^\s*cell\s*\(", first, re.M).start()]
body = []
for path in inputs:
    body += cells(read(path))
with open(output, "w") as handle:
    handle.write(header + "\n".join(body) + "\n}\n")
