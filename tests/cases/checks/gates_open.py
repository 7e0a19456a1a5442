#!/usr/bin/env python3
# ties the test enable of every clock gate high, so that no clock stops
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
gate = re.compile(r"(ICG\w+\s+\S+\s*\([^;]*?\.SE\()([^()]*?)(\))", re.S)
text, count = gate.subn(lambda found: found[1] + "1'b1" + found[3], text)
if count == 0:
    sys.exit(f"{source} has no clock gate")
open(target, "w").write(text)
