# HCU final report preparation

# Give the M8 and M9 straps the extraction rules' resistance per square.
# The platform leaves them at zero, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
