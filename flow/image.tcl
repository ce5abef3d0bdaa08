# =============================================================================
# image.tcl : picture of a saved stage
# =============================================================================

foreach lef $::env(HMC_LEFS) {
  read_lef $lef
}
read_def $::env(HMC_DEF)

# Microns a pixel, 1.5 unless the caller asks for a smaller picture
set resolution 1.5
if {[info exists ::env(HMC_IMAGE_RESOLUTION)]} {
  set resolution $::env(HMC_IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(HMC_IMAGE)
