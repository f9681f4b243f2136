# The six-tone derivative's basis generator: the settings that its outline
# and the chains' height change, over flow/spc_basis/settings.tcl. The
# tables keep the main part's arrangement.

# Outline: 66% of the core at the synthesized area (6,547.2 um2 of cells
# and macros), 1:2.5 tall. It was frozen at the derivative's trial
# synthesis at 584 rows of 1166 sites (core 62.964 x 157.680 um, die
# 65.124 x 159.840 um).
set core_rows 584
set core_sites 1166

# Basis pins. The derivative's chain is 105.84 um high, and its basis pins
# span 38.1 to 74.1 um above its south edge. At the top, with the chain
# rows at about 12.96 and 127.4 um and this block centred between them at
# about 43.2 um, the lower chains' pins face 0.05 to 0.27 of this block's
# height and the upper chains' 0.77 to 0.99. Each bus band keeps the main
# part's 0.18 of the height, centred in that span, and each chain's tables
# stay level with its band.
set pin_plan {
  {west M4 0.07 0.25 {basis0_valid basis0_pair* basis0_data* basis0_advance basis0_restart}}
  {west M4 0.785 0.965 {basis1_valid basis1_pair* basis1_data* basis1_advance basis1_restart}}
  {east M4 0.07 0.25 {basis2_valid basis2_pair* basis2_data* basis2_advance basis2_restart}}
  {east M4 0.785 0.965 {basis3_valid basis3_pair* basis3_data* basis3_advance basis3_restart}}
  {south M5 0.04 0.22 {scan_en scan_in* scan_out*}}
  {south M5 0.25 0.40 {rst_n run ctx_switch ctx_id* ctx_done}}
  {south M5 0.45 0.45 {clk}}
  {south M5 0.50 0.96 {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_err cfg_rdata*}}
}
set band_centres {0.16 0.875}
