# MESH RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
# The values are the extraction rules' for the two layers, per micron of wire, in the units of the
# platform's own values for M1 to M7.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
