# fill before routing
# Decap cells placed after routing can sit too close to the wires, so the
# filler and decap cells go in here and the router sees them.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
