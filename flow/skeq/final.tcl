# =============================================================================
# final.tcl : M8 and M9 resistance for the final reports
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis. The values are the extraction rules', in the units of the
# platform's other layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
