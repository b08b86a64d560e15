# POWER: BUMPS OF THE FULL-SIZE BLOCK
# Included by the configurations of both speed grades, which share the full-size outline. The compact derivative
# has bumps of its own, and included files cannot set a value twice, so each outline has its own file.
# The drop analysis is fed at the bump pads alone, at points along each M9 strap under a pad of its net.
# flow/power_sources.tcl writes them from the routed database (make layout-power-sources). They follow the
# bump array, so they must be written again whenever the outline changes.
[power]
sources.VDD = [
    ["M9", 71.160, 69.650],
    ["M9", 71.160, 73.650],
    ["M9", 71.160, 77.650],
    ["M9", 71.160, 81.650],
    ["M9", 63.160, 69.650],
    ["M9", 63.160, 73.650],
    ["M9", 63.160, 77.650],
    ["M9", 63.160, 81.650],
    ["M9", 167.160, 69.650],
    ["M9", 167.160, 73.650],
    ["M9", 167.160, 77.650],
    ["M9", 167.160, 81.650],
    ["M9", 159.160, 69.650],
    ["M9", 159.160, 73.650],
    ["M9", 159.160, 77.650],
    ["M9", 159.160, 81.650],
    ["M9", 23.160, 120.228],
    ["M9", 23.160, 125.382],
    ["M9", 15.160, 120.228],
    ["M9", 15.160, 125.382],
    ["M9", 119.160, 120.228],
    ["M9", 119.160, 125.382],
    ["M9", 111.160, 120.228],
    ["M9", 111.160, 125.382],
]
sources.VDD_SW = [
    ["M9", 23.160, 19.650],
    ["M9", 23.160, 23.650],
    ["M9", 23.160, 27.650],
    ["M9", 23.160, 31.650],
    ["M9", 15.160, 19.650],
    ["M9", 15.160, 23.650],
    ["M9", 15.160, 27.650],
    ["M9", 15.160, 31.650],
    ["M9", 119.160, 19.650],
    ["M9", 119.160, 23.650],
    ["M9", 119.160, 27.650],
    ["M9", 119.160, 31.650],
    ["M9", 111.160, 19.650],
    ["M9", 111.160, 23.650],
    ["M9", 111.160, 27.650],
    ["M9", 111.160, 31.650],
]
sources.VSS = [
    ["M9", 67.160, 19.650],
    ["M9", 67.160, 23.650],
    ["M9", 67.160, 27.650],
    ["M9", 67.160, 31.650],
    ["M9", 59.160, 19.650],
    ["M9", 59.160, 23.650],
    ["M9", 59.160, 27.650],
    ["M9", 59.160, 31.650],
    ["M9", 171.160, 19.650],
    ["M9", 171.160, 23.650],
    ["M9", 171.160, 27.650],
    ["M9", 171.160, 31.650],
    ["M9", 163.160, 19.650],
    ["M9", 163.160, 23.650],
    ["M9", 163.160, 27.650],
    ["M9", 163.160, 31.650],
    ["M9", 19.160, 69.650],
    ["M9", 19.160, 73.650],
    ["M9", 19.160, 77.650],
    ["M9", 19.160, 81.650],
    ["M9", 11.160, 69.650],
    ["M9", 11.160, 73.650],
    ["M9", 11.160, 77.650],
    ["M9", 11.160, 81.650],
    ["M9", 123.160, 69.650],
    ["M9", 123.160, 73.650],
    ["M9", 123.160, 77.650],
    ["M9", 123.160, 81.650],
    ["M9", 115.160, 69.650],
    ["M9", 115.160, 73.650],
    ["M9", 115.160, 77.650],
    ["M9", 115.160, 81.650],
    ["M9", 67.160, 120.805],
    ["M9", 59.160, 120.805],
    ["M9", 171.160, 120.805],
    ["M9", 163.160, 120.805],
]
