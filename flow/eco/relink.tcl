# The released top read with the patched tile's abstract and written again as the top stage's own layout
set build $::env(ECO_BUILD)
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_START_DEF)
write_def $build/tpg_top.def
