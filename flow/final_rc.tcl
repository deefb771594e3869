# Mesh resistance for the final report

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the supply drop analysis. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
