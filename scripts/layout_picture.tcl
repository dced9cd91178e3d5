# Picture of a layout from its DEF
# Run as 'openroad -no_init -exit scripts/layout_picture.tcl' with QT_QPA_PLATFORM=offscreen,
# and LEFS (technology first), DEF, PICTURE and optionally RESOLUTION (um per pixel) set.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(PICTURE)
