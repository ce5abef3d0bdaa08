# =============================================================================
# image.tcl : picture of a saved stage
# =============================================================================

foreach lef $::env(HMC_LEFS) {
  read_lef $lef
}
read_def $::env(HMC_DEF)

save_image -resolution 1.5 $::env(HMC_IMAGE)
