# Release 1.1 ECO settings, by stage

# Placement: rounds of the star-model placement of the new cells
set relax_rounds 40

# Placement: new gates take a swept gate's site within this reach (um); new cells stay out of
# the column along each SRAM's pin edge, this far inside and outside the macro (um).
set site_reach 15.0
set pin_column_inside 8.0
set pin_column_outside 3.0

# Routing: where the route of the changed nets leaves markers, the whole design is routed
# again in detail along its stored global routes if this is 1; at 0 the clear stage routes the
# marker nets again
set whole_route_after_markers 0
