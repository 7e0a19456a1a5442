#!/usr/bin/env python3
# ties the test enable of each unit's coarse clock gate high, so that no
# unit's clock stops. The fine gates stand in for register enables, and
# opening them would change the logic.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
gate = re.compile(r"(ICG\w+\s+\S*u_clock_gate\.u_gate\S*\s*\([^;]*?\.SE\()([^()]*?)(\))", re.S)
text, count = gate.subn(lambda found: found[1] + "1'b1" + found[3], text)
if count == 0:
    sys.exit(f"{source} has no coarse clock gate")
open(target, "w").write(text)
