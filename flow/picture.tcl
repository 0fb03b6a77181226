foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the supply straps on M8 and M9 would cover the whole core, so supply nets are left out, and
# the detailed view draws cells that are narrower than a pixel
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} $::env(PICTURE)
