# =============================================================================
# rce_bumps.toml           Bump feed points of the top, generated
# =============================================================================

# Written by flow/bumps.tcl (make bumps) from the top's power grid; do not edit.
# 20 VDD and 20 VSS bumps, a point on each M9 strap under a 16 um pad.

[power]
sources.VDD = [
  ["M9", 15.480, 17.450],
  ["M9", 5.480, 17.450],
  ["M9", 15.480, 117.450],
  ["M9", 5.480, 117.450],
  ["M9", 15.480, 217.450],
  ["M9", 5.480, 217.450],
  ["M9", 65.480, 67.450],
  ["M9", 55.480, 67.450],
  ["M9", 65.480, 167.450],
  ["M9", 55.480, 167.450],
  ["M9", 115.480, 17.450],
  ["M9", 105.480, 17.450],
  ["M9", 115.480, 117.450],
  ["M9", 105.480, 117.450],
  ["M9", 115.480, 217.450],
  ["M9", 105.480, 217.450],
  ["M9", 165.480, 67.450],
  ["M9", 155.480, 67.450],
  ["M9", 165.480, 167.450],
  ["M9", 155.480, 167.450],
  ["M9", 215.480, 17.450],
  ["M9", 205.480, 17.450],
  ["M9", 215.480, 117.450],
  ["M9", 205.480, 117.450],
  ["M9", 215.480, 217.450],
  ["M9", 205.480, 217.450],
  ["M9", 265.480, 67.450],
  ["M9", 255.480, 67.450],
  ["M9", 265.480, 167.450],
  ["M9", 255.480, 167.450],
  ["M9", 315.480, 17.450],
  ["M9", 305.480, 17.450],
  ["M9", 315.480, 117.450],
  ["M9", 305.480, 117.450],
  ["M9", 315.480, 217.450],
  ["M9", 305.480, 217.450],
  ["M9", 365.480, 67.450],
  ["M9", 355.480, 67.450],
  ["M9", 365.480, 167.450],
  ["M9", 355.480, 167.450],
]
sources.VSS = [
  ["M9", 13.080, 67.450],
  ["M9", 13.080, 167.450],
  ["M9", 63.080, 17.450],
  ["M9", 63.080, 117.450],
  ["M9", 63.080, 217.450],
  ["M9", 113.080, 67.450],
  ["M9", 113.080, 167.450],
  ["M9", 163.080, 17.450],
  ["M9", 163.080, 117.450],
  ["M9", 163.080, 217.450],
  ["M9", 213.080, 67.450],
  ["M9", 213.080, 167.450],
  ["M9", 263.080, 17.450],
  ["M9", 263.080, 117.450],
  ["M9", 263.080, 217.450],
  ["M9", 313.080, 67.450],
  ["M9", 313.080, 167.450],
  ["M9", 363.080, 17.450],
  ["M9", 363.080, 117.450],
  ["M9", 363.080, 217.450],
]
