# Outline: 66% of the core at the synthesized area, 1.5:1 wide. It was
# frozen with the RTL at 426 rows of 3188 sites (core 172.152 x 115.020 um),
# so later netlists keep it and the top's floorplan stands.
set core_utilization 0.66
set core_aspect [expr {1.0 / 1.5}]
set core_margin 1.08
set core_rows 426
set core_sites 3188

# layers: signals up to M6, clock trunks on M5 and M6, supply pins on M6
set signal_layers M2-M6
set clock_layers M5-M6
set pin_layer_sides M4
set pin_layer_ends M5

# P banks: a 2 x 2 block at the west edge (two columns). The halo keeps rows away, and
# across it covers the channel between the columns, through which the outer
# column's 208 pins escape.
set macro_halo_x 3.0
set macro_halo_y 2.0
set bank_channel 6.0
set bank_columns 2

# Taps and grid. Each P bank draws 2.0 mW, about 8.5 W/mm2, through the
# cuts where M5 straps cross its M4 rails and the M6 straps. Over the banks
# the M5 straps are 0.312 um wide, which takes that current through
# several cuts at each crossing. Straps of the core's width at a third of
# its pitch drop less, but they crowd M5 over the banks so that global
# routing overflowed beside them.
set tap_distance 25
set strap_pitch 5.4
set macro_strap_width 0.312

# M6 supply straps, which are also the supply pins. spc_top draws the
# chain's whole current at one node of its VDD pin, so the stretch of pin
# between that node and the top's nearest M7 cut carries about 100 mA.
# They are 0.544 um wide, the widest M6 of the kit's width table, and the
# pair keeps the middle of the 0.288 um pair of release 1.0, so that each
# strap covers the one it replaces.
set pin_strap_width 0.544
set pin_strap_offset 0.385

# Pins, in the order of the data flow: edge, layer, span along the edge
# (fractions from south or west), port patterns. The basis bus is centred
# on the edge, where the basis generator's pins for this chain lie when
# the chains stack beside it. Configuration comes from the south, where the
# fabric of spc_top sits under the basis generator. Sample pins sit on the
# basis side of the south and north edges, above and below the replica
# engine and canceller.
set pin_plan {
  {east M4 0.04 0.30 {rst_n run ctx_switch ctx_id* ctx_done p_ready cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_err cfg_rdata*}}
  {east M4 0.33 0.33 {clk}}
  {east M4 0.36 0.70 {basis_valid basis_pair* basis_data* basis_advance basis_restart}}
  {east M4 0.76 0.96 {scan_en scan_in* scan_out*}}
  {south M5 0.55 0.95 {in_valid in_i* in_q*}}
  {north M5 0.55 0.95 {out_valid out_i* out_q*}}
}

# scan: chains, longest chain, flops that may not end a chain
set scan_chains 9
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

# Global routing capacity kept back, by layer. The 0.544 um supply pins
# take 12% of M6's tracks themselves, so M6 keeps back half the share of
# the layers below, and the middle of the chain no longer overflows on M2
# and M4. Cells within the reach (um) of a gcell that overflows get free
# sites on both sides, for some rounds.
set routing_adjustments {M2 0.3 M3-M5 0.2 M6 0.1}
set congestion_spread_rounds 4
set congestion_spread_reach 4.0
set congestion_spread_sites 4

# fillers of the finished rows, of each threshold, since a gap takes the
# implant of its neighbours
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
