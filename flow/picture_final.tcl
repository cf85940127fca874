source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/final/$design.def

# The supply straps would hide the wires at this scale.
foreach {width file} [list 1600 $build/final/$design.png 800 $build/final/${design}_small.png] {
    save_image -width $width \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Layers/TopMetal1 false} \
        -display_option {Layers/TopMetal2 false} \
        $file
}
