# Global routing layers

# The congestion map of the first global route showed overflow only on the
# horizontal layers, in the corridor between the SRAM rows. Over the SRAMs
# only M6 runs horizontally, so west-to-east nets crowd the corridor on M2, M4
# and M6. M4 and M6 get a smaller reserve; M2 keeps the stock one for pin
# access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25


# Hold repair from here on: its cells and its settings
source $::env(FLOW_DIR)/hold_repair.tcl
set ::env(DONT_USE_CELLS) [hold_dont_use]
