# Outline of the strip, releases 1.0 to 1.3: every number in which the outlines differ
#
# The floorplan, grid, spare-cell and check scripts read this file through OUTLINE_FILE, and make reads single
# values from it with scripts/outline_value.tcl. The strip's layout stays release 1.3's byte for byte.

set ::outline [dict create name strip]

# Core and die
# A 5:1 strip at 62% utilization, at least 312 rows tall so that the 84 um coefficient SRAMs stand upright in it.
# The outline was derived from the synthesized area with scan (12,863 um2 of cells and 10,674 um2 of SRAMs) and
# frozen at RTL freeze: 323 rows of 8,075 sites, a core of 436.050 x 87.210 um in a die of 440.370 x 91.530 um.
# The margin is a whole number of rows, sites and M4 tracks, so an SRAM flush with the core's south edge has its
# pins on track.
dict set ::outline rows 323
dict set ::outline sites 8075
dict set ::outline margin 2.16

# Floorplan check: width to height, least core height, starting utilization (the specification's 62% within
# one point)
dict set ::outline aspect {4.95 5.05}
dict set ::outline least_height 84.24
dict set ::outline utilization {61.0 63.0}

# Regions, west to east, as distances from the core's west edge in um: the west region ends at 15% of the width,
# the lanes run from there to 65%, the resampler to 80%, and the east region takes the rest.
dict set ::outline regions {west 0 65.4075 lanes 65.4075 283.4325 resampler 283.4325 348.84 east 348.84 436.05}

# SRAM places: lower-left corner in um and orientation, for each kind in the dictionary order of the instance
# names. R0 puts the pins on the west edge, MY on the east.
# Burst buffer: two rows of four in the west region under the modem pins, back-to-back pairs, pins outward. The
# pins of fakeregfile_128x64 are 24 nm squares beside the ends of its M4 supply bars. Where a pin's middle came
# within 5 nm of an M3 track, the router could not reach it without breaking spacing to the bars (about 600
# violations at each such pin edge), so the first pair starts 6.463 um into the core and the channel between
# pairs is 8.624 um, which puts every pin edge at least 14 nm off the M3 and M5 tracks.
dict set ::outline macros fakeregfile_128x64 {
    {8.623 2.16 R0} {16.983 2.16 MY} {33.967 2.16 R0} {42.327 2.16 MY}
    {8.623 37.92 R0} {16.983 37.92 MY} {33.967 37.92 R0} {42.327 37.92 MY}
}
# Coefficient store: one upright SRAM at the west end of each of the four lane groups (a quarter of the lanes
# region each), 1.08 um in, flush south, pins facing its lanes
dict set ::outline macros fakeram_256x128 {
    {68.648 2.16 MY} {123.154 2.16 MY} {177.66 2.16 MY} {232.166 2.16 MY}
}
# LMS capture: four in the east region, flush south, 4.32 um in, two back-to-back pairs with an 8.64 um channel
# for the pins of both
dict set ::outline macros fakeram_256x64 {
    {355.32 2.16 R0} {372.04 2.16 MY} {397.4 2.16 R0} {414.12 2.16 MY}
}
# SRAMs that stand flush with the core's south edge, and those that must lie within the west region
dict set ::outline south_macros {fakeram_256x128 fakeram_256x64}
dict set ::outline west_macros {fakeregfile_128x64}

# Halo around each SRAM, in um: beside the long edges, which carry the pins, and beyond the short edges, which
# keep one row free, because a rail that touches an SRAM gets no via to the straps that the SRAM cuts short
dict set ::outline halo {1.08 0.27}

# Pins: release 1.1's places, layers and shapes, which the chip was laid out around
dict set ::outline pin_table flow/pins_release_1_1.tsv

# Core grid straps: width, spacing between the VDD and VSS straps of a pair, pitch, offset, in um
# M6 pairs every 90 tracks leave 77% of M6 to the east-west signals across the SRAMs, and the offsets put the M6
# and M7 straps on routing tracks. The M5 pitch gives every channel beside an SRAM straps of both nets. The M7
# straps are the widest the kit allows, VDD and VSS alternating 0.096 um apart.
dict set ::outline straps {
    M5 {0.12 0.072 2.7 0.3}
    M6 {0.544 0.096 5.76 1.056}
    M7 {0.544 0.096 1.28 0.288}
}

# Spare cells: 16 columns of 4 clusters put the centres 27.3 um apart along the strip and 21.8 um across it, so no
# point of the core lies more than 17.5 um from a grid point.
dict set ::outline spare_grid {16 4}

# Clock check: the design plan's insertion for core_clk, in ps, against which the measured figure is noted
dict set ::outline insertion_aim 300.0
