# ----------------------------------------------------------------------------
# image.tcl : layout picture of the top from its DEF
# ----------------------------------------------------------------------------
foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The grid above M6 covers the whole die, so the supply wiring is left out
# of the picture (in this session only) to let cells and partitions show.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
# Tap cells and the partitions' M6 pins hidden as well, which keeps the
# picture small
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {{Instances/Physical/*} false} -display_option {{Layers/M6} false} \
    $::env(IMAGE_FILE)
