# Clock tree set-up

# Estimate clock wires on M5, where the trunks are routed, in place of the
# platform's average clock wire
set_wire_rc -clock -layer M5
