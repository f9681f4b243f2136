# Outline: 66% of the core at the synthesized area, 1:2.5 tall. It was
# frozen with the RTL at 592 rows of 1185 sites (core 63.990 x 159.840 um),
# so later netlists keep it and the top's floorplan stands.
set core_utilization 0.66
set core_aspect 2.5
set core_margin 1.08
set core_rows 592
set core_sites 1185

# layers: signals up to M6, clock trunks on M5 and M6, supply pins on M6
set signal_layers M2-M6
set clock_layers M5-M6
set pin_layer_sides M4
set pin_layer_ends M5

# Quarter-wave tables: each chain's two tables side by side at its edge,
# level with its pins, both mirrored to face the phase-to-amplitude units
# in the middle. The halo keeps rows away, covers the channel between the
# columns and the strip along the edge through which the side pins escape.
set macro_halo_x 2.0
set macro_halo_y 1.5
set table_channel 4.0
set edge_channel 2.0

# taps and grid
set tap_distance 25
set strap_pitch 5.4
set pin_strap_width 0.288
set pin_strap_offset 0.513

# Pins, in the order of the data flow: edge, layer, span along the edge
# (fractions from south or west), port patterns. Each chain's basis pins
# span 42.2 to 82.0 um above its own south edge. At the top, with the
# chain rows at 12.96 and 138.24 um and this block at 51.84 um (162 um
# high), the lower chains' pins face 0.02 to 0.27 of this block's height
# and the upper chains' 0.79 to 1.04. Each bus band (0.18 of the height)
# lies inside that span, so every bus crosses the channel straight.
# Configuration comes from the fabric of spc_top under this block.
set pin_plan {
  {west M4 0.08 0.26 {basis0_valid basis0_pair* basis0_data* basis0_advance basis0_restart}}
  {west M4 0.80 0.98 {basis1_valid basis1_pair* basis1_data* basis1_advance basis1_restart}}
  {east M4 0.08 0.26 {basis2_valid basis2_pair* basis2_data* basis2_advance basis2_restart}}
  {east M4 0.80 0.98 {basis3_valid basis3_pair* basis3_data* basis3_advance basis3_restart}}
  {south M5 0.04 0.22 {scan_en scan_in* scan_out*}}
  {south M5 0.25 0.40 {rst_n run ctx_switch ctx_id* ctx_done}}
  {south M5 0.45 0.45 {clk}}
  {south M5 0.50 0.96 {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_err cfg_rdata*}}
}
set band_centres {0.17 0.89}

# table pairs by chain: side, band, outer and inner table
set table_pairs {
  {west 0 *u_west.u_lower.u_even_table.* *u_west.u_lower.u_odd_table.*}
  {west 1 *u_west.u_upper.u_even_table.* *u_west.u_upper.u_odd_table.*}
  {east 0 *u_east.u_lower.u_even_table.* *u_east.u_lower.u_odd_table.*}
  {east 1 *u_east.u_upper.u_even_table.* *u_east.u_upper.u_odd_table.*}
}

# scan: chains, longest chain, flops that may not end a chain
set scan_chains 4
set scan_max_flops 1500
set scan_end_barred {*stage1*}

# placement
set place_density_margin 0.08

# SLVT under the specification's 32% of cells, with a margin for the
# repairs of later stages
set slvt_max_share 0.29

# Seeds of the placer's and the router's random choices, the defaults
# written out. With the thread count of the build (THREADS), each stage
# gives the same database on every run.
set placement_seed 1
set routing_seed 0

# Clock tree: LVT buffers, skew bound and sink slew at the slow corner,
# which keeps the typical slew under the kit's 60 ps; setup margin for
# routing, hold margin for the flat timing of the top
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_sink_slew 60
set setup_margin 10
set hold_margin 8

# global routing capacity kept back, by layer; cells within the reach (um)
# of a gcell that overflows get free sites on both sides, for some rounds
set routing_adjustments {M2 0.3 M3-M6 0.2}
set congestion_spread_rounds 4
set congestion_spread_reach 4.0
set congestion_spread_sites 4

# fillers of the finished rows, of each threshold, since a gap takes the
# implant of its neighbours
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
