# The patched tile without fill, which its abstract is written from as in the release
set build $::env(ECO_BUILD)
read_db $build/tpg_tile.odb
foreach fill [[ord::get_db_block] getFills] { odb::dbFill_destroy $fill }
write_db $build/8_final.odb
