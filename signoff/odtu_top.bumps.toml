# Bump sites on M9 for a die of 320.76 x 577.8 um, written by signoff/bumps.tcl

[power.sources]
VDD = [
  ["M9", 55.00, 20.00],
  ["M9", 61.40, 20.00],
  ["M9", 55.00, 60.00],
  ["M9", 61.40, 60.00],
  ["M9", 55.00, 100.00],
  ["M9", 61.40, 100.00],
  ["M9", 55.00, 140.00],
  ["M9", 61.40, 140.00],
  ["M9", 55.00, 180.00],
  ["M9", 61.40, 180.00],
  ["M9", 55.00, 220.00],
  ["M9", 61.40, 220.00],
  ["M9", 55.00, 260.00],
  ["M9", 61.40, 260.00],
  ["M9", 55.00, 300.00],
  ["M9", 61.40, 300.00],
  ["M9", 55.00, 340.00],
  ["M9", 61.40, 340.00],
  ["M9", 55.00, 380.00],
  ["M9", 61.40, 380.00],
  ["M9", 55.00, 420.00],
  ["M9", 61.40, 420.00],
  ["M9", 55.00, 460.00],
  ["M9", 61.40, 460.00],
  ["M9", 55.00, 500.00],
  ["M9", 61.40, 500.00],
  ["M9", 55.00, 540.00],
  ["M9", 61.40, 540.00],
  ["M9", 135.00, 20.00],
  ["M9", 141.40, 20.00],
  ["M9", 135.00, 60.00],
  ["M9", 141.40, 60.00],
  ["M9", 135.00, 100.00],
  ["M9", 141.40, 100.00],
  ["M9", 135.00, 140.00],
  ["M9", 141.40, 140.00],
  ["M9", 135.00, 180.00],
  ["M9", 141.40, 180.00],
  ["M9", 135.00, 220.00],
  ["M9", 141.40, 220.00],
  ["M9", 135.00, 260.00],
  ["M9", 141.40, 260.00],
  ["M9", 135.00, 300.00],
  ["M9", 141.40, 300.00],
  ["M9", 135.00, 340.00],
  ["M9", 141.40, 340.00],
  ["M9", 135.00, 380.00],
  ["M9", 141.40, 380.00],
  ["M9", 135.00, 420.00],
  ["M9", 141.40, 420.00],
  ["M9", 135.00, 460.00],
  ["M9", 141.40, 460.00],
  ["M9", 135.00, 500.00],
  ["M9", 141.40, 500.00],
  ["M9", 135.00, 540.00],
  ["M9", 141.40, 540.00],
  ["M9", 215.00, 20.00],
  ["M9", 221.40, 20.00],
  ["M9", 215.00, 60.00],
  ["M9", 221.40, 60.00],
  ["M9", 215.00, 100.00],
  ["M9", 221.40, 100.00],
  ["M9", 215.00, 140.00],
  ["M9", 221.40, 140.00],
  ["M9", 215.00, 180.00],
  ["M9", 221.40, 180.00],
  ["M9", 215.00, 220.00],
  ["M9", 221.40, 220.00],
  ["M9", 215.00, 260.00],
  ["M9", 221.40, 260.00],
  ["M9", 215.00, 300.00],
  ["M9", 221.40, 300.00],
  ["M9", 215.00, 340.00],
  ["M9", 221.40, 340.00],
  ["M9", 215.00, 380.00],
  ["M9", 221.40, 380.00],
  ["M9", 215.00, 420.00],
  ["M9", 221.40, 420.00],
  ["M9", 215.00, 460.00],
  ["M9", 221.40, 460.00],
  ["M9", 215.00, 500.00],
  ["M9", 221.40, 500.00],
  ["M9", 215.00, 540.00],
  ["M9", 221.40, 540.00],
  ["M9", 295.00, 20.00],
  ["M9", 301.40, 20.00],
  ["M9", 295.00, 60.00],
  ["M9", 301.40, 60.00],
  ["M9", 295.00, 100.00],
  ["M9", 301.40, 100.00],
  ["M9", 295.00, 140.00],
  ["M9", 301.40, 140.00],
  ["M9", 295.00, 180.00],
  ["M9", 301.40, 180.00],
  ["M9", 295.00, 220.00],
  ["M9", 301.40, 220.00],
  ["M9", 295.00, 260.00],
  ["M9", 301.40, 260.00],
  ["M9", 295.00, 300.00],
  ["M9", 301.40, 300.00],
  ["M9", 295.00, 340.00],
  ["M9", 301.40, 340.00],
  ["M9", 295.00, 380.00],
  ["M9", 301.40, 380.00],
  ["M9", 295.00, 420.00],
  ["M9", 301.40, 420.00],
  ["M9", 295.00, 460.00],
  ["M9", 301.40, 460.00],
  ["M9", 295.00, 500.00],
  ["M9", 301.40, 500.00],
  ["M9", 295.00, 540.00],
  ["M9", 301.40, 540.00],
]
VSS = [
  ["M9", 15.00, 20.00],
  ["M9", 21.40, 20.00],
  ["M9", 15.00, 60.00],
  ["M9", 21.40, 60.00],
  ["M9", 15.00, 100.00],
  ["M9", 21.40, 100.00],
  ["M9", 15.00, 140.00],
  ["M9", 21.40, 140.00],
  ["M9", 15.00, 180.00],
  ["M9", 21.40, 180.00],
  ["M9", 15.00, 220.00],
  ["M9", 21.40, 220.00],
  ["M9", 15.00, 260.00],
  ["M9", 21.40, 260.00],
  ["M9", 15.00, 300.00],
  ["M9", 21.40, 300.00],
  ["M9", 15.00, 340.00],
  ["M9", 21.40, 340.00],
  ["M9", 15.00, 380.00],
  ["M9", 21.40, 380.00],
  ["M9", 15.00, 420.00],
  ["M9", 21.40, 420.00],
  ["M9", 15.00, 460.00],
  ["M9", 21.40, 460.00],
  ["M9", 15.00, 500.00],
  ["M9", 21.40, 500.00],
  ["M9", 15.00, 540.00],
  ["M9", 21.40, 540.00],
  ["M9", 95.00, 20.00],
  ["M9", 101.40, 20.00],
  ["M9", 95.00, 60.00],
  ["M9", 101.40, 60.00],
  ["M9", 95.00, 100.00],
  ["M9", 101.40, 100.00],
  ["M9", 95.00, 140.00],
  ["M9", 101.40, 140.00],
  ["M9", 95.00, 180.00],
  ["M9", 101.40, 180.00],
  ["M9", 95.00, 220.00],
  ["M9", 101.40, 220.00],
  ["M9", 95.00, 260.00],
  ["M9", 101.40, 260.00],
  ["M9", 95.00, 300.00],
  ["M9", 101.40, 300.00],
  ["M9", 95.00, 340.00],
  ["M9", 101.40, 340.00],
  ["M9", 95.00, 380.00],
  ["M9", 101.40, 380.00],
  ["M9", 95.00, 420.00],
  ["M9", 101.40, 420.00],
  ["M9", 95.00, 460.00],
  ["M9", 101.40, 460.00],
  ["M9", 95.00, 500.00],
  ["M9", 101.40, 500.00],
  ["M9", 95.00, 540.00],
  ["M9", 101.40, 540.00],
  ["M9", 175.00, 20.00],
  ["M9", 181.40, 20.00],
  ["M9", 175.00, 60.00],
  ["M9", 181.40, 60.00],
  ["M9", 175.00, 100.00],
  ["M9", 181.40, 100.00],
  ["M9", 175.00, 140.00],
  ["M9", 181.40, 140.00],
  ["M9", 175.00, 180.00],
  ["M9", 181.40, 180.00],
  ["M9", 175.00, 220.00],
  ["M9", 181.40, 220.00],
  ["M9", 175.00, 260.00],
  ["M9", 181.40, 260.00],
  ["M9", 175.00, 300.00],
  ["M9", 181.40, 300.00],
  ["M9", 175.00, 340.00],
  ["M9", 181.40, 340.00],
  ["M9", 175.00, 380.00],
  ["M9", 181.40, 380.00],
  ["M9", 175.00, 420.00],
  ["M9", 181.40, 420.00],
  ["M9", 175.00, 460.00],
  ["M9", 181.40, 460.00],
  ["M9", 175.00, 500.00],
  ["M9", 181.40, 500.00],
  ["M9", 175.00, 540.00],
  ["M9", 181.40, 540.00],
  ["M9", 255.00, 20.00],
  ["M9", 261.40, 20.00],
  ["M9", 255.00, 60.00],
  ["M9", 261.40, 60.00],
  ["M9", 255.00, 100.00],
  ["M9", 261.40, 100.00],
  ["M9", 255.00, 140.00],
  ["M9", 261.40, 140.00],
  ["M9", 255.00, 180.00],
  ["M9", 261.40, 180.00],
  ["M9", 255.00, 220.00],
  ["M9", 261.40, 220.00],
  ["M9", 255.00, 260.00],
  ["M9", 261.40, 260.00],
  ["M9", 255.00, 300.00],
  ["M9", 261.40, 300.00],
  ["M9", 255.00, 340.00],
  ["M9", 261.40, 340.00],
  ["M9", 255.00, 380.00],
  ["M9", 261.40, 380.00],
  ["M9", 255.00, 420.00],
  ["M9", 261.40, 420.00],
  ["M9", 255.00, 460.00],
  ["M9", 261.40, 460.00],
  ["M9", 255.00, 500.00],
  ["M9", 261.40, 500.00],
  ["M9", 255.00, 540.00],
  ["M9", 261.40, 540.00],
]
