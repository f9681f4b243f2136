# partitions: abstracts, netlists and a timing view per corner of the
# finished partitions, copied into one folder so that every stage of the
# top sees the same views
set partitions {spc_chain spc_basis}
set partition_dir $build_root/spc_top/partitions

# Outline. The partition sizes are read from their abstracts; with the
# current ones (chain 174.312 x 117.18, basis 66.15 x 162):
#   width  = 2 margins + west strip + 2 chains + 2 channels + basis
#          = 2 x 1.08 + 10.8 + 2 x 174.312 + 2 x 10 + 66.15 = 447.7 um
#   height = 2 margins + south strip + 2 chains + channel + north strip
#          = 2 x 1.08 + 10.8 + 2 x 117.18 + 10 + 10.8 = 268.1 um
# The core then rounds up to whole sites and row pairs. Partitions snap
# down onto the pin grid, so channels come out at most 10 um, and the
# snapping is left over at the east and north edges. Each strip holds
# the units whose pins face it: the west strip the AXI4-Lite slave and
# register file (about 120 um2 of cells) and the TDD sequencer, the south
# strip the input stations (about 35 um2 each), the north strip the output
# stations and power meters (about 215 um2 each). A strip of 10.8 um, 40
# rows, gives each unit under 45% of its region and leaves the M2 to M4
# tracks for the sample wires; the south strip was 21.6 um while the
# configuration requests ran along it to the register file under u_basis.
set core_margin 1.08
set west_strip 10.8
set south_strip 10.8
set north_strip 10.8
set channel_max 10.0

# Keep-out around each partition: one M4 and M5 via's reach for its pins
# and no cell against its edge.
set partition_halo 1.08

# layers: signals up to M7, which is vertical and crosses the partitions;
# mesh on M8 and M9
set signal_layers M2-M7
set clock_layers M4-M7

# taps
set tap_distance 25

# Power grid. Top rows: rails on M1 and M2 and M5 straps, which stack up to
# the mesh. Over each partition, M7 straps join its M6 supply straps and
# the mesh. The mesh: M8 across, M9 up and down. Cut pitches keep the via
# arrays above M6 within the kit's spacing rules. The M5 straps are dense
# because the short rows of the channels beside u_basis reach the mesh
# through them alone: at a pitch of 5.4 um a static estimate (partitions
# at 1.6 W/mm2, the top's cells at default activity) dropped 2.8% there,
# at 2.7 um 1.3%. The chains draw about 3.4 W/mm2 with their banks, and with
# M7 straps every 10.8 um and a mesh pitch of 12 um sign-off read 5.8% of
# drop inside u_chain0: the M7 straps now cross every M6 strap pair of a
# partition, and the mesh, which carries no signal, is twice as dense, its
# two rails spaced evenly, since the deck wants wide spacing between wide
# straps. Its straps are 2.0 um, the widest that the deck allows, and 1.0
# um apart, the spacing it asks between straps of that width.
set rail_strap_pitch 2.7
set partition_strap_width 0.544
set partition_strap_pitch 5.4
set partition_strap_offset 1.0
set mesh_width 2.0
set mesh_pitch 6.0
set mesh_spacing 1.0
set cut_pitch_m6_m7 0.1
set cut_pitch_m8_m9 0.114

# Bumps: a square array of 35.36 um, VDD and VSS alternating along every
# row and column, so that each rail has a bump every 50 um on the
# diagonals and both rails reach the east and west edges, where the
# chains' P banks lie. Columns of one rail each, VSS half a step from VDD,
# left those edges 45 um from the nearest VSS bump. A bump stands for a
# pad of 16 um, so each feeds the M9 straps under its pad.
set bump_pitch 35.36
set bump_pad 16.0

# scan: the top's own chains, core_clk ones and one cfg_clk chain, flops
# that may not end a chain
set scan_chains 4
set scan_cfg_chains 1
set scan_max_flops 1500
set scan_end_barred {*stage1*}

# placement; the sequencer's region reaches this far (um) beyond the TDD
# pins along the west edge
set place_density_margin 0.08
set sequencer_reach 8.0
set slvt_max_share 0.29

# Seeds of the placer's and the router's random choices, the defaults
# written out. With the thread count of the build (THREADS), each stage
# gives the same database on every run.
set placement_seed 1
set routing_seed 0

# Clock tree: LVT buffers as in the partitions. The tree builder balances
# each partition's clock pin by the insertion delay in its timing view, so
# that the partition's registers are clocked with the top's.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_sink_slew 60
set setup_margin 10
set hold_margin 8

# Global routing capacity kept back, by layer. M5 to M7 over the partitions
# carry the top's nets across them, M2 to M4 serve the strips and channels.
set routing_adjustments {M2 0.3 M3-M7 0.2}
set congestion_spread_rounds 4
set congestion_spread_reach 4.0
set congestion_spread_sites 4

# fillers of each threshold
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
