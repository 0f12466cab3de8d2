# Global routing preparation

source $::env(FENCE_RELEASE_TCL)

# Open the layers a little
# With the platform's 25% reduction on every layer, global routing kept single
# overflows on M4 at the SRAM pin edges and the L1 response pins, while the
# layers averaged 36% use. 20% still left 18 of them.
set_global_routing_layer_adjustment M2-M7 0.15

# Repair hold only where it is missed
# The clock tree step repaired hold to 20 ps on placement parasitics. With
# that margin here, 5,659 endpoints took one buffer a few iterations at a
# time on global-route parasitics, which would have taken most of an hour.
# Hold left after routing is for the ECO stage on the routed database.
set ::env(HOLD_SLACK_MARGIN) 0
