# =============================================================================
# plan_hmc.tcl : outline, macro places and pin segments of hmc
# =============================================================================

# -----------------------------------------------------------------------------
# Sizing
# -----------------------------------------------------------------------------

# Starting utilization is the standard-cell area after scan, spares and ties,
# before the clock tree and repair, over the core less the macros and halos.
#
#   cells after scan, spares and ties   587,154 um2   measured, six units
#   macros   2 x 79,720 + 4 x 28,127
#            + 2 x 150,650               573,248 um2
#   halos of 40 um inside the core       about 245,700 um2
#   core at 53%   587,154 / 0.53 + 573,248 + 245,700 = 1,926,800 um2
#
# At 1.6 : 1 that is 1,756 x 1,097 um, snapped to 3654 sites and 290 rows:
# 1,753.92 x 1,096.20 um (1,922,647 um2).
set ::floorplan(cell_area)      587154.0
set ::floorplan(target)         0.53

set ::floorplan(site_width)     0.48
set ::floorplan(row_height)     3.78
set ::floorplan(grid)           0.005

# Core
set ::floorplan(core_width)     1753.92
set ::floorplan(core_height)    1096.20

# Die margin of 21 sites and 3 rows, also on the Metal2 and Metal3 tracks
set ::floorplan(margin_x)       10.08
set ::floorplan(margin_y)       11.34

# -----------------------------------------------------------------------------
# Macro regions, in core coordinates
# -----------------------------------------------------------------------------

set ::floorplan(halo)           40.0
set ::floorplan(min_row)        14.0

# West column, north to south: acc0 flush with the north-west corner, the
# ingest channel of 150.30 um, acc1 facing acc0, the shot pins, height2 and
# height3, the fitter channel of 149.60 um, and height0 and height1 flush
# with the south edge. Each channel holds two halos and about 70 um of rows,
# and the halos of banks side by side meet in their 80 um gap. Macros that
# are not flush start on a row boundary. The patch macros lie on the site
# grid, 0.43 um short of the east edge and inside their halos there.
#
# Each entry: instance pattern, orientation, x, y (lower left after the turn)
set ::floorplan(macros) [list \
  [list u_ingest.u_acc0.u_macro    R0 0.00    904.86] \
  [list u_ingest.u_acc1.u_macro    MX 0.00    563.22] \
  [list u_fitter.u_height0.u_macro MX 0.00    0.00]   \
  [list u_fitter.u_height1.u_macro MX 316.80  0.00]   \
  [list u_fitter.u_height2.u_macro R0 0.00    268.38] \
  [list u_fitter.u_height3.u_macro R0 316.80  268.38] \
  [list u_patch_hi.u_macro         R0 1068.00 876.43] \
  [list u_patch_lo.u_macro         MX 1068.00 0.00]   \
]

# -----------------------------------------------------------------------------
# Pin segments, in core coordinates along each edge
# -----------------------------------------------------------------------------

# Each entry: port prefix, edge, from, to. Shot pins lie between height2/3
# and acc1, corrections in the mouth of the evaluator channel, sensor pins
# between acc0 and patch_hi, and clk at the middle of the south edge with
# the reset and test pins beside it. An entry whose ends agree is one pin.
set ::floorplan(pins) [list \
  [list shot_ left   387.16  563.22] \
  [list corr_ right  219.77  876.43] \
  [list sens_ top    416.64  1068.00] \
  [list clk   bottom 876.96  876.96] \
  [list rst_n bottom 776.96  976.96] \
  [list scan_ bottom 776.96  976.96] \
  [list test_ bottom 776.96  976.96] \
]

# -----------------------------------------------------------------------------
# Connection points of the revision B metal change
# -----------------------------------------------------------------------------

# Cells kept for the revision B metal change, which buffer removal would take
set_dont_touch [get_cells u_regs.u_count_sat_keep]

# The ingest's saturation flag register and the evaluator's slot registers of
# cycles 2 to 6 have no reader until the revision B metal change, so
# dead-logic removal must leave them. Only the flip-flop before
# the scan swap is marked, since the tree builder refuses a marked one.
foreach inst [[ord::get_db_block] getInsts] {
  if {([string match u_ingest.count_sat* [$inst getName]] || [string match u_evaluator.fetch_slot* [$inst getName]])
      && [string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
