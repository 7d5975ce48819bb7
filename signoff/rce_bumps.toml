# =============================================================================
# rce_bumps.toml           Bump feed points of the top, generated
# =============================================================================

# Written by flow/bumps.tcl (make bumps) from the top's power grid; do not edit.
# 20 VDD and 20 VSS bumps, points 2 um apart on each M9 strap
# under a 16.0 um pad.

[power]
sources.VDD = [
  ["M9", 13.580, 12.205],
  ["M9", 13.580, 14.205],
  ["M9", 13.580, 16.205],
  ["M9", 13.580, 18.205],
  ["M9", 13.580, 20.205],
  ["M9", 13.580, 22.205],
  ["M9", 13.580, 24.205],
  ["M9", 13.580, 26.205],
  ["M9", 19.580, 12.205],
  ["M9", 19.580, 14.205],
  ["M9", 19.580, 16.205],
  ["M9", 19.580, 18.205],
  ["M9", 19.580, 20.205],
  ["M9", 19.580, 22.205],
  ["M9", 19.580, 24.205],
  ["M9", 19.580, 26.205],
  ["M9", 10.580, 12.205],
  ["M9", 10.580, 14.205],
  ["M9", 10.580, 16.205],
  ["M9", 10.580, 18.205],
  ["M9", 10.580, 20.205],
  ["M9", 10.580, 22.205],
  ["M9", 10.580, 24.205],
  ["M9", 10.580, 26.205],
  ["M9", 16.580, 12.205],
  ["M9", 16.580, 14.205],
  ["M9", 16.580, 16.205],
  ["M9", 16.580, 18.205],
  ["M9", 16.580, 20.205],
  ["M9", 16.580, 22.205],
  ["M9", 16.580, 24.205],
  ["M9", 16.580, 26.205],
  ["M9", 22.580, 12.205],
  ["M9", 22.580, 14.205],
  ["M9", 22.580, 16.205],
  ["M9", 22.580, 18.205],
  ["M9", 22.580, 20.205],
  ["M9", 22.580, 22.205],
  ["M9", 22.580, 24.205],
  ["M9", 22.580, 26.205],
  ["M9", 13.580, 112.205],
  ["M9", 13.580, 114.205],
  ["M9", 13.580, 116.205],
  ["M9", 13.580, 118.205],
  ["M9", 13.580, 120.205],
  ["M9", 13.580, 122.205],
  ["M9", 13.580, 124.205],
  ["M9", 13.580, 126.205],
  ["M9", 19.580, 112.205],
  ["M9", 19.580, 114.205],
  ["M9", 19.580, 116.205],
  ["M9", 19.580, 118.205],
  ["M9", 19.580, 120.205],
  ["M9", 19.580, 122.205],
  ["M9", 19.580, 124.205],
  ["M9", 19.580, 126.205],
  ["M9", 10.580, 112.205],
  ["M9", 10.580, 114.205],
  ["M9", 10.580, 116.205],
  ["M9", 10.580, 118.205],
  ["M9", 10.580, 120.205],
  ["M9", 10.580, 122.205],
  ["M9", 10.580, 124.205],
  ["M9", 10.580, 126.205],
  ["M9", 16.580, 112.205],
  ["M9", 16.580, 114.205],
  ["M9", 16.580, 116.205],
  ["M9", 16.580, 118.205],
  ["M9", 16.580, 120.205],
  ["M9", 16.580, 122.205],
  ["M9", 16.580, 124.205],
  ["M9", 16.580, 126.205],
  ["M9", 22.580, 112.205],
  ["M9", 22.580, 114.205],
  ["M9", 22.580, 116.205],
  ["M9", 22.580, 118.205],
  ["M9", 22.580, 120.205],
  ["M9", 22.580, 122.205],
  ["M9", 22.580, 124.205],
  ["M9", 22.580, 126.205],
  ["M9", 10.580, 212.205],
  ["M9", 10.580, 214.205],
  ["M9", 10.580, 216.205],
  ["M9", 10.580, 218.205],
  ["M9", 10.580, 220.205],
  ["M9", 10.580, 222.205],
  ["M9", 10.580, 224.205],
  ["M9", 10.580, 226.205],
  ["M9", 16.580, 212.205],
  ["M9", 16.580, 214.205],
  ["M9", 16.580, 216.205],
  ["M9", 16.580, 218.205],
  ["M9", 16.580, 220.205],
  ["M9", 16.580, 222.205],
  ["M9", 16.580, 224.205],
  ["M9", 16.580, 226.205],
  ["M9", 22.580, 212.205],
  ["M9", 22.580, 214.205],
  ["M9", 22.580, 216.205],
  ["M9", 22.580, 218.205],
  ["M9", 22.580, 220.205],
  ["M9", 22.580, 222.205],
  ["M9", 22.580, 224.205],
  ["M9", 22.580, 226.205],
  ["M9", 13.580, 212.205],
  ["M9", 13.580, 214.205],
  ["M9", 13.580, 216.205],
  ["M9", 13.580, 218.205],
  ["M9", 13.580, 220.205],
  ["M9", 13.580, 222.205],
  ["M9", 13.580, 224.205],
  ["M9", 13.580, 226.205],
  ["M9", 19.580, 212.205],
  ["M9", 19.580, 214.205],
  ["M9", 19.580, 216.205],
  ["M9", 19.580, 218.205],
  ["M9", 19.580, 220.205],
  ["M9", 19.580, 222.205],
  ["M9", 19.580, 224.205],
  ["M9", 19.580, 226.205],
  ["M9", 61.580, 62.205],
  ["M9", 61.580, 64.205],
  ["M9", 61.580, 66.205],
  ["M9", 61.580, 68.205],
  ["M9", 61.580, 70.205],
  ["M9", 61.580, 72.205],
  ["M9", 61.580, 74.205],
  ["M9", 61.580, 76.205],
  ["M9", 67.580, 62.205],
  ["M9", 67.580, 64.205],
  ["M9", 67.580, 66.205],
  ["M9", 67.580, 68.205],
  ["M9", 67.580, 70.205],
  ["M9", 67.580, 72.205],
  ["M9", 67.580, 74.205],
  ["M9", 67.580, 76.205],
  ["M9", 73.580, 62.205],
  ["M9", 73.580, 64.205],
  ["M9", 73.580, 66.205],
  ["M9", 73.580, 68.205],
  ["M9", 73.580, 70.205],
  ["M9", 73.580, 72.205],
  ["M9", 73.580, 74.205],
  ["M9", 73.580, 76.205],
  ["M9", 58.580, 62.205],
  ["M9", 58.580, 64.205],
  ["M9", 58.580, 66.205],
  ["M9", 58.580, 68.205],
  ["M9", 58.580, 70.205],
  ["M9", 58.580, 72.205],
  ["M9", 58.580, 74.205],
  ["M9", 58.580, 76.205],
  ["M9", 64.580, 62.205],
  ["M9", 64.580, 64.205],
  ["M9", 64.580, 66.205],
  ["M9", 64.580, 68.205],
  ["M9", 64.580, 70.205],
  ["M9", 64.580, 72.205],
  ["M9", 64.580, 74.205],
  ["M9", 64.580, 76.205],
  ["M9", 70.580, 62.205],
  ["M9", 70.580, 64.205],
  ["M9", 70.580, 66.205],
  ["M9", 70.580, 68.205],
  ["M9", 70.580, 70.205],
  ["M9", 70.580, 72.205],
  ["M9", 70.580, 74.205],
  ["M9", 70.580, 76.205],
  ["M9", 61.580, 162.205],
  ["M9", 61.580, 164.205],
  ["M9", 61.580, 166.205],
  ["M9", 61.580, 168.205],
  ["M9", 61.580, 170.205],
  ["M9", 61.580, 172.205],
  ["M9", 61.580, 174.205],
  ["M9", 61.580, 176.205],
  ["M9", 67.580, 162.205],
  ["M9", 67.580, 164.205],
  ["M9", 67.580, 166.205],
  ["M9", 67.580, 168.205],
  ["M9", 67.580, 170.205],
  ["M9", 67.580, 172.205],
  ["M9", 67.580, 174.205],
  ["M9", 67.580, 176.205],
  ["M9", 73.580, 162.205],
  ["M9", 73.580, 164.205],
  ["M9", 73.580, 166.205],
  ["M9", 73.580, 168.205],
  ["M9", 73.580, 170.205],
  ["M9", 73.580, 172.205],
  ["M9", 73.580, 174.205],
  ["M9", 73.580, 176.205],
  ["M9", 58.580, 162.205],
  ["M9", 58.580, 164.205],
  ["M9", 58.580, 166.205],
  ["M9", 58.580, 168.205],
  ["M9", 58.580, 170.205],
  ["M9", 58.580, 172.205],
  ["M9", 58.580, 174.205],
  ["M9", 58.580, 176.205],
  ["M9", 64.580, 162.205],
  ["M9", 64.580, 164.205],
  ["M9", 64.580, 166.205],
  ["M9", 64.580, 168.205],
  ["M9", 64.580, 170.205],
  ["M9", 64.580, 172.205],
  ["M9", 64.580, 174.205],
  ["M9", 64.580, 176.205],
  ["M9", 70.580, 162.205],
  ["M9", 70.580, 164.205],
  ["M9", 70.580, 166.205],
  ["M9", 70.580, 168.205],
  ["M9", 70.580, 170.205],
  ["M9", 70.580, 172.205],
  ["M9", 70.580, 174.205],
  ["M9", 70.580, 176.205],
  ["M9", 109.580, 12.205],
  ["M9", 109.580, 14.205],
  ["M9", 109.580, 16.205],
  ["M9", 109.580, 18.205],
  ["M9", 109.580, 20.205],
  ["M9", 109.580, 22.205],
  ["M9", 109.580, 24.205],
  ["M9", 109.580, 26.205],
  ["M9", 115.580, 12.205],
  ["M9", 115.580, 14.205],
  ["M9", 115.580, 16.205],
  ["M9", 115.580, 18.205],
  ["M9", 115.580, 20.205],
  ["M9", 115.580, 22.205],
  ["M9", 115.580, 24.205],
  ["M9", 115.580, 26.205],
  ["M9", 121.580, 12.205],
  ["M9", 121.580, 14.205],
  ["M9", 121.580, 16.205],
  ["M9", 121.580, 18.205],
  ["M9", 121.580, 20.205],
  ["M9", 121.580, 22.205],
  ["M9", 121.580, 24.205],
  ["M9", 121.580, 26.205],
  ["M9", 112.580, 12.205],
  ["M9", 112.580, 14.205],
  ["M9", 112.580, 16.205],
  ["M9", 112.580, 18.205],
  ["M9", 112.580, 20.205],
  ["M9", 112.580, 22.205],
  ["M9", 112.580, 24.205],
  ["M9", 112.580, 26.205],
  ["M9", 118.580, 12.205],
  ["M9", 118.580, 14.205],
  ["M9", 118.580, 16.205],
  ["M9", 118.580, 18.205],
  ["M9", 118.580, 20.205],
  ["M9", 118.580, 22.205],
  ["M9", 118.580, 24.205],
  ["M9", 118.580, 26.205],
  ["M9", 109.580, 112.205],
  ["M9", 109.580, 114.205],
  ["M9", 109.580, 116.205],
  ["M9", 109.580, 118.205],
  ["M9", 109.580, 120.205],
  ["M9", 109.580, 122.205],
  ["M9", 109.580, 124.205],
  ["M9", 109.580, 126.205],
  ["M9", 115.580, 112.205],
  ["M9", 115.580, 114.205],
  ["M9", 115.580, 116.205],
  ["M9", 115.580, 118.205],
  ["M9", 115.580, 120.205],
  ["M9", 115.580, 122.205],
  ["M9", 115.580, 124.205],
  ["M9", 115.580, 126.205],
  ["M9", 121.580, 112.205],
  ["M9", 121.580, 114.205],
  ["M9", 121.580, 116.205],
  ["M9", 121.580, 118.205],
  ["M9", 121.580, 120.205],
  ["M9", 121.580, 122.205],
  ["M9", 121.580, 124.205],
  ["M9", 121.580, 126.205],
  ["M9", 112.580, 112.205],
  ["M9", 112.580, 114.205],
  ["M9", 112.580, 116.205],
  ["M9", 112.580, 118.205],
  ["M9", 112.580, 120.205],
  ["M9", 112.580, 122.205],
  ["M9", 112.580, 124.205],
  ["M9", 112.580, 126.205],
  ["M9", 118.580, 112.205],
  ["M9", 118.580, 114.205],
  ["M9", 118.580, 116.205],
  ["M9", 118.580, 118.205],
  ["M9", 118.580, 120.205],
  ["M9", 118.580, 122.205],
  ["M9", 118.580, 124.205],
  ["M9", 118.580, 126.205],
  ["M9", 112.580, 212.205],
  ["M9", 112.580, 214.205],
  ["M9", 112.580, 216.205],
  ["M9", 112.580, 218.205],
  ["M9", 112.580, 220.205],
  ["M9", 112.580, 222.205],
  ["M9", 112.580, 224.205],
  ["M9", 112.580, 226.205],
  ["M9", 118.580, 212.205],
  ["M9", 118.580, 214.205],
  ["M9", 118.580, 216.205],
  ["M9", 118.580, 218.205],
  ["M9", 118.580, 220.205],
  ["M9", 118.580, 222.205],
  ["M9", 118.580, 224.205],
  ["M9", 118.580, 226.205],
  ["M9", 109.580, 212.205],
  ["M9", 109.580, 214.205],
  ["M9", 109.580, 216.205],
  ["M9", 109.580, 218.205],
  ["M9", 109.580, 220.205],
  ["M9", 109.580, 222.205],
  ["M9", 109.580, 224.205],
  ["M9", 109.580, 226.205],
  ["M9", 115.580, 212.205],
  ["M9", 115.580, 214.205],
  ["M9", 115.580, 216.205],
  ["M9", 115.580, 218.205],
  ["M9", 115.580, 220.205],
  ["M9", 115.580, 222.205],
  ["M9", 115.580, 224.205],
  ["M9", 115.580, 226.205],
  ["M9", 121.580, 212.205],
  ["M9", 121.580, 214.205],
  ["M9", 121.580, 216.205],
  ["M9", 121.580, 218.205],
  ["M9", 121.580, 220.205],
  ["M9", 121.580, 222.205],
  ["M9", 121.580, 224.205],
  ["M9", 121.580, 226.205],
  ["M9", 163.580, 62.205],
  ["M9", 163.580, 64.205],
  ["M9", 163.580, 66.205],
  ["M9", 163.580, 68.205],
  ["M9", 163.580, 70.205],
  ["M9", 163.580, 72.205],
  ["M9", 163.580, 74.205],
  ["M9", 163.580, 76.205],
  ["M9", 169.580, 62.205],
  ["M9", 169.580, 64.205],
  ["M9", 169.580, 66.205],
  ["M9", 169.580, 68.205],
  ["M9", 169.580, 70.205],
  ["M9", 169.580, 72.205],
  ["M9", 169.580, 74.205],
  ["M9", 169.580, 76.205],
  ["M9", 160.580, 62.205],
  ["M9", 160.580, 64.205],
  ["M9", 160.580, 66.205],
  ["M9", 160.580, 68.205],
  ["M9", 160.580, 70.205],
  ["M9", 160.580, 72.205],
  ["M9", 160.580, 74.205],
  ["M9", 160.580, 76.205],
  ["M9", 166.580, 62.205],
  ["M9", 166.580, 64.205],
  ["M9", 166.580, 66.205],
  ["M9", 166.580, 68.205],
  ["M9", 166.580, 70.205],
  ["M9", 166.580, 72.205],
  ["M9", 166.580, 74.205],
  ["M9", 166.580, 76.205],
  ["M9", 172.580, 62.205],
  ["M9", 172.580, 64.205],
  ["M9", 172.580, 66.205],
  ["M9", 172.580, 68.205],
  ["M9", 172.580, 70.205],
  ["M9", 172.580, 72.205],
  ["M9", 172.580, 74.205],
  ["M9", 172.580, 76.205],
  ["M9", 163.580, 162.205],
  ["M9", 163.580, 164.205],
  ["M9", 163.580, 166.205],
  ["M9", 163.580, 168.205],
  ["M9", 163.580, 170.205],
  ["M9", 163.580, 172.205],
  ["M9", 163.580, 174.205],
  ["M9", 163.580, 176.205],
  ["M9", 169.580, 162.205],
  ["M9", 169.580, 164.205],
  ["M9", 169.580, 166.205],
  ["M9", 169.580, 168.205],
  ["M9", 169.580, 170.205],
  ["M9", 169.580, 172.205],
  ["M9", 169.580, 174.205],
  ["M9", 169.580, 176.205],
  ["M9", 160.580, 162.205],
  ["M9", 160.580, 164.205],
  ["M9", 160.580, 166.205],
  ["M9", 160.580, 168.205],
  ["M9", 160.580, 170.205],
  ["M9", 160.580, 172.205],
  ["M9", 160.580, 174.205],
  ["M9", 160.580, 176.205],
  ["M9", 166.580, 162.205],
  ["M9", 166.580, 164.205],
  ["M9", 166.580, 166.205],
  ["M9", 166.580, 168.205],
  ["M9", 166.580, 170.205],
  ["M9", 166.580, 172.205],
  ["M9", 166.580, 174.205],
  ["M9", 166.580, 176.205],
  ["M9", 172.580, 162.205],
  ["M9", 172.580, 164.205],
  ["M9", 172.580, 166.205],
  ["M9", 172.580, 168.205],
  ["M9", 172.580, 170.205],
  ["M9", 172.580, 172.205],
  ["M9", 172.580, 174.205],
  ["M9", 172.580, 176.205],
  ["M9", 211.580, 12.205],
  ["M9", 211.580, 14.205],
  ["M9", 211.580, 16.205],
  ["M9", 211.580, 18.205],
  ["M9", 211.580, 20.205],
  ["M9", 211.580, 22.205],
  ["M9", 211.580, 24.205],
  ["M9", 211.580, 26.205],
  ["M9", 217.580, 12.205],
  ["M9", 217.580, 14.205],
  ["M9", 217.580, 16.205],
  ["M9", 217.580, 18.205],
  ["M9", 217.580, 20.205],
  ["M9", 217.580, 22.205],
  ["M9", 217.580, 24.205],
  ["M9", 217.580, 26.205],
  ["M9", 223.580, 12.205],
  ["M9", 223.580, 14.205],
  ["M9", 223.580, 16.205],
  ["M9", 223.580, 18.205],
  ["M9", 223.580, 20.205],
  ["M9", 223.580, 22.205],
  ["M9", 223.580, 24.205],
  ["M9", 223.580, 26.205],
  ["M9", 208.580, 12.205],
  ["M9", 208.580, 14.205],
  ["M9", 208.580, 16.205],
  ["M9", 208.580, 18.205],
  ["M9", 208.580, 20.205],
  ["M9", 208.580, 22.205],
  ["M9", 208.580, 24.205],
  ["M9", 208.580, 26.205],
  ["M9", 214.580, 12.205],
  ["M9", 214.580, 14.205],
  ["M9", 214.580, 16.205],
  ["M9", 214.580, 18.205],
  ["M9", 214.580, 20.205],
  ["M9", 214.580, 22.205],
  ["M9", 214.580, 24.205],
  ["M9", 214.580, 26.205],
  ["M9", 220.580, 12.205],
  ["M9", 220.580, 14.205],
  ["M9", 220.580, 16.205],
  ["M9", 220.580, 18.205],
  ["M9", 220.580, 20.205],
  ["M9", 220.580, 22.205],
  ["M9", 220.580, 24.205],
  ["M9", 220.580, 26.205],
  ["M9", 211.580, 112.205],
  ["M9", 211.580, 114.205],
  ["M9", 211.580, 116.205],
  ["M9", 211.580, 118.205],
  ["M9", 211.580, 120.205],
  ["M9", 211.580, 122.205],
  ["M9", 211.580, 124.205],
  ["M9", 211.580, 126.205],
  ["M9", 217.580, 112.205],
  ["M9", 217.580, 114.205],
  ["M9", 217.580, 116.205],
  ["M9", 217.580, 118.205],
  ["M9", 217.580, 120.205],
  ["M9", 217.580, 122.205],
  ["M9", 217.580, 124.205],
  ["M9", 217.580, 126.205],
  ["M9", 223.580, 112.205],
  ["M9", 223.580, 114.205],
  ["M9", 223.580, 116.205],
  ["M9", 223.580, 118.205],
  ["M9", 223.580, 120.205],
  ["M9", 223.580, 122.205],
  ["M9", 223.580, 124.205],
  ["M9", 223.580, 126.205],
  ["M9", 208.580, 112.205],
  ["M9", 208.580, 114.205],
  ["M9", 208.580, 116.205],
  ["M9", 208.580, 118.205],
  ["M9", 208.580, 120.205],
  ["M9", 208.580, 122.205],
  ["M9", 208.580, 124.205],
  ["M9", 208.580, 126.205],
  ["M9", 214.580, 112.205],
  ["M9", 214.580, 114.205],
  ["M9", 214.580, 116.205],
  ["M9", 214.580, 118.205],
  ["M9", 214.580, 120.205],
  ["M9", 214.580, 122.205],
  ["M9", 214.580, 124.205],
  ["M9", 214.580, 126.205],
  ["M9", 220.580, 112.205],
  ["M9", 220.580, 114.205],
  ["M9", 220.580, 116.205],
  ["M9", 220.580, 118.205],
  ["M9", 220.580, 120.205],
  ["M9", 220.580, 122.205],
  ["M9", 220.580, 124.205],
  ["M9", 220.580, 126.205],
  ["M9", 208.580, 212.205],
  ["M9", 208.580, 214.205],
  ["M9", 208.580, 216.205],
  ["M9", 208.580, 218.205],
  ["M9", 208.580, 220.205],
  ["M9", 208.580, 222.205],
  ["M9", 208.580, 224.205],
  ["M9", 208.580, 226.205],
  ["M9", 214.580, 212.205],
  ["M9", 214.580, 214.205],
  ["M9", 214.580, 216.205],
  ["M9", 214.580, 218.205],
  ["M9", 214.580, 220.205],
  ["M9", 214.580, 222.205],
  ["M9", 214.580, 224.205],
  ["M9", 214.580, 226.205],
  ["M9", 220.580, 212.205],
  ["M9", 220.580, 214.205],
  ["M9", 220.580, 216.205],
  ["M9", 220.580, 218.205],
  ["M9", 220.580, 220.205],
  ["M9", 220.580, 222.205],
  ["M9", 220.580, 224.205],
  ["M9", 220.580, 226.205],
  ["M9", 211.580, 212.205],
  ["M9", 211.580, 214.205],
  ["M9", 211.580, 216.205],
  ["M9", 211.580, 218.205],
  ["M9", 211.580, 220.205],
  ["M9", 211.580, 222.205],
  ["M9", 211.580, 224.205],
  ["M9", 211.580, 226.205],
  ["M9", 217.580, 212.205],
  ["M9", 217.580, 214.205],
  ["M9", 217.580, 216.205],
  ["M9", 217.580, 218.205],
  ["M9", 217.580, 220.205],
  ["M9", 217.580, 222.205],
  ["M9", 217.580, 224.205],
  ["M9", 217.580, 226.205],
  ["M9", 223.580, 212.205],
  ["M9", 223.580, 214.205],
  ["M9", 223.580, 216.205],
  ["M9", 223.580, 218.205],
  ["M9", 223.580, 220.205],
  ["M9", 223.580, 222.205],
  ["M9", 223.580, 224.205],
  ["M9", 223.580, 226.205],
  ["M9", 259.580, 62.205],
  ["M9", 259.580, 64.205],
  ["M9", 259.580, 66.205],
  ["M9", 259.580, 68.205],
  ["M9", 259.580, 70.205],
  ["M9", 259.580, 72.205],
  ["M9", 259.580, 74.205],
  ["M9", 259.580, 76.205],
  ["M9", 265.580, 62.205],
  ["M9", 265.580, 64.205],
  ["M9", 265.580, 66.205],
  ["M9", 265.580, 68.205],
  ["M9", 265.580, 70.205],
  ["M9", 265.580, 72.205],
  ["M9", 265.580, 74.205],
  ["M9", 265.580, 76.205],
  ["M9", 271.580, 62.205],
  ["M9", 271.580, 64.205],
  ["M9", 271.580, 66.205],
  ["M9", 271.580, 68.205],
  ["M9", 271.580, 70.205],
  ["M9", 271.580, 72.205],
  ["M9", 271.580, 74.205],
  ["M9", 271.580, 76.205],
  ["M9", 262.580, 62.205],
  ["M9", 262.580, 64.205],
  ["M9", 262.580, 66.205],
  ["M9", 262.580, 68.205],
  ["M9", 262.580, 70.205],
  ["M9", 262.580, 72.205],
  ["M9", 262.580, 74.205],
  ["M9", 262.580, 76.205],
  ["M9", 268.580, 62.205],
  ["M9", 268.580, 64.205],
  ["M9", 268.580, 66.205],
  ["M9", 268.580, 68.205],
  ["M9", 268.580, 70.205],
  ["M9", 268.580, 72.205],
  ["M9", 268.580, 74.205],
  ["M9", 268.580, 76.205],
  ["M9", 259.580, 162.205],
  ["M9", 259.580, 164.205],
  ["M9", 259.580, 166.205],
  ["M9", 259.580, 168.205],
  ["M9", 259.580, 170.205],
  ["M9", 259.580, 172.205],
  ["M9", 259.580, 174.205],
  ["M9", 259.580, 176.205],
  ["M9", 265.580, 162.205],
  ["M9", 265.580, 164.205],
  ["M9", 265.580, 166.205],
  ["M9", 265.580, 168.205],
  ["M9", 265.580, 170.205],
  ["M9", 265.580, 172.205],
  ["M9", 265.580, 174.205],
  ["M9", 265.580, 176.205],
  ["M9", 271.580, 162.205],
  ["M9", 271.580, 164.205],
  ["M9", 271.580, 166.205],
  ["M9", 271.580, 168.205],
  ["M9", 271.580, 170.205],
  ["M9", 271.580, 172.205],
  ["M9", 271.580, 174.205],
  ["M9", 271.580, 176.205],
  ["M9", 262.580, 162.205],
  ["M9", 262.580, 164.205],
  ["M9", 262.580, 166.205],
  ["M9", 262.580, 168.205],
  ["M9", 262.580, 170.205],
  ["M9", 262.580, 172.205],
  ["M9", 262.580, 174.205],
  ["M9", 262.580, 176.205],
  ["M9", 268.580, 162.205],
  ["M9", 268.580, 164.205],
  ["M9", 268.580, 166.205],
  ["M9", 268.580, 168.205],
  ["M9", 268.580, 170.205],
  ["M9", 268.580, 172.205],
  ["M9", 268.580, 174.205],
  ["M9", 268.580, 176.205],
  ["M9", 313.580, 12.205],
  ["M9", 313.580, 14.205],
  ["M9", 313.580, 16.205],
  ["M9", 313.580, 18.205],
  ["M9", 313.580, 20.205],
  ["M9", 313.580, 22.205],
  ["M9", 313.580, 24.205],
  ["M9", 313.580, 26.205],
  ["M9", 319.580, 12.205],
  ["M9", 319.580, 14.205],
  ["M9", 319.580, 16.205],
  ["M9", 319.580, 18.205],
  ["M9", 319.580, 20.205],
  ["M9", 319.580, 22.205],
  ["M9", 319.580, 24.205],
  ["M9", 319.580, 26.205],
  ["M9", 310.580, 12.205],
  ["M9", 310.580, 14.205],
  ["M9", 310.580, 16.205],
  ["M9", 310.580, 18.205],
  ["M9", 310.580, 20.205],
  ["M9", 310.580, 22.205],
  ["M9", 310.580, 24.205],
  ["M9", 310.580, 26.205],
  ["M9", 316.580, 12.205],
  ["M9", 316.580, 14.205],
  ["M9", 316.580, 16.205],
  ["M9", 316.580, 18.205],
  ["M9", 316.580, 20.205],
  ["M9", 316.580, 22.205],
  ["M9", 316.580, 24.205],
  ["M9", 316.580, 26.205],
  ["M9", 322.580, 12.205],
  ["M9", 322.580, 14.205],
  ["M9", 322.580, 16.205],
  ["M9", 322.580, 18.205],
  ["M9", 322.580, 20.205],
  ["M9", 322.580, 22.205],
  ["M9", 322.580, 24.205],
  ["M9", 322.580, 26.205],
  ["M9", 313.580, 112.205],
  ["M9", 313.580, 114.205],
  ["M9", 313.580, 116.205],
  ["M9", 313.580, 118.205],
  ["M9", 313.580, 120.205],
  ["M9", 313.580, 122.205],
  ["M9", 313.580, 124.205],
  ["M9", 313.580, 126.205],
  ["M9", 319.580, 112.205],
  ["M9", 319.580, 114.205],
  ["M9", 319.580, 116.205],
  ["M9", 319.580, 118.205],
  ["M9", 319.580, 120.205],
  ["M9", 319.580, 122.205],
  ["M9", 319.580, 124.205],
  ["M9", 319.580, 126.205],
  ["M9", 310.580, 112.205],
  ["M9", 310.580, 114.205],
  ["M9", 310.580, 116.205],
  ["M9", 310.580, 118.205],
  ["M9", 310.580, 120.205],
  ["M9", 310.580, 122.205],
  ["M9", 310.580, 124.205],
  ["M9", 310.580, 126.205],
  ["M9", 316.580, 112.205],
  ["M9", 316.580, 114.205],
  ["M9", 316.580, 116.205],
  ["M9", 316.580, 118.205],
  ["M9", 316.580, 120.205],
  ["M9", 316.580, 122.205],
  ["M9", 316.580, 124.205],
  ["M9", 316.580, 126.205],
  ["M9", 322.580, 112.205],
  ["M9", 322.580, 114.205],
  ["M9", 322.580, 116.205],
  ["M9", 322.580, 118.205],
  ["M9", 322.580, 120.205],
  ["M9", 322.580, 122.205],
  ["M9", 322.580, 124.205],
  ["M9", 322.580, 126.205],
  ["M9", 310.580, 212.205],
  ["M9", 310.580, 214.205],
  ["M9", 310.580, 216.205],
  ["M9", 310.580, 218.205],
  ["M9", 310.580, 220.205],
  ["M9", 310.580, 222.205],
  ["M9", 310.580, 224.205],
  ["M9", 310.580, 226.205],
  ["M9", 316.580, 212.205],
  ["M9", 316.580, 214.205],
  ["M9", 316.580, 216.205],
  ["M9", 316.580, 218.205],
  ["M9", 316.580, 220.205],
  ["M9", 316.580, 222.205],
  ["M9", 316.580, 224.205],
  ["M9", 316.580, 226.205],
  ["M9", 322.580, 212.205],
  ["M9", 322.580, 214.205],
  ["M9", 322.580, 216.205],
  ["M9", 322.580, 218.205],
  ["M9", 322.580, 220.205],
  ["M9", 322.580, 222.205],
  ["M9", 322.580, 224.205],
  ["M9", 322.580, 226.205],
  ["M9", 313.580, 212.205],
  ["M9", 313.580, 214.205],
  ["M9", 313.580, 216.205],
  ["M9", 313.580, 218.205],
  ["M9", 313.580, 220.205],
  ["M9", 313.580, 222.205],
  ["M9", 313.580, 224.205],
  ["M9", 313.580, 226.205],
  ["M9", 319.580, 212.205],
  ["M9", 319.580, 214.205],
  ["M9", 319.580, 216.205],
  ["M9", 319.580, 218.205],
  ["M9", 319.580, 220.205],
  ["M9", 319.580, 222.205],
  ["M9", 319.580, 224.205],
  ["M9", 319.580, 226.205],
  ["M9", 361.580, 62.205],
  ["M9", 361.580, 64.205],
  ["M9", 361.580, 66.205],
  ["M9", 361.580, 68.205],
  ["M9", 361.580, 70.205],
  ["M9", 361.580, 72.205],
  ["M9", 361.580, 74.205],
  ["M9", 361.580, 76.205],
  ["M9", 367.580, 62.205],
  ["M9", 367.580, 64.205],
  ["M9", 367.580, 66.205],
  ["M9", 367.580, 68.205],
  ["M9", 367.580, 70.205],
  ["M9", 367.580, 72.205],
  ["M9", 367.580, 74.205],
  ["M9", 367.580, 76.205],
  ["M9", 373.580, 62.205],
  ["M9", 373.580, 64.205],
  ["M9", 373.580, 66.205],
  ["M9", 373.580, 68.205],
  ["M9", 373.580, 70.205],
  ["M9", 373.580, 72.205],
  ["M9", 373.580, 74.205],
  ["M9", 373.580, 76.205],
  ["M9", 358.580, 62.205],
  ["M9", 358.580, 64.205],
  ["M9", 358.580, 66.205],
  ["M9", 358.580, 68.205],
  ["M9", 358.580, 70.205],
  ["M9", 358.580, 72.205],
  ["M9", 358.580, 74.205],
  ["M9", 358.580, 76.205],
  ["M9", 364.580, 62.205],
  ["M9", 364.580, 64.205],
  ["M9", 364.580, 66.205],
  ["M9", 364.580, 68.205],
  ["M9", 364.580, 70.205],
  ["M9", 364.580, 72.205],
  ["M9", 364.580, 74.205],
  ["M9", 364.580, 76.205],
  ["M9", 370.580, 62.205],
  ["M9", 370.580, 64.205],
  ["M9", 370.580, 66.205],
  ["M9", 370.580, 68.205],
  ["M9", 370.580, 70.205],
  ["M9", 370.580, 72.205],
  ["M9", 370.580, 74.205],
  ["M9", 370.580, 76.205],
  ["M9", 361.580, 162.205],
  ["M9", 361.580, 164.205],
  ["M9", 361.580, 166.205],
  ["M9", 361.580, 168.205],
  ["M9", 361.580, 170.205],
  ["M9", 361.580, 172.205],
  ["M9", 361.580, 174.205],
  ["M9", 361.580, 176.205],
  ["M9", 367.580, 162.205],
  ["M9", 367.580, 164.205],
  ["M9", 367.580, 166.205],
  ["M9", 367.580, 168.205],
  ["M9", 367.580, 170.205],
  ["M9", 367.580, 172.205],
  ["M9", 367.580, 174.205],
  ["M9", 367.580, 176.205],
  ["M9", 373.580, 162.205],
  ["M9", 373.580, 164.205],
  ["M9", 373.580, 166.205],
  ["M9", 373.580, 168.205],
  ["M9", 373.580, 170.205],
  ["M9", 373.580, 172.205],
  ["M9", 373.580, 174.205],
  ["M9", 373.580, 176.205],
  ["M9", 358.580, 162.205],
  ["M9", 358.580, 164.205],
  ["M9", 358.580, 166.205],
  ["M9", 358.580, 168.205],
  ["M9", 358.580, 170.205],
  ["M9", 358.580, 172.205],
  ["M9", 358.580, 174.205],
  ["M9", 358.580, 176.205],
  ["M9", 364.580, 162.205],
  ["M9", 364.580, 164.205],
  ["M9", 364.580, 166.205],
  ["M9", 364.580, 168.205],
  ["M9", 364.580, 170.205],
  ["M9", 364.580, 172.205],
  ["M9", 364.580, 174.205],
  ["M9", 364.580, 176.205],
  ["M9", 370.580, 162.205],
  ["M9", 370.580, 164.205],
  ["M9", 370.580, 166.205],
  ["M9", 370.580, 168.205],
  ["M9", 370.580, 170.205],
  ["M9", 370.580, 172.205],
  ["M9", 370.580, 174.205],
  ["M9", 370.580, 176.205],
]
sources.VSS = [
  ["M9", 10.580, 62.205],
  ["M9", 10.580, 64.205],
  ["M9", 10.580, 66.205],
  ["M9", 10.580, 68.205],
  ["M9", 10.580, 70.205],
  ["M9", 10.580, 72.205],
  ["M9", 10.580, 74.205],
  ["M9", 10.580, 76.205],
  ["M9", 16.580, 62.205],
  ["M9", 16.580, 64.205],
  ["M9", 16.580, 66.205],
  ["M9", 16.580, 68.205],
  ["M9", 16.580, 70.205],
  ["M9", 16.580, 72.205],
  ["M9", 16.580, 74.205],
  ["M9", 16.580, 76.205],
  ["M9", 22.580, 62.205],
  ["M9", 22.580, 64.205],
  ["M9", 22.580, 66.205],
  ["M9", 22.580, 68.205],
  ["M9", 22.580, 70.205],
  ["M9", 22.580, 72.205],
  ["M9", 22.580, 74.205],
  ["M9", 22.580, 76.205],
  ["M9", 13.580, 62.205],
  ["M9", 13.580, 64.205],
  ["M9", 13.580, 66.205],
  ["M9", 13.580, 68.205],
  ["M9", 13.580, 70.205],
  ["M9", 13.580, 72.205],
  ["M9", 13.580, 74.205],
  ["M9", 13.580, 76.205],
  ["M9", 19.580, 62.205],
  ["M9", 19.580, 64.205],
  ["M9", 19.580, 66.205],
  ["M9", 19.580, 68.205],
  ["M9", 19.580, 70.205],
  ["M9", 19.580, 72.205],
  ["M9", 19.580, 74.205],
  ["M9", 19.580, 76.205],
  ["M9", 10.580, 162.205],
  ["M9", 10.580, 164.205],
  ["M9", 10.580, 166.205],
  ["M9", 10.580, 168.205],
  ["M9", 10.580, 170.205],
  ["M9", 10.580, 172.205],
  ["M9", 10.580, 174.205],
  ["M9", 10.580, 176.205],
  ["M9", 16.580, 162.205],
  ["M9", 16.580, 164.205],
  ["M9", 16.580, 166.205],
  ["M9", 16.580, 168.205],
  ["M9", 16.580, 170.205],
  ["M9", 16.580, 172.205],
  ["M9", 16.580, 174.205],
  ["M9", 16.580, 176.205],
  ["M9", 22.580, 162.205],
  ["M9", 22.580, 164.205],
  ["M9", 22.580, 166.205],
  ["M9", 22.580, 168.205],
  ["M9", 22.580, 170.205],
  ["M9", 22.580, 172.205],
  ["M9", 22.580, 174.205],
  ["M9", 22.580, 176.205],
  ["M9", 13.580, 162.205],
  ["M9", 13.580, 164.205],
  ["M9", 13.580, 166.205],
  ["M9", 13.580, 168.205],
  ["M9", 13.580, 170.205],
  ["M9", 13.580, 172.205],
  ["M9", 13.580, 174.205],
  ["M9", 13.580, 176.205],
  ["M9", 19.580, 162.205],
  ["M9", 19.580, 164.205],
  ["M9", 19.580, 166.205],
  ["M9", 19.580, 168.205],
  ["M9", 19.580, 170.205],
  ["M9", 19.580, 172.205],
  ["M9", 19.580, 174.205],
  ["M9", 19.580, 176.205],
  ["M9", 58.580, 12.205],
  ["M9", 58.580, 14.205],
  ["M9", 58.580, 16.205],
  ["M9", 58.580, 18.205],
  ["M9", 58.580, 20.205],
  ["M9", 58.580, 22.205],
  ["M9", 58.580, 24.205],
  ["M9", 58.580, 26.205],
  ["M9", 64.580, 12.205],
  ["M9", 64.580, 14.205],
  ["M9", 64.580, 16.205],
  ["M9", 64.580, 18.205],
  ["M9", 64.580, 20.205],
  ["M9", 64.580, 22.205],
  ["M9", 64.580, 24.205],
  ["M9", 64.580, 26.205],
  ["M9", 70.580, 12.205],
  ["M9", 70.580, 14.205],
  ["M9", 70.580, 16.205],
  ["M9", 70.580, 18.205],
  ["M9", 70.580, 20.205],
  ["M9", 70.580, 22.205],
  ["M9", 70.580, 24.205],
  ["M9", 70.580, 26.205],
  ["M9", 61.580, 12.205],
  ["M9", 61.580, 14.205],
  ["M9", 61.580, 16.205],
  ["M9", 61.580, 18.205],
  ["M9", 61.580, 20.205],
  ["M9", 61.580, 22.205],
  ["M9", 61.580, 24.205],
  ["M9", 61.580, 26.205],
  ["M9", 67.580, 12.205],
  ["M9", 67.580, 14.205],
  ["M9", 67.580, 16.205],
  ["M9", 67.580, 18.205],
  ["M9", 67.580, 20.205],
  ["M9", 67.580, 22.205],
  ["M9", 67.580, 24.205],
  ["M9", 67.580, 26.205],
  ["M9", 73.580, 12.205],
  ["M9", 73.580, 14.205],
  ["M9", 73.580, 16.205],
  ["M9", 73.580, 18.205],
  ["M9", 73.580, 20.205],
  ["M9", 73.580, 22.205],
  ["M9", 73.580, 24.205],
  ["M9", 73.580, 26.205],
  ["M9", 58.580, 112.205],
  ["M9", 58.580, 114.205],
  ["M9", 58.580, 116.205],
  ["M9", 58.580, 118.205],
  ["M9", 58.580, 120.205],
  ["M9", 58.580, 122.205],
  ["M9", 58.580, 124.205],
  ["M9", 58.580, 126.205],
  ["M9", 64.580, 112.205],
  ["M9", 64.580, 114.205],
  ["M9", 64.580, 116.205],
  ["M9", 64.580, 118.205],
  ["M9", 64.580, 120.205],
  ["M9", 64.580, 122.205],
  ["M9", 64.580, 124.205],
  ["M9", 64.580, 126.205],
  ["M9", 70.580, 112.205],
  ["M9", 70.580, 114.205],
  ["M9", 70.580, 116.205],
  ["M9", 70.580, 118.205],
  ["M9", 70.580, 120.205],
  ["M9", 70.580, 122.205],
  ["M9", 70.580, 124.205],
  ["M9", 70.580, 126.205],
  ["M9", 61.580, 112.205],
  ["M9", 61.580, 114.205],
  ["M9", 61.580, 116.205],
  ["M9", 61.580, 118.205],
  ["M9", 61.580, 120.205],
  ["M9", 61.580, 122.205],
  ["M9", 61.580, 124.205],
  ["M9", 61.580, 126.205],
  ["M9", 67.580, 112.205],
  ["M9", 67.580, 114.205],
  ["M9", 67.580, 116.205],
  ["M9", 67.580, 118.205],
  ["M9", 67.580, 120.205],
  ["M9", 67.580, 122.205],
  ["M9", 67.580, 124.205],
  ["M9", 67.580, 126.205],
  ["M9", 73.580, 112.205],
  ["M9", 73.580, 114.205],
  ["M9", 73.580, 116.205],
  ["M9", 73.580, 118.205],
  ["M9", 73.580, 120.205],
  ["M9", 73.580, 122.205],
  ["M9", 73.580, 124.205],
  ["M9", 73.580, 126.205],
  ["M9", 61.580, 212.205],
  ["M9", 61.580, 214.205],
  ["M9", 61.580, 216.205],
  ["M9", 61.580, 218.205],
  ["M9", 61.580, 220.205],
  ["M9", 61.580, 222.205],
  ["M9", 61.580, 224.205],
  ["M9", 61.580, 226.205],
  ["M9", 67.580, 212.205],
  ["M9", 67.580, 214.205],
  ["M9", 67.580, 216.205],
  ["M9", 67.580, 218.205],
  ["M9", 67.580, 220.205],
  ["M9", 67.580, 222.205],
  ["M9", 67.580, 224.205],
  ["M9", 67.580, 226.205],
  ["M9", 73.580, 212.205],
  ["M9", 73.580, 214.205],
  ["M9", 73.580, 216.205],
  ["M9", 73.580, 218.205],
  ["M9", 73.580, 220.205],
  ["M9", 73.580, 222.205],
  ["M9", 73.580, 224.205],
  ["M9", 73.580, 226.205],
  ["M9", 58.580, 212.205],
  ["M9", 58.580, 214.205],
  ["M9", 58.580, 216.205],
  ["M9", 58.580, 218.205],
  ["M9", 58.580, 220.205],
  ["M9", 58.580, 222.205],
  ["M9", 58.580, 224.205],
  ["M9", 58.580, 226.205],
  ["M9", 64.580, 212.205],
  ["M9", 64.580, 214.205],
  ["M9", 64.580, 216.205],
  ["M9", 64.580, 218.205],
  ["M9", 64.580, 220.205],
  ["M9", 64.580, 222.205],
  ["M9", 64.580, 224.205],
  ["M9", 64.580, 226.205],
  ["M9", 70.580, 212.205],
  ["M9", 70.580, 214.205],
  ["M9", 70.580, 216.205],
  ["M9", 70.580, 218.205],
  ["M9", 70.580, 220.205],
  ["M9", 70.580, 222.205],
  ["M9", 70.580, 224.205],
  ["M9", 70.580, 226.205],
  ["M9", 112.580, 62.205],
  ["M9", 112.580, 64.205],
  ["M9", 112.580, 66.205],
  ["M9", 112.580, 68.205],
  ["M9", 112.580, 70.205],
  ["M9", 112.580, 72.205],
  ["M9", 112.580, 74.205],
  ["M9", 112.580, 76.205],
  ["M9", 118.580, 62.205],
  ["M9", 118.580, 64.205],
  ["M9", 118.580, 66.205],
  ["M9", 118.580, 68.205],
  ["M9", 118.580, 70.205],
  ["M9", 118.580, 72.205],
  ["M9", 118.580, 74.205],
  ["M9", 118.580, 76.205],
  ["M9", 109.580, 62.205],
  ["M9", 109.580, 64.205],
  ["M9", 109.580, 66.205],
  ["M9", 109.580, 68.205],
  ["M9", 109.580, 70.205],
  ["M9", 109.580, 72.205],
  ["M9", 109.580, 74.205],
  ["M9", 109.580, 76.205],
  ["M9", 115.580, 62.205],
  ["M9", 115.580, 64.205],
  ["M9", 115.580, 66.205],
  ["M9", 115.580, 68.205],
  ["M9", 115.580, 70.205],
  ["M9", 115.580, 72.205],
  ["M9", 115.580, 74.205],
  ["M9", 115.580, 76.205],
  ["M9", 121.580, 62.205],
  ["M9", 121.580, 64.205],
  ["M9", 121.580, 66.205],
  ["M9", 121.580, 68.205],
  ["M9", 121.580, 70.205],
  ["M9", 121.580, 72.205],
  ["M9", 121.580, 74.205],
  ["M9", 121.580, 76.205],
  ["M9", 112.580, 162.205],
  ["M9", 112.580, 164.205],
  ["M9", 112.580, 166.205],
  ["M9", 112.580, 168.205],
  ["M9", 112.580, 170.205],
  ["M9", 112.580, 172.205],
  ["M9", 112.580, 174.205],
  ["M9", 112.580, 176.205],
  ["M9", 118.580, 162.205],
  ["M9", 118.580, 164.205],
  ["M9", 118.580, 166.205],
  ["M9", 118.580, 168.205],
  ["M9", 118.580, 170.205],
  ["M9", 118.580, 172.205],
  ["M9", 118.580, 174.205],
  ["M9", 118.580, 176.205],
  ["M9", 109.580, 162.205],
  ["M9", 109.580, 164.205],
  ["M9", 109.580, 166.205],
  ["M9", 109.580, 168.205],
  ["M9", 109.580, 170.205],
  ["M9", 109.580, 172.205],
  ["M9", 109.580, 174.205],
  ["M9", 109.580, 176.205],
  ["M9", 115.580, 162.205],
  ["M9", 115.580, 164.205],
  ["M9", 115.580, 166.205],
  ["M9", 115.580, 168.205],
  ["M9", 115.580, 170.205],
  ["M9", 115.580, 172.205],
  ["M9", 115.580, 174.205],
  ["M9", 115.580, 176.205],
  ["M9", 121.580, 162.205],
  ["M9", 121.580, 164.205],
  ["M9", 121.580, 166.205],
  ["M9", 121.580, 168.205],
  ["M9", 121.580, 170.205],
  ["M9", 121.580, 172.205],
  ["M9", 121.580, 174.205],
  ["M9", 121.580, 176.205],
  ["M9", 160.580, 12.205],
  ["M9", 160.580, 14.205],
  ["M9", 160.580, 16.205],
  ["M9", 160.580, 18.205],
  ["M9", 160.580, 20.205],
  ["M9", 160.580, 22.205],
  ["M9", 160.580, 24.205],
  ["M9", 160.580, 26.205],
  ["M9", 166.580, 12.205],
  ["M9", 166.580, 14.205],
  ["M9", 166.580, 16.205],
  ["M9", 166.580, 18.205],
  ["M9", 166.580, 20.205],
  ["M9", 166.580, 22.205],
  ["M9", 166.580, 24.205],
  ["M9", 166.580, 26.205],
  ["M9", 172.580, 12.205],
  ["M9", 172.580, 14.205],
  ["M9", 172.580, 16.205],
  ["M9", 172.580, 18.205],
  ["M9", 172.580, 20.205],
  ["M9", 172.580, 22.205],
  ["M9", 172.580, 24.205],
  ["M9", 172.580, 26.205],
  ["M9", 163.580, 12.205],
  ["M9", 163.580, 14.205],
  ["M9", 163.580, 16.205],
  ["M9", 163.580, 18.205],
  ["M9", 163.580, 20.205],
  ["M9", 163.580, 22.205],
  ["M9", 163.580, 24.205],
  ["M9", 163.580, 26.205],
  ["M9", 169.580, 12.205],
  ["M9", 169.580, 14.205],
  ["M9", 169.580, 16.205],
  ["M9", 169.580, 18.205],
  ["M9", 169.580, 20.205],
  ["M9", 169.580, 22.205],
  ["M9", 169.580, 24.205],
  ["M9", 169.580, 26.205],
  ["M9", 160.580, 112.205],
  ["M9", 160.580, 114.205],
  ["M9", 160.580, 116.205],
  ["M9", 160.580, 118.205],
  ["M9", 160.580, 120.205],
  ["M9", 160.580, 122.205],
  ["M9", 160.580, 124.205],
  ["M9", 160.580, 126.205],
  ["M9", 166.580, 112.205],
  ["M9", 166.580, 114.205],
  ["M9", 166.580, 116.205],
  ["M9", 166.580, 118.205],
  ["M9", 166.580, 120.205],
  ["M9", 166.580, 122.205],
  ["M9", 166.580, 124.205],
  ["M9", 166.580, 126.205],
  ["M9", 172.580, 112.205],
  ["M9", 172.580, 114.205],
  ["M9", 172.580, 116.205],
  ["M9", 172.580, 118.205],
  ["M9", 172.580, 120.205],
  ["M9", 172.580, 122.205],
  ["M9", 172.580, 124.205],
  ["M9", 172.580, 126.205],
  ["M9", 163.580, 112.205],
  ["M9", 163.580, 114.205],
  ["M9", 163.580, 116.205],
  ["M9", 163.580, 118.205],
  ["M9", 163.580, 120.205],
  ["M9", 163.580, 122.205],
  ["M9", 163.580, 124.205],
  ["M9", 163.580, 126.205],
  ["M9", 169.580, 112.205],
  ["M9", 169.580, 114.205],
  ["M9", 169.580, 116.205],
  ["M9", 169.580, 118.205],
  ["M9", 169.580, 120.205],
  ["M9", 169.580, 122.205],
  ["M9", 169.580, 124.205],
  ["M9", 169.580, 126.205],
  ["M9", 163.580, 212.205],
  ["M9", 163.580, 214.205],
  ["M9", 163.580, 216.205],
  ["M9", 163.580, 218.205],
  ["M9", 163.580, 220.205],
  ["M9", 163.580, 222.205],
  ["M9", 163.580, 224.205],
  ["M9", 163.580, 226.205],
  ["M9", 169.580, 212.205],
  ["M9", 169.580, 214.205],
  ["M9", 169.580, 216.205],
  ["M9", 169.580, 218.205],
  ["M9", 169.580, 220.205],
  ["M9", 169.580, 222.205],
  ["M9", 169.580, 224.205],
  ["M9", 169.580, 226.205],
  ["M9", 160.580, 212.205],
  ["M9", 160.580, 214.205],
  ["M9", 160.580, 216.205],
  ["M9", 160.580, 218.205],
  ["M9", 160.580, 220.205],
  ["M9", 160.580, 222.205],
  ["M9", 160.580, 224.205],
  ["M9", 160.580, 226.205],
  ["M9", 166.580, 212.205],
  ["M9", 166.580, 214.205],
  ["M9", 166.580, 216.205],
  ["M9", 166.580, 218.205],
  ["M9", 166.580, 220.205],
  ["M9", 166.580, 222.205],
  ["M9", 166.580, 224.205],
  ["M9", 166.580, 226.205],
  ["M9", 172.580, 212.205],
  ["M9", 172.580, 214.205],
  ["M9", 172.580, 216.205],
  ["M9", 172.580, 218.205],
  ["M9", 172.580, 220.205],
  ["M9", 172.580, 222.205],
  ["M9", 172.580, 224.205],
  ["M9", 172.580, 226.205],
  ["M9", 208.580, 62.205],
  ["M9", 208.580, 64.205],
  ["M9", 208.580, 66.205],
  ["M9", 208.580, 68.205],
  ["M9", 208.580, 70.205],
  ["M9", 208.580, 72.205],
  ["M9", 208.580, 74.205],
  ["M9", 208.580, 76.205],
  ["M9", 214.580, 62.205],
  ["M9", 214.580, 64.205],
  ["M9", 214.580, 66.205],
  ["M9", 214.580, 68.205],
  ["M9", 214.580, 70.205],
  ["M9", 214.580, 72.205],
  ["M9", 214.580, 74.205],
  ["M9", 214.580, 76.205],
  ["M9", 220.580, 62.205],
  ["M9", 220.580, 64.205],
  ["M9", 220.580, 66.205],
  ["M9", 220.580, 68.205],
  ["M9", 220.580, 70.205],
  ["M9", 220.580, 72.205],
  ["M9", 220.580, 74.205],
  ["M9", 220.580, 76.205],
  ["M9", 211.580, 62.205],
  ["M9", 211.580, 64.205],
  ["M9", 211.580, 66.205],
  ["M9", 211.580, 68.205],
  ["M9", 211.580, 70.205],
  ["M9", 211.580, 72.205],
  ["M9", 211.580, 74.205],
  ["M9", 211.580, 76.205],
  ["M9", 217.580, 62.205],
  ["M9", 217.580, 64.205],
  ["M9", 217.580, 66.205],
  ["M9", 217.580, 68.205],
  ["M9", 217.580, 70.205],
  ["M9", 217.580, 72.205],
  ["M9", 217.580, 74.205],
  ["M9", 217.580, 76.205],
  ["M9", 223.580, 62.205],
  ["M9", 223.580, 64.205],
  ["M9", 223.580, 66.205],
  ["M9", 223.580, 68.205],
  ["M9", 223.580, 70.205],
  ["M9", 223.580, 72.205],
  ["M9", 223.580, 74.205],
  ["M9", 223.580, 76.205],
  ["M9", 208.580, 162.205],
  ["M9", 208.580, 164.205],
  ["M9", 208.580, 166.205],
  ["M9", 208.580, 168.205],
  ["M9", 208.580, 170.205],
  ["M9", 208.580, 172.205],
  ["M9", 208.580, 174.205],
  ["M9", 208.580, 176.205],
  ["M9", 214.580, 162.205],
  ["M9", 214.580, 164.205],
  ["M9", 214.580, 166.205],
  ["M9", 214.580, 168.205],
  ["M9", 214.580, 170.205],
  ["M9", 214.580, 172.205],
  ["M9", 214.580, 174.205],
  ["M9", 214.580, 176.205],
  ["M9", 220.580, 162.205],
  ["M9", 220.580, 164.205],
  ["M9", 220.580, 166.205],
  ["M9", 220.580, 168.205],
  ["M9", 220.580, 170.205],
  ["M9", 220.580, 172.205],
  ["M9", 220.580, 174.205],
  ["M9", 220.580, 176.205],
  ["M9", 211.580, 162.205],
  ["M9", 211.580, 164.205],
  ["M9", 211.580, 166.205],
  ["M9", 211.580, 168.205],
  ["M9", 211.580, 170.205],
  ["M9", 211.580, 172.205],
  ["M9", 211.580, 174.205],
  ["M9", 211.580, 176.205],
  ["M9", 217.580, 162.205],
  ["M9", 217.580, 164.205],
  ["M9", 217.580, 166.205],
  ["M9", 217.580, 168.205],
  ["M9", 217.580, 170.205],
  ["M9", 217.580, 172.205],
  ["M9", 217.580, 174.205],
  ["M9", 217.580, 176.205],
  ["M9", 223.580, 162.205],
  ["M9", 223.580, 164.205],
  ["M9", 223.580, 166.205],
  ["M9", 223.580, 168.205],
  ["M9", 223.580, 170.205],
  ["M9", 223.580, 172.205],
  ["M9", 223.580, 174.205],
  ["M9", 223.580, 176.205],
  ["M9", 262.580, 12.205],
  ["M9", 262.580, 14.205],
  ["M9", 262.580, 16.205],
  ["M9", 262.580, 18.205],
  ["M9", 262.580, 20.205],
  ["M9", 262.580, 22.205],
  ["M9", 262.580, 24.205],
  ["M9", 262.580, 26.205],
  ["M9", 268.580, 12.205],
  ["M9", 268.580, 14.205],
  ["M9", 268.580, 16.205],
  ["M9", 268.580, 18.205],
  ["M9", 268.580, 20.205],
  ["M9", 268.580, 22.205],
  ["M9", 268.580, 24.205],
  ["M9", 268.580, 26.205],
  ["M9", 259.580, 12.205],
  ["M9", 259.580, 14.205],
  ["M9", 259.580, 16.205],
  ["M9", 259.580, 18.205],
  ["M9", 259.580, 20.205],
  ["M9", 259.580, 22.205],
  ["M9", 259.580, 24.205],
  ["M9", 259.580, 26.205],
  ["M9", 265.580, 12.205],
  ["M9", 265.580, 14.205],
  ["M9", 265.580, 16.205],
  ["M9", 265.580, 18.205],
  ["M9", 265.580, 20.205],
  ["M9", 265.580, 22.205],
  ["M9", 265.580, 24.205],
  ["M9", 265.580, 26.205],
  ["M9", 271.580, 12.205],
  ["M9", 271.580, 14.205],
  ["M9", 271.580, 16.205],
  ["M9", 271.580, 18.205],
  ["M9", 271.580, 20.205],
  ["M9", 271.580, 22.205],
  ["M9", 271.580, 24.205],
  ["M9", 271.580, 26.205],
  ["M9", 262.580, 112.205],
  ["M9", 262.580, 114.205],
  ["M9", 262.580, 116.205],
  ["M9", 262.580, 118.205],
  ["M9", 262.580, 120.205],
  ["M9", 262.580, 122.205],
  ["M9", 262.580, 124.205],
  ["M9", 262.580, 126.205],
  ["M9", 268.580, 112.205],
  ["M9", 268.580, 114.205],
  ["M9", 268.580, 116.205],
  ["M9", 268.580, 118.205],
  ["M9", 268.580, 120.205],
  ["M9", 268.580, 122.205],
  ["M9", 268.580, 124.205],
  ["M9", 268.580, 126.205],
  ["M9", 259.580, 112.205],
  ["M9", 259.580, 114.205],
  ["M9", 259.580, 116.205],
  ["M9", 259.580, 118.205],
  ["M9", 259.580, 120.205],
  ["M9", 259.580, 122.205],
  ["M9", 259.580, 124.205],
  ["M9", 259.580, 126.205],
  ["M9", 265.580, 112.205],
  ["M9", 265.580, 114.205],
  ["M9", 265.580, 116.205],
  ["M9", 265.580, 118.205],
  ["M9", 265.580, 120.205],
  ["M9", 265.580, 122.205],
  ["M9", 265.580, 124.205],
  ["M9", 265.580, 126.205],
  ["M9", 271.580, 112.205],
  ["M9", 271.580, 114.205],
  ["M9", 271.580, 116.205],
  ["M9", 271.580, 118.205],
  ["M9", 271.580, 120.205],
  ["M9", 271.580, 122.205],
  ["M9", 271.580, 124.205],
  ["M9", 271.580, 126.205],
  ["M9", 259.580, 212.205],
  ["M9", 259.580, 214.205],
  ["M9", 259.580, 216.205],
  ["M9", 259.580, 218.205],
  ["M9", 259.580, 220.205],
  ["M9", 259.580, 222.205],
  ["M9", 259.580, 224.205],
  ["M9", 259.580, 226.205],
  ["M9", 265.580, 212.205],
  ["M9", 265.580, 214.205],
  ["M9", 265.580, 216.205],
  ["M9", 265.580, 218.205],
  ["M9", 265.580, 220.205],
  ["M9", 265.580, 222.205],
  ["M9", 265.580, 224.205],
  ["M9", 265.580, 226.205],
  ["M9", 271.580, 212.205],
  ["M9", 271.580, 214.205],
  ["M9", 271.580, 216.205],
  ["M9", 271.580, 218.205],
  ["M9", 271.580, 220.205],
  ["M9", 271.580, 222.205],
  ["M9", 271.580, 224.205],
  ["M9", 271.580, 226.205],
  ["M9", 262.580, 212.205],
  ["M9", 262.580, 214.205],
  ["M9", 262.580, 216.205],
  ["M9", 262.580, 218.205],
  ["M9", 262.580, 220.205],
  ["M9", 262.580, 222.205],
  ["M9", 262.580, 224.205],
  ["M9", 262.580, 226.205],
  ["M9", 268.580, 212.205],
  ["M9", 268.580, 214.205],
  ["M9", 268.580, 216.205],
  ["M9", 268.580, 218.205],
  ["M9", 268.580, 220.205],
  ["M9", 268.580, 222.205],
  ["M9", 268.580, 224.205],
  ["M9", 268.580, 226.205],
  ["M9", 310.580, 62.205],
  ["M9", 310.580, 64.205],
  ["M9", 310.580, 66.205],
  ["M9", 310.580, 68.205],
  ["M9", 310.580, 70.205],
  ["M9", 310.580, 72.205],
  ["M9", 310.580, 74.205],
  ["M9", 310.580, 76.205],
  ["M9", 316.580, 62.205],
  ["M9", 316.580, 64.205],
  ["M9", 316.580, 66.205],
  ["M9", 316.580, 68.205],
  ["M9", 316.580, 70.205],
  ["M9", 316.580, 72.205],
  ["M9", 316.580, 74.205],
  ["M9", 316.580, 76.205],
  ["M9", 322.580, 62.205],
  ["M9", 322.580, 64.205],
  ["M9", 322.580, 66.205],
  ["M9", 322.580, 68.205],
  ["M9", 322.580, 70.205],
  ["M9", 322.580, 72.205],
  ["M9", 322.580, 74.205],
  ["M9", 322.580, 76.205],
  ["M9", 313.580, 62.205],
  ["M9", 313.580, 64.205],
  ["M9", 313.580, 66.205],
  ["M9", 313.580, 68.205],
  ["M9", 313.580, 70.205],
  ["M9", 313.580, 72.205],
  ["M9", 313.580, 74.205],
  ["M9", 313.580, 76.205],
  ["M9", 319.580, 62.205],
  ["M9", 319.580, 64.205],
  ["M9", 319.580, 66.205],
  ["M9", 319.580, 68.205],
  ["M9", 319.580, 70.205],
  ["M9", 319.580, 72.205],
  ["M9", 319.580, 74.205],
  ["M9", 319.580, 76.205],
  ["M9", 310.580, 162.205],
  ["M9", 310.580, 164.205],
  ["M9", 310.580, 166.205],
  ["M9", 310.580, 168.205],
  ["M9", 310.580, 170.205],
  ["M9", 310.580, 172.205],
  ["M9", 310.580, 174.205],
  ["M9", 310.580, 176.205],
  ["M9", 316.580, 162.205],
  ["M9", 316.580, 164.205],
  ["M9", 316.580, 166.205],
  ["M9", 316.580, 168.205],
  ["M9", 316.580, 170.205],
  ["M9", 316.580, 172.205],
  ["M9", 316.580, 174.205],
  ["M9", 316.580, 176.205],
  ["M9", 322.580, 162.205],
  ["M9", 322.580, 164.205],
  ["M9", 322.580, 166.205],
  ["M9", 322.580, 168.205],
  ["M9", 322.580, 170.205],
  ["M9", 322.580, 172.205],
  ["M9", 322.580, 174.205],
  ["M9", 322.580, 176.205],
  ["M9", 313.580, 162.205],
  ["M9", 313.580, 164.205],
  ["M9", 313.580, 166.205],
  ["M9", 313.580, 168.205],
  ["M9", 313.580, 170.205],
  ["M9", 313.580, 172.205],
  ["M9", 313.580, 174.205],
  ["M9", 313.580, 176.205],
  ["M9", 319.580, 162.205],
  ["M9", 319.580, 164.205],
  ["M9", 319.580, 166.205],
  ["M9", 319.580, 168.205],
  ["M9", 319.580, 170.205],
  ["M9", 319.580, 172.205],
  ["M9", 319.580, 174.205],
  ["M9", 319.580, 176.205],
  ["M9", 358.580, 12.205],
  ["M9", 358.580, 14.205],
  ["M9", 358.580, 16.205],
  ["M9", 358.580, 18.205],
  ["M9", 358.580, 20.205],
  ["M9", 358.580, 22.205],
  ["M9", 358.580, 24.205],
  ["M9", 358.580, 26.205],
  ["M9", 364.580, 12.205],
  ["M9", 364.580, 14.205],
  ["M9", 364.580, 16.205],
  ["M9", 364.580, 18.205],
  ["M9", 364.580, 20.205],
  ["M9", 364.580, 22.205],
  ["M9", 364.580, 24.205],
  ["M9", 364.580, 26.205],
  ["M9", 370.580, 12.205],
  ["M9", 370.580, 14.205],
  ["M9", 370.580, 16.205],
  ["M9", 370.580, 18.205],
  ["M9", 370.580, 20.205],
  ["M9", 370.580, 22.205],
  ["M9", 370.580, 24.205],
  ["M9", 370.580, 26.205],
  ["M9", 361.580, 12.205],
  ["M9", 361.580, 14.205],
  ["M9", 361.580, 16.205],
  ["M9", 361.580, 18.205],
  ["M9", 361.580, 20.205],
  ["M9", 361.580, 22.205],
  ["M9", 361.580, 24.205],
  ["M9", 361.580, 26.205],
  ["M9", 367.580, 12.205],
  ["M9", 367.580, 14.205],
  ["M9", 367.580, 16.205],
  ["M9", 367.580, 18.205],
  ["M9", 367.580, 20.205],
  ["M9", 367.580, 22.205],
  ["M9", 367.580, 24.205],
  ["M9", 367.580, 26.205],
  ["M9", 373.580, 12.205],
  ["M9", 373.580, 14.205],
  ["M9", 373.580, 16.205],
  ["M9", 373.580, 18.205],
  ["M9", 373.580, 20.205],
  ["M9", 373.580, 22.205],
  ["M9", 373.580, 24.205],
  ["M9", 373.580, 26.205],
  ["M9", 358.580, 112.205],
  ["M9", 358.580, 114.205],
  ["M9", 358.580, 116.205],
  ["M9", 358.580, 118.205],
  ["M9", 358.580, 120.205],
  ["M9", 358.580, 122.205],
  ["M9", 358.580, 124.205],
  ["M9", 358.580, 126.205],
  ["M9", 364.580, 112.205],
  ["M9", 364.580, 114.205],
  ["M9", 364.580, 116.205],
  ["M9", 364.580, 118.205],
  ["M9", 364.580, 120.205],
  ["M9", 364.580, 122.205],
  ["M9", 364.580, 124.205],
  ["M9", 364.580, 126.205],
  ["M9", 370.580, 112.205],
  ["M9", 370.580, 114.205],
  ["M9", 370.580, 116.205],
  ["M9", 370.580, 118.205],
  ["M9", 370.580, 120.205],
  ["M9", 370.580, 122.205],
  ["M9", 370.580, 124.205],
  ["M9", 370.580, 126.205],
  ["M9", 361.580, 112.205],
  ["M9", 361.580, 114.205],
  ["M9", 361.580, 116.205],
  ["M9", 361.580, 118.205],
  ["M9", 361.580, 120.205],
  ["M9", 361.580, 122.205],
  ["M9", 361.580, 124.205],
  ["M9", 361.580, 126.205],
  ["M9", 367.580, 112.205],
  ["M9", 367.580, 114.205],
  ["M9", 367.580, 116.205],
  ["M9", 367.580, 118.205],
  ["M9", 367.580, 120.205],
  ["M9", 367.580, 122.205],
  ["M9", 367.580, 124.205],
  ["M9", 367.580, 126.205],
  ["M9", 373.580, 112.205],
  ["M9", 373.580, 114.205],
  ["M9", 373.580, 116.205],
  ["M9", 373.580, 118.205],
  ["M9", 373.580, 120.205],
  ["M9", 373.580, 122.205],
  ["M9", 373.580, 124.205],
  ["M9", 373.580, 126.205],
  ["M9", 361.580, 212.205],
  ["M9", 361.580, 214.205],
  ["M9", 361.580, 216.205],
  ["M9", 361.580, 218.205],
  ["M9", 361.580, 220.205],
  ["M9", 361.580, 222.205],
  ["M9", 361.580, 224.205],
  ["M9", 361.580, 226.205],
  ["M9", 367.580, 212.205],
  ["M9", 367.580, 214.205],
  ["M9", 367.580, 216.205],
  ["M9", 367.580, 218.205],
  ["M9", 367.580, 220.205],
  ["M9", 367.580, 222.205],
  ["M9", 367.580, 224.205],
  ["M9", 367.580, 226.205],
  ["M9", 373.580, 212.205],
  ["M9", 373.580, 214.205],
  ["M9", 373.580, 216.205],
  ["M9", 373.580, 218.205],
  ["M9", 373.580, 220.205],
  ["M9", 373.580, 222.205],
  ["M9", 373.580, 224.205],
  ["M9", 373.580, 226.205],
  ["M9", 358.580, 212.205],
  ["M9", 358.580, 214.205],
  ["M9", 358.580, 216.205],
  ["M9", 358.580, 218.205],
  ["M9", 358.580, 220.205],
  ["M9", 358.580, 222.205],
  ["M9", 358.580, 224.205],
  ["M9", 358.580, 226.205],
  ["M9", 364.580, 212.205],
  ["M9", 364.580, 214.205],
  ["M9", 364.580, 216.205],
  ["M9", 364.580, 218.205],
  ["M9", 364.580, 220.205],
  ["M9", 364.580, 222.205],
  ["M9", 364.580, 224.205],
  ["M9", 364.580, 226.205],
  ["M9", 370.580, 212.205],
  ["M9", 370.580, 214.205],
  ["M9", 370.580, 216.205],
  ["M9", 370.580, 218.205],
  ["M9", 370.580, 220.205],
  ["M9", 370.580, 222.205],
  ["M9", 370.580, 224.205],
  ["M9", 370.580, 226.205],
]
