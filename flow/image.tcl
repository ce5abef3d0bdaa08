# =============================================================================
# image.tcl : picture of the placed layout
# =============================================================================

foreach lef $::env(HMC_LEFS) {
  read_lef $lef
}
read_def $::env(HMC_DEF)

save_image -resolution 1.5 $::env(HMC_IMAGE)
