# ==========================================================================
# global_route_repaired.tcl
# Slice edits after repair: slew margin for routing
# ==========================================================================

# A select net that placement repair gave one BUFx10 and 95 AO21 loads
# routed to 323.2 ps at FF, against 320 ps, after the flow had repaired it
# on global routes with a 10% margin (run r31). Its wire runs mostly on M2
# and M3 through the rule match, as the cluster's station selects do, and
# those read up to 37% more slew once routed (runs r24 and r26). The slice
# therefore repairs slew and load with the cluster's margins here.
repair_design -slew_margin 40 -cap_margin 25
