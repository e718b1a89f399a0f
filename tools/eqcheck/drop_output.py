#!/usr/bin/env python3
# Drop one output port from a flat netlist

import re
import sys

source, port, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# Take the port off the module header
header_end = text.index(");")
header = text[:header_end]
names = re.findall(r"[\w\\\[\]\.$]+", header[header.index("(") + 1:])
if port not in names:
    sys.exit("drop_output: %s is not in the port list of %s" % (port, source))
kept = [name for name in names if name != port]
text = header[:header.index("(") + 1] + ",\n    ".join(kept) + text[header_end:]

# Keep its nets as wires
declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), re.MULTILINE)
text, count = declaration.subn(r"\1wire\2 %s;" % port, text, count=1)
if count != 1:
    sys.exit("drop_output: no output declaration of %s in %s" % (port, source))

with open(target, "w") as handle:
    handle.write(text)
print("drop_output: %s dropped from %s, written to %s" % (port, source, target))
