# Bump feed points of isl_link on the M9 straps, written by scripts/bump_map.tcl.
# Bumps stand at a 40.0 um pitch for each rail, VSS offset by 20.0 um in x and y,
# each over a 10.0 um square. Outline 468.7 x 234.4 um.
[power]
sources.VDD = [
  ["M9", 22.500, 16.000],
  ["M9", 22.500, 20.000],
  ["M9", 22.500, 24.000],
  ["M9", 17.500, 16.000],
  ["M9", 17.500, 20.000],
  ["M9", 17.500, 24.000],
  ["M9", 62.500, 16.000],
  ["M9", 62.500, 20.000],
  ["M9", 62.500, 24.000],
  ["M9", 57.500, 16.000],
  ["M9", 57.500, 20.000],
  ["M9", 57.500, 24.000],
  ["M9", 102.500, 16.000],
  ["M9", 102.500, 20.000],
  ["M9", 102.500, 24.000],
  ["M9", 97.500, 16.000],
  ["M9", 97.500, 20.000],
  ["M9", 97.500, 24.000],
  ["M9", 142.500, 16.000],
  ["M9", 142.500, 20.000],
  ["M9", 142.500, 24.000],
  ["M9", 137.500, 16.000],
  ["M9", 137.500, 20.000],
  ["M9", 137.500, 24.000],
  ["M9", 182.500, 16.000],
  ["M9", 182.500, 20.000],
  ["M9", 182.500, 24.000],
  ["M9", 177.500, 16.000],
  ["M9", 177.500, 20.000],
  ["M9", 177.500, 24.000],
  ["M9", 222.500, 16.000],
  ["M9", 222.500, 20.000],
  ["M9", 222.500, 24.000],
  ["M9", 217.500, 16.000],
  ["M9", 217.500, 20.000],
  ["M9", 217.500, 24.000],
  ["M9", 262.500, 16.000],
  ["M9", 262.500, 20.000],
  ["M9", 262.500, 24.000],
  ["M9", 257.500, 16.000],
  ["M9", 257.500, 20.000],
  ["M9", 257.500, 24.000],
  ["M9", 302.500, 16.000],
  ["M9", 302.500, 20.000],
  ["M9", 302.500, 24.000],
  ["M9", 297.500, 16.000],
  ["M9", 297.500, 20.000],
  ["M9", 297.500, 24.000],
  ["M9", 342.500, 16.000],
  ["M9", 342.500, 20.000],
  ["M9", 342.500, 24.000],
  ["M9", 337.500, 16.000],
  ["M9", 337.500, 20.000],
  ["M9", 337.500, 24.000],
  ["M9", 382.500, 16.000],
  ["M9", 382.500, 20.000],
  ["M9", 382.500, 24.000],
  ["M9", 377.500, 16.000],
  ["M9", 377.500, 20.000],
  ["M9", 377.500, 24.000],
  ["M9", 422.500, 16.000],
  ["M9", 422.500, 20.000],
  ["M9", 422.500, 24.000],
  ["M9", 417.500, 16.000],
  ["M9", 417.500, 20.000],
  ["M9", 417.500, 24.000],
  ["M9", 462.500, 16.000],
  ["M9", 462.500, 20.000],
  ["M9", 462.500, 24.000],
  ["M9", 457.500, 16.000],
  ["M9", 457.500, 20.000],
  ["M9", 457.500, 24.000],
  ["M9", 22.500, 56.000],
  ["M9", 22.500, 60.000],
  ["M9", 22.500, 64.000],
  ["M9", 17.500, 56.000],
  ["M9", 17.500, 60.000],
  ["M9", 17.500, 64.000],
  ["M9", 62.500, 56.000],
  ["M9", 62.500, 60.000],
  ["M9", 62.500, 64.000],
  ["M9", 57.500, 56.000],
  ["M9", 57.500, 60.000],
  ["M9", 57.500, 64.000],
  ["M9", 102.500, 56.000],
  ["M9", 102.500, 60.000],
  ["M9", 102.500, 64.000],
  ["M9", 97.500, 56.000],
  ["M9", 97.500, 60.000],
  ["M9", 97.500, 64.000],
  ["M9", 142.500, 56.000],
  ["M9", 142.500, 60.000],
  ["M9", 142.500, 64.000],
  ["M9", 137.500, 56.000],
  ["M9", 137.500, 60.000],
  ["M9", 137.500, 64.000],
  ["M9", 182.500, 56.000],
  ["M9", 182.500, 60.000],
  ["M9", 182.500, 64.000],
  ["M9", 177.500, 56.000],
  ["M9", 177.500, 60.000],
  ["M9", 177.500, 64.000],
  ["M9", 222.500, 56.000],
  ["M9", 222.500, 60.000],
  ["M9", 222.500, 64.000],
  ["M9", 217.500, 56.000],
  ["M9", 217.500, 60.000],
  ["M9", 217.500, 64.000],
  ["M9", 262.500, 56.000],
  ["M9", 262.500, 60.000],
  ["M9", 262.500, 64.000],
  ["M9", 257.500, 56.000],
  ["M9", 257.500, 60.000],
  ["M9", 257.500, 64.000],
  ["M9", 302.500, 56.000],
  ["M9", 302.500, 60.000],
  ["M9", 302.500, 64.000],
  ["M9", 297.500, 56.000],
  ["M9", 297.500, 60.000],
  ["M9", 297.500, 64.000],
  ["M9", 342.500, 56.000],
  ["M9", 342.500, 60.000],
  ["M9", 342.500, 64.000],
  ["M9", 337.500, 56.000],
  ["M9", 337.500, 60.000],
  ["M9", 337.500, 64.000],
  ["M9", 382.500, 56.000],
  ["M9", 382.500, 60.000],
  ["M9", 382.500, 64.000],
  ["M9", 377.500, 56.000],
  ["M9", 377.500, 60.000],
  ["M9", 377.500, 64.000],
  ["M9", 422.500, 56.000],
  ["M9", 422.500, 60.000],
  ["M9", 422.500, 64.000],
  ["M9", 417.500, 56.000],
  ["M9", 417.500, 60.000],
  ["M9", 417.500, 64.000],
  ["M9", 462.500, 56.000],
  ["M9", 462.500, 60.000],
  ["M9", 462.500, 64.000],
  ["M9", 457.500, 56.000],
  ["M9", 457.500, 60.000],
  ["M9", 457.500, 64.000],
  ["M9", 22.500, 96.000],
  ["M9", 22.500, 100.000],
  ["M9", 22.500, 104.000],
  ["M9", 17.500, 96.000],
  ["M9", 17.500, 100.000],
  ["M9", 17.500, 104.000],
  ["M9", 62.500, 96.000],
  ["M9", 62.500, 100.000],
  ["M9", 62.500, 104.000],
  ["M9", 57.500, 96.000],
  ["M9", 57.500, 100.000],
  ["M9", 57.500, 104.000],
  ["M9", 102.500, 96.000],
  ["M9", 102.500, 100.000],
  ["M9", 102.500, 104.000],
  ["M9", 97.500, 96.000],
  ["M9", 97.500, 100.000],
  ["M9", 97.500, 104.000],
  ["M9", 142.500, 96.000],
  ["M9", 142.500, 100.000],
  ["M9", 142.500, 104.000],
  ["M9", 137.500, 96.000],
  ["M9", 137.500, 100.000],
  ["M9", 137.500, 104.000],
  ["M9", 182.500, 96.000],
  ["M9", 182.500, 100.000],
  ["M9", 182.500, 104.000],
  ["M9", 177.500, 96.000],
  ["M9", 177.500, 100.000],
  ["M9", 177.500, 104.000],
  ["M9", 222.500, 96.000],
  ["M9", 222.500, 100.000],
  ["M9", 222.500, 104.000],
  ["M9", 217.500, 96.000],
  ["M9", 217.500, 100.000],
  ["M9", 217.500, 104.000],
  ["M9", 262.500, 96.000],
  ["M9", 262.500, 100.000],
  ["M9", 262.500, 104.000],
  ["M9", 257.500, 96.000],
  ["M9", 257.500, 100.000],
  ["M9", 257.500, 104.000],
  ["M9", 302.500, 96.000],
  ["M9", 302.500, 100.000],
  ["M9", 302.500, 104.000],
  ["M9", 297.500, 96.000],
  ["M9", 297.500, 100.000],
  ["M9", 297.500, 104.000],
  ["M9", 342.500, 96.000],
  ["M9", 342.500, 100.000],
  ["M9", 342.500, 104.000],
  ["M9", 337.500, 96.000],
  ["M9", 337.500, 100.000],
  ["M9", 337.500, 104.000],
  ["M9", 382.500, 96.000],
  ["M9", 382.500, 100.000],
  ["M9", 382.500, 104.000],
  ["M9", 377.500, 96.000],
  ["M9", 377.500, 100.000],
  ["M9", 377.500, 104.000],
  ["M9", 422.500, 96.000],
  ["M9", 422.500, 100.000],
  ["M9", 422.500, 104.000],
  ["M9", 417.500, 96.000],
  ["M9", 417.500, 100.000],
  ["M9", 417.500, 104.000],
  ["M9", 462.500, 96.000],
  ["M9", 462.500, 100.000],
  ["M9", 462.500, 104.000],
  ["M9", 457.500, 96.000],
  ["M9", 457.500, 100.000],
  ["M9", 457.500, 104.000],
  ["M9", 22.500, 136.000],
  ["M9", 22.500, 140.000],
  ["M9", 22.500, 144.000],
  ["M9", 17.500, 136.000],
  ["M9", 17.500, 140.000],
  ["M9", 17.500, 144.000],
  ["M9", 62.500, 136.000],
  ["M9", 62.500, 140.000],
  ["M9", 62.500, 144.000],
  ["M9", 57.500, 136.000],
  ["M9", 57.500, 140.000],
  ["M9", 57.500, 144.000],
  ["M9", 102.500, 136.000],
  ["M9", 102.500, 140.000],
  ["M9", 102.500, 144.000],
  ["M9", 97.500, 136.000],
  ["M9", 97.500, 140.000],
  ["M9", 97.500, 144.000],
  ["M9", 142.500, 136.000],
  ["M9", 142.500, 140.000],
  ["M9", 142.500, 144.000],
  ["M9", 137.500, 136.000],
  ["M9", 137.500, 140.000],
  ["M9", 137.500, 144.000],
  ["M9", 182.500, 136.000],
  ["M9", 182.500, 140.000],
  ["M9", 182.500, 144.000],
  ["M9", 177.500, 136.000],
  ["M9", 177.500, 140.000],
  ["M9", 177.500, 144.000],
  ["M9", 222.500, 136.000],
  ["M9", 222.500, 140.000],
  ["M9", 222.500, 144.000],
  ["M9", 217.500, 136.000],
  ["M9", 217.500, 140.000],
  ["M9", 217.500, 144.000],
  ["M9", 262.500, 136.000],
  ["M9", 262.500, 140.000],
  ["M9", 262.500, 144.000],
  ["M9", 257.500, 136.000],
  ["M9", 257.500, 140.000],
  ["M9", 257.500, 144.000],
  ["M9", 302.500, 136.000],
  ["M9", 302.500, 140.000],
  ["M9", 302.500, 144.000],
  ["M9", 297.500, 136.000],
  ["M9", 297.500, 140.000],
  ["M9", 297.500, 144.000],
  ["M9", 22.500, 176.000],
  ["M9", 22.500, 180.000],
  ["M9", 22.500, 184.000],
  ["M9", 17.500, 176.000],
  ["M9", 17.500, 180.000],
  ["M9", 17.500, 184.000],
  ["M9", 62.500, 176.000],
  ["M9", 62.500, 180.000],
  ["M9", 62.500, 184.000],
  ["M9", 57.500, 176.000],
  ["M9", 57.500, 180.000],
  ["M9", 57.500, 184.000],
  ["M9", 102.500, 176.000],
  ["M9", 102.500, 180.000],
  ["M9", 102.500, 184.000],
  ["M9", 97.500, 176.000],
  ["M9", 97.500, 180.000],
  ["M9", 97.500, 184.000],
  ["M9", 142.500, 176.000],
  ["M9", 142.500, 180.000],
  ["M9", 142.500, 184.000],
  ["M9", 137.500, 176.000],
  ["M9", 137.500, 180.000],
  ["M9", 137.500, 184.000],
  ["M9", 182.500, 176.000],
  ["M9", 182.500, 180.000],
  ["M9", 182.500, 184.000],
  ["M9", 177.500, 176.000],
  ["M9", 177.500, 180.000],
  ["M9", 177.500, 184.000],
  ["M9", 222.500, 176.000],
  ["M9", 222.500, 180.000],
  ["M9", 222.500, 184.000],
  ["M9", 217.500, 176.000],
  ["M9", 217.500, 180.000],
  ["M9", 217.500, 184.000],
  ["M9", 262.500, 176.000],
  ["M9", 262.500, 180.000],
  ["M9", 262.500, 184.000],
  ["M9", 257.500, 176.000],
  ["M9", 257.500, 180.000],
  ["M9", 257.500, 184.000],
  ["M9", 302.500, 176.000],
  ["M9", 302.500, 180.000],
  ["M9", 302.500, 184.000],
  ["M9", 297.500, 176.000],
  ["M9", 297.500, 180.000],
  ["M9", 297.500, 184.000],
  ["M9", 22.500, 216.000],
  ["M9", 22.500, 220.000],
  ["M9", 22.500, 224.000],
  ["M9", 17.500, 216.000],
  ["M9", 17.500, 220.000],
  ["M9", 17.500, 224.000],
  ["M9", 62.500, 216.000],
  ["M9", 62.500, 220.000],
  ["M9", 62.500, 224.000],
  ["M9", 57.500, 216.000],
  ["M9", 57.500, 220.000],
  ["M9", 57.500, 224.000],
  ["M9", 102.500, 216.000],
  ["M9", 102.500, 220.000],
  ["M9", 102.500, 224.000],
  ["M9", 97.500, 216.000],
  ["M9", 97.500, 220.000],
  ["M9", 97.500, 224.000],
  ["M9", 142.500, 216.000],
  ["M9", 142.500, 220.000],
  ["M9", 142.500, 224.000],
  ["M9", 137.500, 216.000],
  ["M9", 137.500, 220.000],
  ["M9", 137.500, 224.000],
  ["M9", 182.500, 216.000],
  ["M9", 182.500, 220.000],
  ["M9", 182.500, 224.000],
  ["M9", 177.500, 216.000],
  ["M9", 177.500, 220.000],
  ["M9", 177.500, 224.000],
  ["M9", 222.500, 216.000],
  ["M9", 222.500, 220.000],
  ["M9", 222.500, 224.000],
  ["M9", 217.500, 216.000],
  ["M9", 217.500, 220.000],
  ["M9", 217.500, 224.000],
  ["M9", 262.500, 216.000],
  ["M9", 262.500, 220.000],
  ["M9", 262.500, 224.000],
  ["M9", 257.500, 216.000],
  ["M9", 257.500, 220.000],
  ["M9", 257.500, 224.000],
  ["M9", 302.500, 216.000],
  ["M9", 302.500, 220.000],
  ["M9", 302.500, 224.000],
  ["M9", 297.500, 216.000],
  ["M9", 297.500, 220.000],
  ["M9", 297.500, 224.000],
]
sources.VSS = [
  ["M9", 42.500, 36.000],
  ["M9", 42.500, 40.000],
  ["M9", 42.500, 44.000],
  ["M9", 37.500, 36.000],
  ["M9", 37.500, 40.000],
  ["M9", 37.500, 44.000],
  ["M9", 82.500, 36.000],
  ["M9", 82.500, 40.000],
  ["M9", 82.500, 44.000],
  ["M9", 77.500, 36.000],
  ["M9", 77.500, 40.000],
  ["M9", 77.500, 44.000],
  ["M9", 122.500, 36.000],
  ["M9", 122.500, 40.000],
  ["M9", 122.500, 44.000],
  ["M9", 117.500, 36.000],
  ["M9", 117.500, 40.000],
  ["M9", 117.500, 44.000],
  ["M9", 162.500, 36.000],
  ["M9", 162.500, 40.000],
  ["M9", 162.500, 44.000],
  ["M9", 157.500, 36.000],
  ["M9", 157.500, 40.000],
  ["M9", 157.500, 44.000],
  ["M9", 202.500, 36.000],
  ["M9", 202.500, 40.000],
  ["M9", 202.500, 44.000],
  ["M9", 197.500, 36.000],
  ["M9", 197.500, 40.000],
  ["M9", 197.500, 44.000],
  ["M9", 242.500, 36.000],
  ["M9", 242.500, 40.000],
  ["M9", 242.500, 44.000],
  ["M9", 237.500, 36.000],
  ["M9", 237.500, 40.000],
  ["M9", 237.500, 44.000],
  ["M9", 282.500, 36.000],
  ["M9", 282.500, 40.000],
  ["M9", 282.500, 44.000],
  ["M9", 277.500, 36.000],
  ["M9", 277.500, 40.000],
  ["M9", 277.500, 44.000],
  ["M9", 322.500, 36.000],
  ["M9", 322.500, 40.000],
  ["M9", 322.500, 44.000],
  ["M9", 317.500, 36.000],
  ["M9", 317.500, 40.000],
  ["M9", 317.500, 44.000],
  ["M9", 362.500, 36.000],
  ["M9", 362.500, 40.000],
  ["M9", 362.500, 44.000],
  ["M9", 357.500, 36.000],
  ["M9", 357.500, 40.000],
  ["M9", 357.500, 44.000],
  ["M9", 402.500, 36.000],
  ["M9", 402.500, 40.000],
  ["M9", 402.500, 44.000],
  ["M9", 397.500, 36.000],
  ["M9", 397.500, 40.000],
  ["M9", 397.500, 44.000],
  ["M9", 442.500, 36.000],
  ["M9", 442.500, 40.000],
  ["M9", 442.500, 44.000],
  ["M9", 437.500, 36.000],
  ["M9", 437.500, 40.000],
  ["M9", 437.500, 44.000],
  ["M9", 42.500, 76.000],
  ["M9", 42.500, 80.000],
  ["M9", 42.500, 84.000],
  ["M9", 37.500, 76.000],
  ["M9", 37.500, 80.000],
  ["M9", 37.500, 84.000],
  ["M9", 82.500, 76.000],
  ["M9", 82.500, 80.000],
  ["M9", 82.500, 84.000],
  ["M9", 77.500, 76.000],
  ["M9", 77.500, 80.000],
  ["M9", 77.500, 84.000],
  ["M9", 122.500, 76.000],
  ["M9", 122.500, 80.000],
  ["M9", 122.500, 84.000],
  ["M9", 117.500, 76.000],
  ["M9", 117.500, 80.000],
  ["M9", 117.500, 84.000],
  ["M9", 162.500, 76.000],
  ["M9", 162.500, 80.000],
  ["M9", 162.500, 84.000],
  ["M9", 157.500, 76.000],
  ["M9", 157.500, 80.000],
  ["M9", 157.500, 84.000],
  ["M9", 202.500, 76.000],
  ["M9", 202.500, 80.000],
  ["M9", 202.500, 84.000],
  ["M9", 197.500, 76.000],
  ["M9", 197.500, 80.000],
  ["M9", 197.500, 84.000],
  ["M9", 242.500, 76.000],
  ["M9", 242.500, 80.000],
  ["M9", 242.500, 84.000],
  ["M9", 237.500, 76.000],
  ["M9", 237.500, 80.000],
  ["M9", 237.500, 84.000],
  ["M9", 282.500, 76.000],
  ["M9", 282.500, 80.000],
  ["M9", 282.500, 84.000],
  ["M9", 277.500, 76.000],
  ["M9", 277.500, 80.000],
  ["M9", 277.500, 84.000],
  ["M9", 322.500, 76.000],
  ["M9", 322.500, 80.000],
  ["M9", 322.500, 84.000],
  ["M9", 317.500, 76.000],
  ["M9", 317.500, 80.000],
  ["M9", 317.500, 84.000],
  ["M9", 362.500, 76.000],
  ["M9", 362.500, 80.000],
  ["M9", 362.500, 84.000],
  ["M9", 357.500, 76.000],
  ["M9", 357.500, 80.000],
  ["M9", 357.500, 84.000],
  ["M9", 402.500, 76.000],
  ["M9", 402.500, 80.000],
  ["M9", 402.500, 84.000],
  ["M9", 397.500, 76.000],
  ["M9", 397.500, 80.000],
  ["M9", 397.500, 84.000],
  ["M9", 442.500, 76.000],
  ["M9", 442.500, 80.000],
  ["M9", 442.500, 84.000],
  ["M9", 437.500, 76.000],
  ["M9", 437.500, 80.000],
  ["M9", 437.500, 84.000],
  ["M9", 42.500, 116.000],
  ["M9", 42.500, 120.000],
  ["M9", 42.500, 124.000],
  ["M9", 37.500, 116.000],
  ["M9", 37.500, 120.000],
  ["M9", 37.500, 124.000],
  ["M9", 82.500, 116.000],
  ["M9", 82.500, 120.000],
  ["M9", 82.500, 124.000],
  ["M9", 77.500, 116.000],
  ["M9", 77.500, 120.000],
  ["M9", 77.500, 124.000],
  ["M9", 122.500, 116.000],
  ["M9", 122.500, 120.000],
  ["M9", 122.500, 124.000],
  ["M9", 117.500, 116.000],
  ["M9", 117.500, 120.000],
  ["M9", 117.500, 124.000],
  ["M9", 162.500, 116.000],
  ["M9", 162.500, 120.000],
  ["M9", 162.500, 124.000],
  ["M9", 157.500, 116.000],
  ["M9", 157.500, 120.000],
  ["M9", 157.500, 124.000],
  ["M9", 202.500, 116.000],
  ["M9", 202.500, 120.000],
  ["M9", 202.500, 124.000],
  ["M9", 197.500, 116.000],
  ["M9", 197.500, 120.000],
  ["M9", 197.500, 124.000],
  ["M9", 242.500, 116.000],
  ["M9", 242.500, 120.000],
  ["M9", 242.500, 124.000],
  ["M9", 237.500, 116.000],
  ["M9", 237.500, 120.000],
  ["M9", 237.500, 124.000],
  ["M9", 282.500, 116.000],
  ["M9", 282.500, 120.000],
  ["M9", 282.500, 124.000],
  ["M9", 277.500, 116.000],
  ["M9", 277.500, 120.000],
  ["M9", 277.500, 124.000],
  ["M9", 42.500, 156.000],
  ["M9", 42.500, 160.000],
  ["M9", 42.500, 164.000],
  ["M9", 37.500, 156.000],
  ["M9", 37.500, 160.000],
  ["M9", 37.500, 164.000],
  ["M9", 82.500, 156.000],
  ["M9", 82.500, 160.000],
  ["M9", 82.500, 164.000],
  ["M9", 77.500, 156.000],
  ["M9", 77.500, 160.000],
  ["M9", 77.500, 164.000],
  ["M9", 122.500, 156.000],
  ["M9", 122.500, 160.000],
  ["M9", 122.500, 164.000],
  ["M9", 117.500, 156.000],
  ["M9", 117.500, 160.000],
  ["M9", 117.500, 164.000],
  ["M9", 162.500, 156.000],
  ["M9", 162.500, 160.000],
  ["M9", 162.500, 164.000],
  ["M9", 157.500, 156.000],
  ["M9", 157.500, 160.000],
  ["M9", 157.500, 164.000],
  ["M9", 202.500, 156.000],
  ["M9", 202.500, 160.000],
  ["M9", 202.500, 164.000],
  ["M9", 197.500, 156.000],
  ["M9", 197.500, 160.000],
  ["M9", 197.500, 164.000],
  ["M9", 242.500, 156.000],
  ["M9", 242.500, 160.000],
  ["M9", 242.500, 164.000],
  ["M9", 237.500, 156.000],
  ["M9", 237.500, 160.000],
  ["M9", 237.500, 164.000],
  ["M9", 282.500, 156.000],
  ["M9", 282.500, 160.000],
  ["M9", 282.500, 164.000],
  ["M9", 277.500, 156.000],
  ["M9", 277.500, 160.000],
  ["M9", 277.500, 164.000],
  ["M9", 42.500, 196.000],
  ["M9", 42.500, 200.000],
  ["M9", 42.500, 204.000],
  ["M9", 37.500, 196.000],
  ["M9", 37.500, 200.000],
  ["M9", 37.500, 204.000],
  ["M9", 82.500, 196.000],
  ["M9", 82.500, 200.000],
  ["M9", 82.500, 204.000],
  ["M9", 77.500, 196.000],
  ["M9", 77.500, 200.000],
  ["M9", 77.500, 204.000],
  ["M9", 122.500, 196.000],
  ["M9", 122.500, 200.000],
  ["M9", 122.500, 204.000],
  ["M9", 117.500, 196.000],
  ["M9", 117.500, 200.000],
  ["M9", 117.500, 204.000],
  ["M9", 162.500, 196.000],
  ["M9", 162.500, 200.000],
  ["M9", 162.500, 204.000],
  ["M9", 157.500, 196.000],
  ["M9", 157.500, 200.000],
  ["M9", 157.500, 204.000],
  ["M9", 202.500, 196.000],
  ["M9", 202.500, 200.000],
  ["M9", 202.500, 204.000],
  ["M9", 197.500, 196.000],
  ["M9", 197.500, 200.000],
  ["M9", 197.500, 204.000],
  ["M9", 242.500, 196.000],
  ["M9", 242.500, 200.000],
  ["M9", 242.500, 204.000],
  ["M9", 237.500, 196.000],
  ["M9", 237.500, 200.000],
  ["M9", 237.500, 204.000],
  ["M9", 282.500, 196.000],
  ["M9", 282.500, 200.000],
  ["M9", 282.500, 204.000],
  ["M9", 277.500, 196.000],
  ["M9", 277.500, 200.000],
  ["M9", 277.500, 204.000],
]
