# Bump sites on M9 for a die of 320.76 x 577.8 um, written by signoff/bumps.tcl

[power.sources]
VDD = [
  ["M9", 51.08, 20.00],
  ["M9", 51.08, 60.00],
  ["M9", 51.08, 100.00],
  ["M9", 51.08, 140.00],
  ["M9", 51.08, 180.00],
  ["M9", 51.08, 220.00],
  ["M9", 51.08, 260.00],
  ["M9", 51.08, 300.00],
  ["M9", 51.08, 340.00],
  ["M9", 51.08, 380.00],
  ["M9", 51.08, 420.00],
  ["M9", 51.08, 460.00],
  ["M9", 51.08, 500.00],
  ["M9", 51.08, 540.00],
  ["M9", 131.08, 20.00],
  ["M9", 131.08, 60.00],
  ["M9", 131.08, 100.00],
  ["M9", 131.08, 140.00],
  ["M9", 131.08, 180.00],
  ["M9", 131.08, 220.00],
  ["M9", 131.08, 260.00],
  ["M9", 131.08, 300.00],
  ["M9", 131.08, 340.00],
  ["M9", 131.08, 380.00],
  ["M9", 131.08, 420.00],
  ["M9", 131.08, 460.00],
  ["M9", 131.08, 500.00],
  ["M9", 131.08, 540.00],
  ["M9", 211.08, 20.00],
  ["M9", 211.08, 60.00],
  ["M9", 211.08, 100.00],
  ["M9", 211.08, 140.00],
  ["M9", 211.08, 180.00],
  ["M9", 211.08, 220.00],
  ["M9", 211.08, 260.00],
  ["M9", 211.08, 300.00],
  ["M9", 211.08, 340.00],
  ["M9", 211.08, 380.00],
  ["M9", 211.08, 420.00],
  ["M9", 211.08, 460.00],
  ["M9", 211.08, 500.00],
  ["M9", 211.08, 540.00],
  ["M9", 291.08, 20.00],
  ["M9", 291.08, 60.00],
  ["M9", 291.08, 100.00],
  ["M9", 291.08, 140.00],
  ["M9", 291.08, 180.00],
  ["M9", 291.08, 220.00],
  ["M9", 291.08, 260.00],
  ["M9", 291.08, 300.00],
  ["M9", 291.08, 340.00],
  ["M9", 291.08, 380.00],
  ["M9", 291.08, 420.00],
  ["M9", 291.08, 460.00],
  ["M9", 291.08, 500.00],
  ["M9", 291.08, 540.00],
]
VSS = [
  ["M9", 11.08, 20.00],
  ["M9", 11.08, 60.00],
  ["M9", 11.08, 100.00],
  ["M9", 11.08, 140.00],
  ["M9", 11.08, 180.00],
  ["M9", 11.08, 220.00],
  ["M9", 11.08, 260.00],
  ["M9", 11.08, 300.00],
  ["M9", 11.08, 340.00],
  ["M9", 11.08, 380.00],
  ["M9", 11.08, 420.00],
  ["M9", 11.08, 460.00],
  ["M9", 11.08, 500.00],
  ["M9", 11.08, 540.00],
  ["M9", 91.08, 20.00],
  ["M9", 91.08, 60.00],
  ["M9", 91.08, 100.00],
  ["M9", 91.08, 140.00],
  ["M9", 91.08, 180.00],
  ["M9", 91.08, 220.00],
  ["M9", 91.08, 260.00],
  ["M9", 91.08, 300.00],
  ["M9", 91.08, 340.00],
  ["M9", 91.08, 380.00],
  ["M9", 91.08, 420.00],
  ["M9", 91.08, 460.00],
  ["M9", 91.08, 500.00],
  ["M9", 91.08, 540.00],
  ["M9", 171.08, 20.00],
  ["M9", 171.08, 60.00],
  ["M9", 171.08, 100.00],
  ["M9", 171.08, 140.00],
  ["M9", 171.08, 180.00],
  ["M9", 171.08, 220.00],
  ["M9", 171.08, 260.00],
  ["M9", 171.08, 300.00],
  ["M9", 171.08, 340.00],
  ["M9", 171.08, 380.00],
  ["M9", 171.08, 420.00],
  ["M9", 171.08, 460.00],
  ["M9", 171.08, 500.00],
  ["M9", 171.08, 540.00],
  ["M9", 251.08, 20.00],
  ["M9", 251.08, 60.00],
  ["M9", 251.08, 100.00],
  ["M9", 251.08, 140.00],
  ["M9", 251.08, 180.00],
  ["M9", 251.08, 220.00],
  ["M9", 251.08, 260.00],
  ["M9", 251.08, 300.00],
  ["M9", 251.08, 340.00],
  ["M9", 251.08, 380.00],
  ["M9", 251.08, 420.00],
  ["M9", 251.08, 460.00],
  ["M9", 251.08, 500.00],
  ["M9", 251.08, 540.00],
]
