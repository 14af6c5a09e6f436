# Partition picture

# Read the layout of a stage
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Draw cells, banks and signal wires without the supply grid
# The picture is drawn large, so that cells show, and shrunk afterwards.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
