foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# clock nets on M6 and M7 over the partitions' outlines
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Layers/M6 true} \
  -display_option {Layers/M7 true} \
  -display_option {Nets/* false} \
  -display_option {Nets/Clock true} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_FILE)
