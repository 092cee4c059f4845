# Layout picture

# Read the routed layout
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Draw the die without supply nets or fill
# A routed die compresses poorly, so the width steps down until the file is under 300 KB.
set image $::env(IMAGE_FILE)
foreach width {900 700 550 450 350} {
  save_image -width $width \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Misc/Instances/names} false} \
    -display_option {{Shape Types/Pins} false} \
    -display_option {{Misc/Scale bar} true} \
    $image
  set size [file size $image]
  puts "layout_image: $width pixels wide, [expr {$size / 1024}] KB"
  if {$size < 300 * 1024} break
}
if {[file size $image] >= 300 * 1024} {
  error "layout_image: $image stays over 300 KB"
}
