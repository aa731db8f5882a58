# Placement and supply grid of the finished block, in OpenROAD from the final DEF
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef] {
  read_lef $lef_dir/$lef
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires are left out, and the grid shows as its M5 and M6 mesh. The M1 and M2
# rails would cover every row at this scale, and the straps from M7 up would hide the cells.
set options {
  {Nets/Signal false} {Nets/Clock false} {Nets/Reset false} {Nets/Tie\ off false} {Nets/Scan false}
  {Instances/Physical/Fill\ cell false} {Misc/Instances/Names false}
  {Layers/M1 false} {Layers/V1 false} {Layers/M2 false} {Layers/V2 false}
  {Layers/V6 false} {Layers/M7 false} {Layers/V7 false} {Layers/M8 false} {Layers/V8 false} {Layers/M9 false}
}

# OpenROAD skips cells less than about a pixel high, so the block is drawn at twice the width
# and halved by averaging each square of four pixels.
set full [file rootname $::env(PICTURE_PNG)].full.png
save_image -width 2400 {*}[concat {*}[lmap option $options { list -display_option $option }]] $full
exec python3 - $full $::env(PICTURE_PNG) << {
import sys
import klayout.lay as lay

full = lay.PixelBuffer.read_png(sys.argv[1])
half = lay.PixelBuffer(full.width() // 2, full.height() // 2)
for y in range(half.height()):
    for x in range(half.width()):
        pixels = [full.pixel(2 * x + dx, 2 * y + dy) for dx in (0, 1) for dy in (0, 1)]
        color = 0xff000000
        for shift in (16, 8, 0):
            color |= (sum((pixel >> shift) & 0xff for pixel in pixels) // 4) << shift
        half.set_pixel(x, y, color)
half.write_png(sys.argv[2])
}
file delete $full
