# OUTLINE
# 3:2 at 62% utilization by the freeze rule, from the part's own synthesis with scan on the updated kit
# (make grade150c-outline): 735,861 um2 of cells with scan and 770,133 um2 of macros over a core of
# 1,921.44 x 1,262.52 um (4,003 sites by 334 rows) give 62.08%, in a die of 1,962 x 1,308 um
# (2,566,296 um2) with the block's 20 um core margins.
set die_width 1962
set die_height 1308

# MATCHER CORNER
# The north-east corner of the centre joins the matcher's north and east arms, and every wire between them
# passes through it, so it keeps at least the released part's 204.5 x 304.5 um, rather than a third of the
# narrower spine's width and half its height (158.5 x 257.3 um here).
set matcher_corner_min {204.6 304.6}

# DECAP
# About 0.7 nF from the part's own charge by the design plan's method: 35.93 mW at 1.2 V and 150 MHz is
# 0.200 nC a cycle, 1,660 pF on the rails for a 10% droop, of which the cells, N-well and macros give
# about 1,000 pF.
set target_capacitance 700.0

# BANK MOUTHS
# The bank logic is the low-power part's, in the released 80 um channels, and by the floorplan's count
# fills 53.2% to 54.5% of them. Placement added 3.9 to 6.0 points there, more than the 5% that the regions
# are sized for: buffer trees of the scan enable, the resets and the select lines for the fanout limit,
# and four or five spare groups in each channel. In the channels alone the banks held 57.1% to 60.1%
# before the clock tree, bank 0 over the 60% limit. Each bank region therefore reaches out of its
# channel's mouth into the arm far enough to hold its cells at 52% at the floorplan.
set bank_fill 0.52
