# =============================================================================
# plan_hmc8.tcl : outline, macro places and pin segments of hmc8
# =============================================================================

# -----------------------------------------------------------------------------
# Sizing
# -----------------------------------------------------------------------------

# Starting utilization as for hmc: standard cells after scan, spares and ties,
# over the core less the macros and halos.
#
#   cells after scan, spares and ties   644,400 um2   estimated, eight units
#   macros                               573,248 um2
#   halos of 40 um inside the core       about 246,000 um2
#   core at 53%   644,400 / 0.53 + 573,248 + 246,000 = 2,035,100 um2
#
# At 1.6 : 1 that is 1,804 x 1,128 um, snapped to 3759 sites and 298 rows:
# 1,804.32 x 1,126.44 um (2,032,460 um2).
set ::floorplan(cell_area)      644400.0
set ::floorplan(target)         0.53

set ::floorplan(site_width)     0.48
set ::floorplan(row_height)     3.78
set ::floorplan(grid)           0.005

# Core
set ::floorplan(core_width)     1804.32
set ::floorplan(core_height)    1126.44

# Die margin of 21 sites and 3 rows, also on the Metal2 and Metal3 tracks
set ::floorplan(margin_x)       10.08
set ::floorplan(margin_y)       11.34

# -----------------------------------------------------------------------------
# Macro regions, in core coordinates
# -----------------------------------------------------------------------------

set ::floorplan(halo)           40.0
set ::floorplan(min_row)        14.0

# The west column of hmc, with the eight extra rows of the taller core added
# between acc1 and height2/3, where the shot path leaves for the evaluator.
# The patch macros stay flush with the east edge around the evaluator
# channel, which is 30.24 um taller than in hmc.
#
# Each entry: instance pattern, orientation, x, y (lower left after the turn)
set ::floorplan(macros) [list \
  [list u_ingest.u_acc0.u_macro    R0 0.00    935.10] \
  [list u_ingest.u_acc1.u_macro    MX 0.00    593.46] \
  [list u_fitter.u_height0.u_macro MX 0.00    0.00]   \
  [list u_fitter.u_height1.u_macro MX 316.80  0.00]   \
  [list u_fitter.u_height2.u_macro R0 0.00    268.38] \
  [list u_fitter.u_height3.u_macro R0 316.80  268.38] \
  [list u_patch_hi.u_macro         R0 1118.40 906.67] \
  [list u_patch_lo.u_macro         MX 1118.40 0.00]   \
]

# -----------------------------------------------------------------------------
# Pin segments, in core coordinates along each edge
# -----------------------------------------------------------------------------

# Each entry: port prefix, edge, from, to. An entry whose ends agree is one
# pin.
set ::floorplan(pins) [list \
  [list shot_ left   387.16  593.46] \
  [list corr_ right  219.77  906.67] \
  [list sens_ top    416.64  1118.40] \
  [list clk   bottom 902.16  902.16] \
  [list rst_n bottom 802.16  1002.16] \
  [list scan_ bottom 802.16  1002.16] \
  [list test_ bottom 802.16  1002.16] \
]
