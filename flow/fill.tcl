# Filler cells

# Fill the rows before detailed routing, so that the router sees the fillers
# and decaps, which can otherwise break spacing to finished wires
filler_placement $::env(FILL_CELLS)
check_placement
