# Second timing ECO round, on the first round's swapped database and its extraction
# The round routes again only the nets that it changes (ECO_REROUTE=changed), so it times those nets on
# estimates from their placement and every other net on the first round's extraction. Without the
# estimate the resizer times a net that it changes on wire load models (EST-0027). A level's own
# settings for this round are in flow/LEVEL_eco_2.tcl.
set eco_estimate 1
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)_eco_2.tcl]} {
    source $::env(FLOW_DIR)/$::env(LEVEL)_eco_2.tcl
}
source $::env(FLOW_DIR)/eco.tcl
