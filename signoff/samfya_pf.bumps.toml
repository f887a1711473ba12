# Bump feed points of the top, written by scripts/bumps.tcl from
# 2_floorplan.odb; write it again when the die or its M9 straps change.

[power]
sources.VDD = [
  ["M9", 31.860, 19.000],
  ["M9", 31.860, 25.000],
  ["M9", 31.860, 31.000],
  ["M9", 21.060, 19.000],
  ["M9", 21.060, 25.000],
  ["M9", 21.060, 31.000],
  ["M9", 31.860, 69.000],
  ["M9", 31.860, 75.000],
  ["M9", 31.860, 81.000],
  ["M9", 21.060, 69.000],
  ["M9", 21.060, 75.000],
  ["M9", 21.060, 81.000],
  ["M9", 31.860, 119.000],
  ["M9", 31.860, 125.000],
  ["M9", 31.860, 131.000],
  ["M9", 21.060, 119.000],
  ["M9", 21.060, 125.000],
  ["M9", 21.060, 131.000],
  ["M9", 31.860, 169.000],
  ["M9", 31.860, 175.000],
  ["M9", 31.860, 181.000],
  ["M9", 21.060, 169.000],
  ["M9", 21.060, 175.000],
  ["M9", 21.060, 181.000],
  ["M9", 75.060, 19.000],
  ["M9", 75.060, 25.000],
  ["M9", 75.060, 31.000],
  ["M9", 75.060, 69.000],
  ["M9", 75.060, 75.000],
  ["M9", 75.060, 81.000],
  ["M9", 75.060, 119.000],
  ["M9", 75.060, 125.000],
  ["M9", 75.060, 131.000],
  ["M9", 75.060, 169.000],
  ["M9", 75.060, 175.000],
  ["M9", 75.060, 181.000],
  ["M9", 129.060, 19.000],
  ["M9", 129.060, 25.000],
  ["M9", 129.060, 31.000],
  ["M9", 118.260, 19.000],
  ["M9", 118.260, 25.000],
  ["M9", 118.260, 31.000],
  ["M9", 129.060, 69.000],
  ["M9", 129.060, 75.000],
  ["M9", 129.060, 81.000],
  ["M9", 118.260, 69.000],
  ["M9", 118.260, 75.000],
  ["M9", 118.260, 81.000],
  ["M9", 129.060, 119.000],
  ["M9", 129.060, 125.000],
  ["M9", 129.060, 131.000],
  ["M9", 118.260, 119.000],
  ["M9", 118.260, 125.000],
  ["M9", 118.260, 131.000],
  ["M9", 129.060, 169.000],
  ["M9", 129.060, 175.000],
  ["M9", 129.060, 181.000],
  ["M9", 118.260, 169.000],
  ["M9", 118.260, 175.000],
  ["M9", 118.260, 181.000],
  ["M9", 172.260, 19.000],
  ["M9", 172.260, 25.000],
  ["M9", 172.260, 31.000],
  ["M9", 172.260, 69.000],
  ["M9", 172.260, 75.000],
  ["M9", 172.260, 81.000],
  ["M9", 172.260, 119.000],
  ["M9", 172.260, 125.000],
  ["M9", 172.260, 131.000],
  ["M9", 172.260, 169.000],
  ["M9", 172.260, 175.000],
  ["M9", 172.260, 181.000],
  ["M9", 226.260, 19.000],
  ["M9", 226.260, 25.000],
  ["M9", 226.260, 31.000],
  ["M9", 226.260, 69.000],
  ["M9", 226.260, 75.000],
  ["M9", 226.260, 81.000],
  ["M9", 226.260, 119.000],
  ["M9", 226.260, 125.000],
  ["M9", 226.260, 131.000],
  ["M9", 226.260, 169.000],
  ["M9", 226.260, 175.000],
  ["M9", 226.260, 181.000],
  ["M9", 280.260, 19.000],
  ["M9", 280.260, 25.000],
  ["M9", 280.260, 31.000],
  ["M9", 269.460, 19.000],
  ["M9", 269.460, 25.000],
  ["M9", 269.460, 31.000],
  ["M9", 280.260, 69.000],
  ["M9", 280.260, 75.000],
  ["M9", 280.260, 81.000],
  ["M9", 269.460, 69.000],
  ["M9", 269.460, 75.000],
  ["M9", 269.460, 81.000],
  ["M9", 280.260, 119.000],
  ["M9", 280.260, 125.000],
  ["M9", 280.260, 131.000],
  ["M9", 269.460, 119.000],
  ["M9", 269.460, 125.000],
  ["M9", 269.460, 131.000],
  ["M9", 280.260, 169.000],
  ["M9", 280.260, 175.000],
  ["M9", 280.260, 181.000],
  ["M9", 269.460, 169.000],
  ["M9", 269.460, 175.000],
  ["M9", 269.460, 181.000],
  ["M9", 323.460, 19.000],
  ["M9", 323.460, 25.000],
  ["M9", 323.460, 31.000],
  ["M9", 323.460, 69.000],
  ["M9", 323.460, 75.000],
  ["M9", 323.460, 81.000],
  ["M9", 323.460, 119.000],
  ["M9", 323.460, 125.000],
  ["M9", 323.460, 131.000],
  ["M9", 323.460, 169.000],
  ["M9", 323.460, 175.000],
  ["M9", 323.460, 181.000],
  ["M9", 377.460, 19.000],
  ["M9", 377.460, 25.000],
  ["M9", 377.460, 31.000],
  ["M9", 377.460, 69.000],
  ["M9", 377.460, 75.000],
  ["M9", 377.460, 81.000],
  ["M9", 377.460, 119.000],
  ["M9", 377.460, 125.000],
  ["M9", 377.460, 131.000],
  ["M9", 377.460, 169.000],
  ["M9", 377.460, 175.000],
  ["M9", 377.460, 181.000],
]
sources.VSS = [
  ["M9", 48.060, 44.000],
  ["M9", 48.060, 50.000],
  ["M9", 48.060, 56.000],
  ["M9", 48.060, 94.000],
  ["M9", 48.060, 100.000],
  ["M9", 48.060, 106.000],
  ["M9", 48.060, 144.000],
  ["M9", 48.060, 150.000],
  ["M9", 48.060, 156.000],
  ["M9", 102.060, 44.000],
  ["M9", 102.060, 50.000],
  ["M9", 102.060, 56.000],
  ["M9", 102.060, 94.000],
  ["M9", 102.060, 100.000],
  ["M9", 102.060, 106.000],
  ["M9", 102.060, 144.000],
  ["M9", 102.060, 150.000],
  ["M9", 102.060, 156.000],
  ["M9", 156.060, 44.000],
  ["M9", 156.060, 50.000],
  ["M9", 156.060, 56.000],
  ["M9", 145.260, 44.000],
  ["M9", 145.260, 50.000],
  ["M9", 145.260, 56.000],
  ["M9", 156.060, 94.000],
  ["M9", 156.060, 100.000],
  ["M9", 156.060, 106.000],
  ["M9", 145.260, 94.000],
  ["M9", 145.260, 100.000],
  ["M9", 145.260, 106.000],
  ["M9", 156.060, 144.000],
  ["M9", 156.060, 150.000],
  ["M9", 156.060, 156.000],
  ["M9", 145.260, 144.000],
  ["M9", 145.260, 150.000],
  ["M9", 145.260, 156.000],
  ["M9", 199.260, 44.000],
  ["M9", 199.260, 50.000],
  ["M9", 199.260, 56.000],
  ["M9", 199.260, 94.000],
  ["M9", 199.260, 100.000],
  ["M9", 199.260, 106.000],
  ["M9", 199.260, 144.000],
  ["M9", 199.260, 150.000],
  ["M9", 199.260, 156.000],
  ["M9", 253.260, 44.000],
  ["M9", 253.260, 50.000],
  ["M9", 253.260, 56.000],
  ["M9", 242.460, 44.000],
  ["M9", 242.460, 50.000],
  ["M9", 242.460, 56.000],
  ["M9", 253.260, 94.000],
  ["M9", 253.260, 100.000],
  ["M9", 253.260, 106.000],
  ["M9", 242.460, 94.000],
  ["M9", 242.460, 100.000],
  ["M9", 242.460, 106.000],
  ["M9", 253.260, 144.000],
  ["M9", 253.260, 150.000],
  ["M9", 253.260, 156.000],
  ["M9", 242.460, 144.000],
  ["M9", 242.460, 150.000],
  ["M9", 242.460, 156.000],
  ["M9", 307.260, 44.000],
  ["M9", 307.260, 50.000],
  ["M9", 307.260, 56.000],
  ["M9", 296.460, 44.000],
  ["M9", 296.460, 50.000],
  ["M9", 296.460, 56.000],
  ["M9", 307.260, 94.000],
  ["M9", 307.260, 100.000],
  ["M9", 307.260, 106.000],
  ["M9", 296.460, 94.000],
  ["M9", 296.460, 100.000],
  ["M9", 296.460, 106.000],
  ["M9", 307.260, 144.000],
  ["M9", 307.260, 150.000],
  ["M9", 307.260, 156.000],
  ["M9", 296.460, 144.000],
  ["M9", 296.460, 150.000],
  ["M9", 296.460, 156.000],
  ["M9", 350.460, 44.000],
  ["M9", 350.460, 50.000],
  ["M9", 350.460, 56.000],
  ["M9", 350.460, 94.000],
  ["M9", 350.460, 100.000],
  ["M9", 350.460, 106.000],
  ["M9", 350.460, 144.000],
  ["M9", 350.460, 150.000],
  ["M9", 350.460, 156.000],
]
