# Slice settings of the second timing ECO round (flow/eco_2.tcl)
# In slice run 13 the first round, which routes every net again, repaired setup to -1.2 ps on its
# estimate and its extraction read -69.0 ps, -33.8 after the threshold-voltage swap. Every failing path
# runs from the beam input into u_beam_multiply.beam_low through one select of 129 loads: repair_design
# had buffered it with a BUFx24 that the resizer timed on wire load models, and on the extracted wires
# that one net took 130 ps to its farthest load. Nets of more than split_max_loads loads are split into
# groups of neighbouring loads, each with a buffer of its own, before the repair (flow/split.tcl). The
# limit takes the three widest nets of that database (109 to 129 loads) and leaves the 240 others
# of 34 to 98 loads, which meet timing, as routed.
set split_max_loads 100
set split_buffer_cell BUFx8_ASAP7_75t_R
