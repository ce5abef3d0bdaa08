# =============================================================================
# plan_hmc8c.tcl : outline, macro places and pin segments of hmc8c
# =============================================================================

# -----------------------------------------------------------------------------
# Sizing
# -----------------------------------------------------------------------------

# hmc8c is sized by its die, at most 90% of hmc8's 2,096,546 um2, about
# 1.6 : 1, and not by the 53% rule of hmc and hmc8. Its starting utilization
# follows from the die and the halos below (specification section 16.2).
#
#   die at most                          1,886,800 um2
#   die with hmc8's margins of 21 sites and 3 rows:
#     281 rows   core 1,062.18 um, die 1,084.86 um tall
#     3581 sites core 1,718.88 um, die 1,739.04 um wide (1.603 : 1)
#     die area 1,886,615 um2
#   core                                 1,825,760 um2
#   macros                                 573,248 um2
#   halos, 40 um on the pin edges and
#   10 um on the others, inside the core   154,933 um2
#   rows                                 1,097,578 um2
#   cells after scan, spares and ties      646,447 um2   hmc8, run 010
#   starting utilization                     58.9%
set ::floorplan(cell_area)      646447.0
set ::floorplan(target)         0.59

set ::floorplan(site_width)     0.48
set ::floorplan(row_height)     3.78
set ::floorplan(grid)           0.005

# Core
set ::floorplan(core_width)     1718.88
set ::floorplan(core_height)    1062.18

# Die margin of 21 sites and 3 rows, also on the Metal2 and Metal3 tracks
set ::floorplan(margin_x)       10.08
set ::floorplan(margin_y)       11.34

# -----------------------------------------------------------------------------
# Macro regions, in core coordinates
# -----------------------------------------------------------------------------

# Halos. On the pin edge, 40 um as in hmc8: the SRAM's signal pins on
# Metal2, their access and antenna diodes, and the pin registers' wires
# leave the macro there. The other edges have no signal pins; their halo of
# 10 um keeps the cell rows, their Metal1 rails and the core grid's Metal5
# straps clear of the SRAM's Metal1 to Metal4 obstruction and its Metal4
# supply pins, and leaves 20 Metal2 and Metal4 tracks beside the macro for
# the wires that pass it. At global placement the flow's macro step keeps
# cells 40 um off every macro edge, as in hmc and hmc8, since with 10 um
# the first routes overflowed 2,604 tracks against 924 (run 017). The
# legalizer and the repair and clock buffers may use the band beyond 10 um.
set ::floorplan(halo)           40.0
set ::floorplan(halo_side)      10.0
set ::floorplan(min_row)        14.0

# hmc8's arrangement in a shorter and narrower core. West column, north to
# south: acc0 flush with the north-west corner (pins south), the ingest
# channel of 142.74 um, acc1 facing acc0 (pins north), the shot channel of
# 160.94 um between two edges without pins, where the shot pins enter,
# height2 and height3 (pins south), the fitter channel of 138.26 um, and
# height0 and height1 (pins north) flush with the south edge. The banks side
# by side meet in their 20 um gap. The patch macros face each other across
# the evaluator channel of 622.64 um, flush with the north and south edges
# and 0.43 um short of the east edge, on the site grid. Macros that are not
# flush start on a row boundary.
#
# Each entry: instance pattern, orientation, x, y (lower left after the turn)
set ::floorplan(macros) [list \
  [list u_ingest.u_acc0.u_macro    R0 0.00    870.84] \
  [list u_ingest.u_acc1.u_macro    MX 0.00    536.76] \
  [list u_fitter.u_height0.u_macro MX 0.00    0.00]   \
  [list u_fitter.u_height1.u_macro MX 256.80  0.00]   \
  [list u_fitter.u_height2.u_macro R0 0.00    257.04] \
  [list u_fitter.u_height3.u_macro R0 256.80  257.04] \
  [list u_patch_hi.u_macro         R0 1032.96 842.41] \
  [list u_patch_lo.u_macro         MX 1032.96 0.00]   \
]

# -----------------------------------------------------------------------------
# Pin segments, in core coordinates along each edge
# -----------------------------------------------------------------------------

# hmc8's edges and order: shot_ on the west edge in the shot channel, corr_
# on the east edge across the evaluator channel, sens_ on the north edge
# between acc0 and patch_hi, clk at the middle of the south edge, with
# reset, scan and test beside it.
#
# Each entry: port prefix, edge, from, to. An entry whose ends agree is one
# pin.
set ::floorplan(pins) [list \
  [list shot_ left   375.82  536.76] \
  [list corr_ right  219.77  842.41] \
  [list sens_ top    416.64  1032.96] \
  [list clk   bottom 859.44  859.44] \
  [list rst_n bottom 759.44  959.44] \
  [list scan_ bottom 759.44  959.44] \
  [list test_ bottom 759.44  959.44] \
]
