# Bump sites on M9 for a die of 320.76 x 577.8 um, written by signoff/bumps.tcl

[power.sources]
VDD = [
  ["M9", 11.88, 20.00],
  ["M9", 11.88, 60.00],
  ["M9", 11.88, 100.00],
  ["M9", 11.88, 140.00],
  ["M9", 11.88, 180.00],
  ["M9", 11.88, 220.00],
  ["M9", 11.88, 260.00],
  ["M9", 11.88, 300.00],
  ["M9", 11.88, 340.00],
  ["M9", 11.88, 380.00],
  ["M9", 11.88, 420.00],
  ["M9", 11.88, 460.00],
  ["M9", 11.88, 500.00],
  ["M9", 11.88, 540.00],
  ["M9", 51.88, 20.00],
  ["M9", 51.88, 60.00],
  ["M9", 51.88, 100.00],
  ["M9", 51.88, 140.00],
  ["M9", 51.88, 180.00],
  ["M9", 51.88, 220.00],
  ["M9", 51.88, 260.00],
  ["M9", 51.88, 300.00],
  ["M9", 51.88, 340.00],
  ["M9", 51.88, 380.00],
  ["M9", 51.88, 420.00],
  ["M9", 51.88, 460.00],
  ["M9", 51.88, 500.00],
  ["M9", 51.88, 540.00],
  ["M9", 91.88, 20.00],
  ["M9", 91.88, 60.00],
  ["M9", 91.88, 100.00],
  ["M9", 91.88, 140.00],
  ["M9", 91.88, 180.00],
  ["M9", 91.88, 220.00],
  ["M9", 91.88, 260.00],
  ["M9", 91.88, 300.00],
  ["M9", 91.88, 340.00],
  ["M9", 91.88, 380.00],
  ["M9", 91.88, 420.00],
  ["M9", 91.88, 460.00],
  ["M9", 91.88, 500.00],
  ["M9", 91.88, 540.00],
  ["M9", 131.88, 20.00],
  ["M9", 131.88, 60.00],
  ["M9", 131.88, 100.00],
  ["M9", 131.88, 140.00],
  ["M9", 131.88, 180.00],
  ["M9", 131.88, 220.00],
  ["M9", 131.88, 260.00],
  ["M9", 131.88, 300.00],
  ["M9", 131.88, 340.00],
  ["M9", 131.88, 380.00],
  ["M9", 131.88, 420.00],
  ["M9", 131.88, 460.00],
  ["M9", 131.88, 500.00],
  ["M9", 131.88, 540.00],
  ["M9", 171.88, 20.00],
  ["M9", 171.88, 60.00],
  ["M9", 171.88, 100.00],
  ["M9", 171.88, 140.00],
  ["M9", 171.88, 180.00],
  ["M9", 171.88, 220.00],
  ["M9", 171.88, 260.00],
  ["M9", 171.88, 300.00],
  ["M9", 171.88, 340.00],
  ["M9", 171.88, 380.00],
  ["M9", 171.88, 420.00],
  ["M9", 171.88, 460.00],
  ["M9", 171.88, 500.00],
  ["M9", 171.88, 540.00],
  ["M9", 211.88, 20.00],
  ["M9", 211.88, 60.00],
  ["M9", 211.88, 100.00],
  ["M9", 211.88, 140.00],
  ["M9", 211.88, 180.00],
  ["M9", 211.88, 220.00],
  ["M9", 211.88, 260.00],
  ["M9", 211.88, 300.00],
  ["M9", 211.88, 340.00],
  ["M9", 211.88, 380.00],
  ["M9", 211.88, 420.00],
  ["M9", 211.88, 460.00],
  ["M9", 211.88, 500.00],
  ["M9", 211.88, 540.00],
  ["M9", 251.88, 20.00],
  ["M9", 251.88, 60.00],
  ["M9", 251.88, 100.00],
  ["M9", 251.88, 140.00],
  ["M9", 251.88, 180.00],
  ["M9", 251.88, 220.00],
  ["M9", 251.88, 260.00],
  ["M9", 251.88, 300.00],
  ["M9", 251.88, 340.00],
  ["M9", 251.88, 380.00],
  ["M9", 251.88, 420.00],
  ["M9", 251.88, 460.00],
  ["M9", 251.88, 500.00],
  ["M9", 251.88, 540.00],
  ["M9", 291.88, 20.00],
  ["M9", 291.88, 60.00],
  ["M9", 291.88, 100.00],
  ["M9", 291.88, 140.00],
  ["M9", 291.88, 180.00],
  ["M9", 291.88, 220.00],
  ["M9", 291.88, 260.00],
  ["M9", 291.88, 300.00],
  ["M9", 291.88, 340.00],
  ["M9", 291.88, 380.00],
  ["M9", 291.88, 420.00],
  ["M9", 291.88, 460.00],
  ["M9", 291.88, 500.00],
  ["M9", 291.88, 540.00],
]
VSS = [
  ["M9", 31.88, 20.00],
  ["M9", 31.88, 60.00],
  ["M9", 31.88, 100.00],
  ["M9", 31.88, 140.00],
  ["M9", 31.88, 180.00],
  ["M9", 31.88, 220.00],
  ["M9", 31.88, 260.00],
  ["M9", 31.88, 300.00],
  ["M9", 31.88, 340.00],
  ["M9", 31.88, 380.00],
  ["M9", 31.88, 420.00],
  ["M9", 31.88, 460.00],
  ["M9", 31.88, 500.00],
  ["M9", 31.88, 540.00],
  ["M9", 71.88, 20.00],
  ["M9", 71.88, 60.00],
  ["M9", 71.88, 100.00],
  ["M9", 71.88, 140.00],
  ["M9", 71.88, 180.00],
  ["M9", 71.88, 220.00],
  ["M9", 71.88, 260.00],
  ["M9", 71.88, 300.00],
  ["M9", 71.88, 340.00],
  ["M9", 71.88, 380.00],
  ["M9", 71.88, 420.00],
  ["M9", 71.88, 460.00],
  ["M9", 71.88, 500.00],
  ["M9", 71.88, 540.00],
  ["M9", 111.88, 20.00],
  ["M9", 111.88, 60.00],
  ["M9", 111.88, 100.00],
  ["M9", 111.88, 140.00],
  ["M9", 111.88, 180.00],
  ["M9", 111.88, 220.00],
  ["M9", 111.88, 260.00],
  ["M9", 111.88, 300.00],
  ["M9", 111.88, 340.00],
  ["M9", 111.88, 380.00],
  ["M9", 111.88, 420.00],
  ["M9", 111.88, 460.00],
  ["M9", 111.88, 500.00],
  ["M9", 111.88, 540.00],
  ["M9", 151.88, 20.00],
  ["M9", 151.88, 60.00],
  ["M9", 151.88, 100.00],
  ["M9", 151.88, 140.00],
  ["M9", 151.88, 180.00],
  ["M9", 151.88, 220.00],
  ["M9", 151.88, 260.00],
  ["M9", 151.88, 300.00],
  ["M9", 151.88, 340.00],
  ["M9", 151.88, 380.00],
  ["M9", 151.88, 420.00],
  ["M9", 151.88, 460.00],
  ["M9", 151.88, 500.00],
  ["M9", 151.88, 540.00],
  ["M9", 191.88, 20.00],
  ["M9", 191.88, 60.00],
  ["M9", 191.88, 100.00],
  ["M9", 191.88, 140.00],
  ["M9", 191.88, 180.00],
  ["M9", 191.88, 220.00],
  ["M9", 191.88, 260.00],
  ["M9", 191.88, 300.00],
  ["M9", 191.88, 340.00],
  ["M9", 191.88, 380.00],
  ["M9", 191.88, 420.00],
  ["M9", 191.88, 460.00],
  ["M9", 191.88, 500.00],
  ["M9", 191.88, 540.00],
  ["M9", 231.88, 20.00],
  ["M9", 231.88, 60.00],
  ["M9", 231.88, 100.00],
  ["M9", 231.88, 140.00],
  ["M9", 231.88, 180.00],
  ["M9", 231.88, 220.00],
  ["M9", 231.88, 260.00],
  ["M9", 231.88, 300.00],
  ["M9", 231.88, 340.00],
  ["M9", 231.88, 380.00],
  ["M9", 231.88, 420.00],
  ["M9", 231.88, 460.00],
  ["M9", 231.88, 500.00],
  ["M9", 231.88, 540.00],
  ["M9", 271.88, 20.00],
  ["M9", 271.88, 60.00],
  ["M9", 271.88, 100.00],
  ["M9", 271.88, 140.00],
  ["M9", 271.88, 180.00],
  ["M9", 271.88, 220.00],
  ["M9", 271.88, 260.00],
  ["M9", 271.88, 300.00],
  ["M9", 271.88, 340.00],
  ["M9", 271.88, 380.00],
  ["M9", 271.88, 420.00],
  ["M9", 271.88, 460.00],
  ["M9", 271.88, 500.00],
  ["M9", 271.88, 540.00],
  ["M9", 311.88, 20.00],
  ["M9", 311.88, 60.00],
  ["M9", 311.88, 100.00],
  ["M9", 311.88, 140.00],
  ["M9", 311.88, 180.00],
  ["M9", 311.88, 220.00],
  ["M9", 311.88, 260.00],
  ["M9", 311.88, 300.00],
  ["M9", 311.88, 340.00],
  ["M9", 311.88, 380.00],
  ["M9", 311.88, 420.00],
  ["M9", 311.88, 460.00],
  ["M9", 311.88, 500.00],
  ["M9", 311.88, 540.00],
]
