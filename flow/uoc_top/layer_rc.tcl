# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the flow's power
# grid analysis (PSM-0021) once the mesh is there. The values are the
# extraction rules' (kohm per um at minimum width, as setRC.tcl gives M1 to M7).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
