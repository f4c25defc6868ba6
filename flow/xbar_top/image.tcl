source flow/lib/kit.tcl

set build_dir $::env(BUILD_DIR)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach partition $::env(PARTITIONS) {
  read_lef [file dirname $build_dir]/$partition/abstract/$partition.lef
}
read_def $build_dir/3_place.def

# The supply straps over the die would hide everything below them.
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/3_place.png
