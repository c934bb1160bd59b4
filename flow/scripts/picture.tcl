foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros, no wires, supply shapes or taps
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_FILE)
