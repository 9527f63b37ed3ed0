# ==============================================================================
# layer_rc.tcl    Layer resistance and capacitance, M8 and M9 added
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021) once straps run there. Values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
