# M8 and M9 resistance for the drop analysis

# The platform gives the two mesh layers no resistance, and the flow's drop analysis then stops
# (PSM-0021). They take the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
