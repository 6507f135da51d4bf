# Layout picture from a stage's DEF

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(IMAGE_DEF)

# The picture shows cells and macros, so the grid and the blockages are dropped from this copy.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }

# Microns per pixel; the README's small picture uses a coarser one.
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} { set resolution $::env(IMAGE_RESOLUTION) }
save_image -resolution $resolution $::env(IMAGE_FILE)
