# M5 straps of the tile grid, shared by the pin placement and the grid
set strap_width 0.12
set strap_spacing 0.12
set strap_pitch 5.4
set strap_offset 1.35
