# Layer and wire parasitics

# Start from the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Give the supply layers a resistance
# The platform leaves M8 and M9 without one, which stops the power grid
# analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on the trunk layer
# The platform's clock estimate is 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer M5
