set build $::env(TILE_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_def $build/$::env(TILE_IMAGE_DEF)

save_image -width 640 $::env(TILE_IMAGE)
