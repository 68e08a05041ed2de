# ----------------------------------------------------------------------------
# router_settings.tcl  Settings of laypnr kept in the design database
# ----------------------------------------------------------------------------
# laypnr's repairs buffer nets against switching neighbours, which no limit
# of the specification asks for. At the top this added 30,948 buffers over
# the partitions at global route and overfilled the rows (DPL-0038).
set_signoff_parts -noise_cures 0
