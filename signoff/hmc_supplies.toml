# ============================================================================
# hmc_supplies.toml : supply points of the hmc outline
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Each TopMetal1 strap is fed at its two ends alone, on the north and south
# edges, which is the least that a chip grid over the block can give. The
# points lie on the centers of the 23 straps of each net, 75.6 um apart.
[power]
sources.VDD = [
  ["TopMetal1",    66.78,    1.00], ["TopMetal1",    66.78, 1117.88],
  ["TopMetal1",   142.38,    1.00], ["TopMetal1",   142.38, 1117.88],
  ["TopMetal1",   217.98,    1.00], ["TopMetal1",   217.98, 1117.88],
  ["TopMetal1",   293.58,    1.00], ["TopMetal1",   293.58, 1117.88],
  ["TopMetal1",   369.18,    1.00], ["TopMetal1",   369.18, 1117.88],
  ["TopMetal1",   444.78,    1.00], ["TopMetal1",   444.78, 1117.88],
  ["TopMetal1",   520.38,    1.00], ["TopMetal1",   520.38, 1117.88],
  ["TopMetal1",   595.98,    1.00], ["TopMetal1",   595.98, 1117.88],
  ["TopMetal1",   671.58,    1.00], ["TopMetal1",   671.58, 1117.88],
  ["TopMetal1",   747.18,    1.00], ["TopMetal1",   747.18, 1117.88],
  ["TopMetal1",   822.78,    1.00], ["TopMetal1",   822.78, 1117.88],
  ["TopMetal1",   898.38,    1.00], ["TopMetal1",   898.38, 1117.88],
  ["TopMetal1",   973.98,    1.00], ["TopMetal1",   973.98, 1117.88],
  ["TopMetal1",  1049.58,    1.00], ["TopMetal1",  1049.58, 1117.88],
  ["TopMetal1",  1125.18,    1.00], ["TopMetal1",  1125.18, 1117.88],
  ["TopMetal1",  1200.78,    1.00], ["TopMetal1",  1200.78, 1117.88],
  ["TopMetal1",  1276.38,    1.00], ["TopMetal1",  1276.38, 1117.88],
  ["TopMetal1",  1351.98,    1.00], ["TopMetal1",  1351.98, 1117.88],
  ["TopMetal1",  1427.58,    1.00], ["TopMetal1",  1427.58, 1117.88],
  ["TopMetal1",  1503.18,    1.00], ["TopMetal1",  1503.18, 1117.88],
  ["TopMetal1",  1578.78,    1.00], ["TopMetal1",  1578.78, 1117.88],
  ["TopMetal1",  1654.38,    1.00], ["TopMetal1",  1654.38, 1117.88],
  ["TopMetal1",  1729.98,    1.00], ["TopMetal1",  1729.98, 1117.88]
]
sources.VSS = [
  ["TopMetal1",    28.98,    1.00], ["TopMetal1",    28.98, 1117.88],
  ["TopMetal1",   104.58,    1.00], ["TopMetal1",   104.58, 1117.88],
  ["TopMetal1",   180.18,    1.00], ["TopMetal1",   180.18, 1117.88],
  ["TopMetal1",   255.78,    1.00], ["TopMetal1",   255.78, 1117.88],
  ["TopMetal1",   331.38,    1.00], ["TopMetal1",   331.38, 1117.88],
  ["TopMetal1",   406.98,    1.00], ["TopMetal1",   406.98, 1117.88],
  ["TopMetal1",   482.58,    1.00], ["TopMetal1",   482.58, 1117.88],
  ["TopMetal1",   558.18,    1.00], ["TopMetal1",   558.18, 1117.88],
  ["TopMetal1",   633.78,    1.00], ["TopMetal1",   633.78, 1117.88],
  ["TopMetal1",   709.38,    1.00], ["TopMetal1",   709.38, 1117.88],
  ["TopMetal1",   784.98,    1.00], ["TopMetal1",   784.98, 1117.88],
  ["TopMetal1",   860.58,    1.00], ["TopMetal1",   860.58, 1117.88],
  ["TopMetal1",   936.18,    1.00], ["TopMetal1",   936.18, 1117.88],
  ["TopMetal1",  1011.78,    1.00], ["TopMetal1",  1011.78, 1117.88],
  ["TopMetal1",  1087.38,    1.00], ["TopMetal1",  1087.38, 1117.88],
  ["TopMetal1",  1162.98,    1.00], ["TopMetal1",  1162.98, 1117.88],
  ["TopMetal1",  1238.58,    1.00], ["TopMetal1",  1238.58, 1117.88],
  ["TopMetal1",  1314.18,    1.00], ["TopMetal1",  1314.18, 1117.88],
  ["TopMetal1",  1389.78,    1.00], ["TopMetal1",  1389.78, 1117.88],
  ["TopMetal1",  1465.38,    1.00], ["TopMetal1",  1465.38, 1117.88],
  ["TopMetal1",  1540.98,    1.00], ["TopMetal1",  1540.98, 1117.88],
  ["TopMetal1",  1616.58,    1.00], ["TopMetal1",  1616.58, 1117.88],
  ["TopMetal1",  1692.18,    1.00], ["TopMetal1",  1692.18, 1117.88]
]
