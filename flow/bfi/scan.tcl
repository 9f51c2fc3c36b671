# Flops are swapped for scan flops here, ahead of the grid, because
# scan_replace fails on IHP once the grid is built.
scan_replace
