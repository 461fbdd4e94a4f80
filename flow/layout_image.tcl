# ==============================================================================
# layout_image.tcl
# Picture of a placed or routed DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Supply wires would hide the cells, so only signal nets and instances are drawn.
save_image -width 3000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
