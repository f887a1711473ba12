# Top layers for the final report

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
