# The first obstruction of the abstract starts 0.01 um below the die
/^  OBS/,/RECT/ s/RECT  *\([-0-9.]*\) \([-0-9.]*\) /RECT  \1 -0.01 /
