foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# Wires are left out, the power grid above all, which covers the core at this
# scale. Cells are drawn only from about 0.25 um a pixel.
save_image -resolution 0.25 -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
