# layout picture from the final DEF
read_lef $::env(PICTURE_TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal and supply wiring would cover the floorplan at this size, so cells, macros and the clock
# tree are drawn.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PICTURE_FILE)
