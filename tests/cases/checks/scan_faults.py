#!/usr/bin/env python3
# plants two scan faults in a final netlist. one flop loses its scan input,
# and chain 15 is extended through the axi reset synchronizer's first stage
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# break a chain inside
flops = re.finditer(r"SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SI\(([^()]*?)\)\);", text)
for flop in flops:
    if not flop[1].strip().startswith("scan_in"):
        text = text[:flop.start(1)] + "1'b0" + text[flop.end(1):]
        break
else:
    sys.exit(f"{source} has no scan flop fed by another flop")

# end chain 15 on the synchronizer
buffer = re.search(r"\.A\(([^()]*?)\),\s*\.Y\(scan_out\[15\]\)\);", text)
stage = re.search(r"DFFHQNx(\d)(_ASAP7_75t_\w+) (\\u_axi_reset_sync\.first_stage\S* )\s*\((.*?)\.QN\(([^()]*?)\)\);", text, re.S)
if not buffer or not stage:
    sys.exit(f"{source} lacks the scan_out[15] buffer or the axi synchronizer")
last, output = buffer[1], stage[5]
scan_stage = (f"SDFHx{stage[1]}{stage[2]} {stage[3]} ({stage[4]}.QN({output}),\n"
              f"    .SE(scan_en),\n    .SI({last}));")
text = text[:stage.start()] + scan_stage + text[stage.end():]
buffer = re.search(r"\.A\(([^()]*?)\),\s*\.Y\(scan_out\[15\]\)\);", text)
text = text[:buffer.start(1)] + output + text[buffer.end(1):]

open(target, "w").write(text)
