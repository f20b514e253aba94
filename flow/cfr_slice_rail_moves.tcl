# Slice cells moved onto other supply rails before the final stage (flow/route_fix.tcl)
# These names and places are those of slice run 14's database after its second ECO round; a build
# that names other cells stops here on the first missing one, or on a move that legalisation undoes.
# In slice run 13's sign-off the static drop was 4.03 mV on VDD (0.58%, limit 0.5%) and 3.33 mV on
# VSS, at the VDD rail y 41.31 um and the VSS rail y 41.04 um, x 74 to 77 um, between the M5 straps
# at 72.0 and 77.4 um. There four repair buffers within 0.6 um draw 53 uW at the workload (place9831
# 17.2, place9833 16.3, place8391 14.2 and place8397 5.8 uW), while the rails two or more rows away
# read under 1 mV. The three largest go to free places on three other pairs of rails, two of them
# beside the strap at 77.4 um: entries are cell, rows, x in um.
set rail_moves {
    place9831 2 75.87
    place9833 -2 77.76
    place8391 -6 74.52
}
