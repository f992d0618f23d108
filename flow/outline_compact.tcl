# Outline of the compact derivative, release 2.0: every number in which the outlines differ
#
# The same netlist as the strip's in a 2:1 slot at most 90% of the strip's die (design plan, "Release 2.0: a
# compact derivative in a 2:1 outline"). The floorplan, grid, spare-cell and check scripts read this file through
# OUTLINE_FILE, and make reads single values from it with scripts/outline_value.tcl.

set ::outline [dict create name compact]

# Core and die
# The synthesized cells with scan (13,089.5 um2) and the SRAMs (10,674.0 um2) fill 70.3% of a core of 481 rows of
# 4,820 sites, 260.280 x 129.870 um (2.004:1), in a die of 264.600 x 134.190 um, 35,507 um2 against the goal of
# at most 36,276 um2. The 0.3 points over 70% keep the start above the bar whatever the count of tie and spare
# cells. The margin is the strip's, a whole number of rows, sites and M4 tracks.
dict set ::outline rows 481
dict set ::outline sites 4820
dict set ::outline margin 2.16

# Floorplan check: width to height, least core height (the coefficient SRAMs stand upright), starting utilization
dict set ::outline aspect {1.9 2.1}
dict set ::outline least_height 84.24
dict set ::outline utilization {70.0 72.0}

# Regions, west to east, as distances from the core's west edge in um, sized from the units' cells and SRAMs
# (design review DR-27): the west region holds the burst buffer's register files (48.5 um with their pin
# channels) and little logic, so the lanes start at their east side; the lanes (about 6,500 um2 of cells beside
# four coefficient SRAMs) take 115 um; the resampler and the east units (about 6,100 um2 of cells beside the
# capture SRAMs) take the remaining 94 um.
dict set ::outline regions {west 0 51.0 lanes 51.0 166.0 resampler 166.0 201.0 east 201.0 260.28}

# SRAM places: lower-left corner in um and orientation, for each kind in the dictionary order of the instance
# names. R0 puts the pins on the west edge, MY on the east.
# Burst buffer: the strip's two rows of four in the south-west, under the modem pins, with the strip's pair
# spacing, which keeps every pin edge off the M3 and M5 tracks
dict set ::outline macros fakeregfile_128x64 {
    {8.623 2.16 R0} {16.983 2.16 MY} {33.967 2.16 R0} {42.327 2.16 MY}
    {8.623 37.92 R0} {16.983 37.92 MY} {33.967 37.92 R0} {42.327 37.92 MY}
}
# Coefficient store: upright, flush south, one at the west end of each lane group (28.75 um each), 1.08 um in,
# pins facing the group. The group's logic fills the rows beside it and above it, and the delay line, the cascade
# and the register bus pass north of the SRAMs in cell rows.
dict set ::outline macros fakeram_256x128 {
    {54.24 2.16 MY} {82.99 2.16 MY} {111.74 2.16 MY} {140.49 2.16 MY}
}
# LMS capture: a row of four in the south-east corner, two back-to-back pairs with the strip's 8.64 um channel
# between them and its 7.37 um east of them, which leaves the east units 88 um of full rows above them
dict set ::outline macros fakeram_256x64 {
    {179.55 2.16 R0} {196.27 2.16 MY} {221.63 2.16 R0} {238.35 2.16 MY}
}
dict set ::outline south_macros {fakeram_256x128 fakeram_256x64}
dict set ::outline west_macros {fakeregfile_128x64}

# Halo around each SRAM, in um: the strip's beside the long edges, and four rows beyond the short edges, since the
# coefficient SRAMs no longer span the core and their north edges face the lanes' rows
dict set ::outline halo {1.08 1.08}

# Pins: the plan written from this floorplan by scripts/pin_plan.py, each edge in the strip's order
dict set ::outline pin_table flow/pins_compact.tsv

# Core grid straps: width, spacing between the VDD and VSS straps of a pair, pitch, offset, in um. M7 is the
# strip's, all supply; M6 keeps the strip's pitch for the east-west signals.
dict set ::outline straps {
    M5 {0.12 0.072 2.7 0.3}
    M6 {0.544 0.096 5.76 1.056}
    M7 {0.544 0.096 1.28 0.288}
}

# Spare cells: 8 columns of 8 clusters put the centres 32.5 um apart east-west and 16.2 um north-south, so no
# point of the core lies more than 18.2 um from a grid point.
dict set ::outline spare_grid {8 8}

# Clock check: the design plan's insertion for core_clk in this outline, in ps (220 to 260)
dict set ::outline insertion_aim 240.0
