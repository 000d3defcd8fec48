# ============================================================================
# eco.tcl : top ECO settings
# ============================================================================

# The same router settings as the routed stage that the ECO starts from
set route_iterations  24

set diode_cell        sg13g2_antennanp
set antenna_margin    10
set antenna_rounds    2

set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Setup margin of the repair behind the edits (ns), for sign-off's heavier
# extraction of the routed wires
set eco_setup_margin  0.1

source flow/lib/eco.tcl
