# =============================================================================
# rce_bumps.toml           Bump feed points of the top, generated
# =============================================================================

# Written by flow/bumps.tcl (make bumps) from the top's power grid; do not edit.
# 20 VDD and 20 VSS bumps, a point on each M9 strap under a 16 um pad.

[power]
sources.VDD = [
  ["M9", 19.580, 19.205],
  ["M9", 13.580, 19.205],
  ["M9", 7.580, 19.205],
  ["M9", 19.580, 119.205],
  ["M9", 13.580, 119.205],
  ["M9", 7.580, 119.205],
  ["M9", 19.580, 219.205],
  ["M9", 13.580, 219.205],
  ["M9", 7.580, 219.205],
  ["M9", 73.580, 69.205],
  ["M9", 67.580, 69.205],
  ["M9", 61.580, 69.205],
  ["M9", 73.580, 169.205],
  ["M9", 67.580, 169.205],
  ["M9", 61.580, 169.205],
  ["M9", 121.580, 19.205],
  ["M9", 115.580, 19.205],
  ["M9", 109.580, 19.205],
  ["M9", 121.580, 119.205],
  ["M9", 115.580, 119.205],
  ["M9", 109.580, 119.205],
  ["M9", 121.580, 219.205],
  ["M9", 115.580, 219.205],
  ["M9", 109.580, 219.205],
  ["M9", 169.580, 69.205],
  ["M9", 163.580, 69.205],
  ["M9", 157.580, 69.205],
  ["M9", 169.580, 169.205],
  ["M9", 163.580, 169.205],
  ["M9", 157.580, 169.205],
  ["M9", 223.580, 19.205],
  ["M9", 217.580, 19.205],
  ["M9", 211.580, 19.205],
  ["M9", 223.580, 119.205],
  ["M9", 217.580, 119.205],
  ["M9", 211.580, 119.205],
  ["M9", 223.580, 219.205],
  ["M9", 217.580, 219.205],
  ["M9", 211.580, 219.205],
  ["M9", 271.580, 69.205],
  ["M9", 265.580, 69.205],
  ["M9", 259.580, 69.205],
  ["M9", 271.580, 169.205],
  ["M9", 265.580, 169.205],
  ["M9", 259.580, 169.205],
  ["M9", 319.580, 19.205],
  ["M9", 313.580, 19.205],
  ["M9", 307.580, 19.205],
  ["M9", 319.580, 119.205],
  ["M9", 313.580, 119.205],
  ["M9", 307.580, 119.205],
  ["M9", 319.580, 219.205],
  ["M9", 313.580, 219.205],
  ["M9", 307.580, 219.205],
  ["M9", 373.580, 69.205],
  ["M9", 367.580, 69.205],
  ["M9", 361.580, 69.205],
  ["M9", 373.580, 169.205],
  ["M9", 367.580, 169.205],
  ["M9", 361.580, 169.205],
]
sources.VSS = [
  ["M9", 22.580, 69.205],
  ["M9", 16.580, 69.205],
  ["M9", 10.580, 69.205],
  ["M9", 22.580, 169.205],
  ["M9", 16.580, 169.205],
  ["M9", 10.580, 169.205],
  ["M9", 70.580, 19.205],
  ["M9", 64.580, 19.205],
  ["M9", 58.580, 19.205],
  ["M9", 70.580, 119.205],
  ["M9", 64.580, 119.205],
  ["M9", 58.580, 119.205],
  ["M9", 70.580, 219.205],
  ["M9", 64.580, 219.205],
  ["M9", 58.580, 219.205],
  ["M9", 124.580, 69.205],
  ["M9", 118.580, 69.205],
  ["M9", 112.580, 69.205],
  ["M9", 124.580, 169.205],
  ["M9", 118.580, 169.205],
  ["M9", 112.580, 169.205],
  ["M9", 172.580, 19.205],
  ["M9", 166.580, 19.205],
  ["M9", 160.580, 19.205],
  ["M9", 172.580, 119.205],
  ["M9", 166.580, 119.205],
  ["M9", 160.580, 119.205],
  ["M9", 172.580, 219.205],
  ["M9", 166.580, 219.205],
  ["M9", 160.580, 219.205],
  ["M9", 220.580, 69.205],
  ["M9", 214.580, 69.205],
  ["M9", 208.580, 69.205],
  ["M9", 220.580, 169.205],
  ["M9", 214.580, 169.205],
  ["M9", 208.580, 169.205],
  ["M9", 274.580, 19.205],
  ["M9", 268.580, 19.205],
  ["M9", 262.580, 19.205],
  ["M9", 274.580, 119.205],
  ["M9", 268.580, 119.205],
  ["M9", 262.580, 119.205],
  ["M9", 274.580, 219.205],
  ["M9", 268.580, 219.205],
  ["M9", 262.580, 219.205],
  ["M9", 322.580, 69.205],
  ["M9", 316.580, 69.205],
  ["M9", 310.580, 69.205],
  ["M9", 322.580, 169.205],
  ["M9", 316.580, 169.205],
  ["M9", 310.580, 169.205],
  ["M9", 370.580, 19.205],
  ["M9", 364.580, 19.205],
  ["M9", 358.580, 19.205],
  ["M9", 370.580, 119.205],
  ["M9", 364.580, 119.205],
  ["M9", 358.580, 119.205],
  ["M9", 370.580, 219.205],
  ["M9", 364.580, 219.205],
  ["M9", 358.580, 219.205],
]
