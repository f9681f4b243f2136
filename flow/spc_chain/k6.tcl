# The six-tone derivative's chain: the settings that its outline and its
# three P banks change, over flow/spc_chain/settings.tcl.

# Outline: 66% of the core at the synthesized area (10,614.5 um2 of cells
# and macros), 1.5:1 wide. It was frozen at the derivative's trial
# synthesis at 384 rows of 2873 sites (core 155.142 x 103.680 um, die
# 157.302 x 105.840 um), so later netlists keep it and the top's floorplan
# stands.
set core_rows 384
set core_sites 2873

# P banks: one column of three at the west edge, 92 um tall with the
# halos between them, mirrored so that the pins face the MAC lanes
set bank_columns 1

# Halo beside the column. At the main part's 3.0 um the rows east of the
# column begin at 12.44 um, just past the core M5 strap pair at 12.18 and
# 12.37 um, which then meets no M2 rail beside the banks: run r13 read
# 1.004% of VDD drop at 12.9 um, fed from the pair at 17.58 um. At 2.5 um
# the rows begin at 11.94 um, under that pair.
set macro_halo_x 2.5
