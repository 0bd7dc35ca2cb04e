# ==========================================================================
# picture.tcl  Picture of the routed layout, for doc/layout.png
# ==========================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $layout_dir/final.def

# Pads, macros and cells, without the grid over them
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    doc/layout.png
