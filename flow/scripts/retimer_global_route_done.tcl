# ----------------------------------------------------------------------------
# retimer_global_route_done.tcl  Top slack, blockages and PHY strips
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] global_route_done.tcl]

# PHY strips
# The strip blockages go with the others above, but antenna repair in the
# router and the repair on the routed database still place cells, so they
# are laid again until the fill.
source [file join [file dirname [info script]] strips.tcl]
