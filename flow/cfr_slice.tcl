# Antenna slice settings

set top_module cfr_slice

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. SLVT is allowed up to the specification's 28% of cells.
set vt_list {LVT RVT SLVT}
set slvt_limit 0.28
set clock_period_ps 813.8
set synth_blackboxes {}

# Floorplan
set floorplan_script $::env(FLOW_DIR)/cfr_slice_floorplan.tcl
set target_utilization 0.53
set max_routing_layer M6
set macro_halo 2.0
set macro_orientations {R0 MY}
set kernel_macro_pattern *u_kernel*

# Power grid
set pdn_script $::env(FLOW_DIR)/cfr_slice_pdn.tcl

# Scan chains as index, clock port
set scan_chains {{0 clk} {1 clk} {2 clk} {3 ring_clk}}

# Placement
set place_density_margin 0.2
set timing_driven_placement 0
set detail_max_displacement {27 27}

# The ECO on the routed database also repairs slew and capacitance on the extracted wires, since
# slice run 8 ended with one pin 0.7 ps over the slew limit.
set eco_repair_design 1

# Hardened blocks inside this level
set block_lefs {}
proc block_libraries {corner} {
    return {}
}
