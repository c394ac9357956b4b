# -----------------------------------------------------------------------------
# quendar_spe_bumps.toml  Supply feed points under the bump pads
# -----------------------------------------------------------------------------
# Written by scripts/bump_sources.tcl from the grid of 2_floorplan.odb; regenerate,
# do not edit. Points on the M9 straps under each 16 um pad, 2 um apart.

[power]
sources.VDD = [
  ["M9", 17.857, 17.000],
  ["M9", 17.857, 19.000],
  ["M9", 17.857, 21.000],
  ["M9", 17.857, 23.000],
  ["M9", 17.857, 25.000],
  ["M9", 17.857, 27.000],
  ["M9", 17.857, 29.000],
  ["M9", 17.857, 31.000],
  ["M9", 17.857, 33.000],
  ["M9", 25.000, 17.000],
  ["M9", 25.000, 19.000],
  ["M9", 25.000, 21.000],
  ["M9", 25.000, 23.000],
  ["M9", 25.000, 25.000],
  ["M9", 25.000, 27.000],
  ["M9", 25.000, 29.000],
  ["M9", 25.000, 31.000],
  ["M9", 25.000, 33.000],
  ["M9", 32.143, 17.000],
  ["M9", 32.143, 19.000],
  ["M9", 32.143, 21.000],
  ["M9", 32.143, 23.000],
  ["M9", 32.143, 25.000],
  ["M9", 32.143, 27.000],
  ["M9", 32.143, 29.000],
  ["M9", 32.143, 31.000],
  ["M9", 32.143, 33.000],
  ["M9", 17.857, 67.000],
  ["M9", 17.857, 69.000],
  ["M9", 17.857, 71.000],
  ["M9", 17.857, 73.000],
  ["M9", 17.857, 75.000],
  ["M9", 17.857, 77.000],
  ["M9", 17.857, 79.000],
  ["M9", 17.857, 81.000],
  ["M9", 17.857, 83.000],
  ["M9", 25.000, 67.000],
  ["M9", 25.000, 69.000],
  ["M9", 25.000, 71.000],
  ["M9", 25.000, 73.000],
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 77.000],
  ["M9", 25.000, 79.000],
  ["M9", 25.000, 81.000],
  ["M9", 25.000, 83.000],
  ["M9", 32.143, 67.000],
  ["M9", 32.143, 69.000],
  ["M9", 32.143, 71.000],
  ["M9", 32.143, 73.000],
  ["M9", 32.143, 75.000],
  ["M9", 32.143, 77.000],
  ["M9", 32.143, 79.000],
  ["M9", 32.143, 81.000],
  ["M9", 32.143, 83.000],
  ["M9", 17.857, 117.000],
  ["M9", 17.857, 119.000],
  ["M9", 17.857, 121.000],
  ["M9", 17.857, 123.000],
  ["M9", 17.857, 125.000],
  ["M9", 17.857, 127.000],
  ["M9", 17.857, 129.000],
  ["M9", 17.857, 131.000],
  ["M9", 17.857, 133.000],
  ["M9", 25.000, 117.000],
  ["M9", 25.000, 119.000],
  ["M9", 25.000, 121.000],
  ["M9", 25.000, 123.000],
  ["M9", 25.000, 125.000],
  ["M9", 25.000, 127.000],
  ["M9", 25.000, 129.000],
  ["M9", 25.000, 131.000],
  ["M9", 25.000, 133.000],
  ["M9", 32.143, 117.000],
  ["M9", 32.143, 119.000],
  ["M9", 32.143, 121.000],
  ["M9", 32.143, 123.000],
  ["M9", 32.143, 125.000],
  ["M9", 32.143, 127.000],
  ["M9", 32.143, 129.000],
  ["M9", 32.143, 131.000],
  ["M9", 32.143, 133.000],
  ["M9", 17.857, 167.000],
  ["M9", 17.857, 169.000],
  ["M9", 17.857, 171.000],
  ["M9", 17.857, 173.000],
  ["M9", 17.857, 175.000],
  ["M9", 25.000, 167.000],
  ["M9", 25.000, 169.000],
  ["M9", 25.000, 171.000],
  ["M9", 25.000, 173.000],
  ["M9", 25.000, 175.000],
  ["M9", 32.143, 167.000],
  ["M9", 32.143, 169.000],
  ["M9", 32.143, 171.000],
  ["M9", 32.143, 173.000],
  ["M9", 32.143, 175.000],
  ["M9", 67.858, 17.000],
  ["M9", 67.858, 19.000],
  ["M9", 67.858, 21.000],
  ["M9", 67.858, 23.000],
  ["M9", 67.858, 25.000],
  ["M9", 67.858, 27.000],
  ["M9", 67.858, 29.000],
  ["M9", 67.858, 31.000],
  ["M9", 67.858, 33.000],
  ["M9", 75.001, 17.000],
  ["M9", 75.001, 19.000],
  ["M9", 75.001, 21.000],
  ["M9", 75.001, 23.000],
  ["M9", 75.001, 25.000],
  ["M9", 75.001, 27.000],
  ["M9", 75.001, 29.000],
  ["M9", 75.001, 31.000],
  ["M9", 75.001, 33.000],
  ["M9", 82.144, 17.000],
  ["M9", 82.144, 19.000],
  ["M9", 82.144, 21.000],
  ["M9", 82.144, 23.000],
  ["M9", 82.144, 25.000],
  ["M9", 82.144, 27.000],
  ["M9", 82.144, 29.000],
  ["M9", 82.144, 31.000],
  ["M9", 82.144, 33.000],
  ["M9", 67.858, 67.000],
  ["M9", 67.858, 69.000],
  ["M9", 67.858, 71.000],
  ["M9", 67.858, 73.000],
  ["M9", 67.858, 75.000],
  ["M9", 67.858, 77.000],
  ["M9", 67.858, 79.000],
  ["M9", 67.858, 81.000],
  ["M9", 67.858, 83.000],
  ["M9", 75.001, 67.000],
  ["M9", 75.001, 69.000],
  ["M9", 75.001, 71.000],
  ["M9", 75.001, 73.000],
  ["M9", 75.001, 75.000],
  ["M9", 75.001, 77.000],
  ["M9", 75.001, 79.000],
  ["M9", 75.001, 81.000],
  ["M9", 75.001, 83.000],
  ["M9", 82.144, 67.000],
  ["M9", 82.144, 69.000],
  ["M9", 82.144, 71.000],
  ["M9", 82.144, 73.000],
  ["M9", 82.144, 75.000],
  ["M9", 82.144, 77.000],
  ["M9", 82.144, 79.000],
  ["M9", 82.144, 81.000],
  ["M9", 82.144, 83.000],
  ["M9", 67.858, 117.000],
  ["M9", 67.858, 119.000],
  ["M9", 67.858, 121.000],
  ["M9", 67.858, 123.000],
  ["M9", 67.858, 125.000],
  ["M9", 67.858, 127.000],
  ["M9", 67.858, 129.000],
  ["M9", 67.858, 131.000],
  ["M9", 67.858, 133.000],
  ["M9", 75.001, 117.000],
  ["M9", 75.001, 119.000],
  ["M9", 75.001, 121.000],
  ["M9", 75.001, 123.000],
  ["M9", 75.001, 125.000],
  ["M9", 75.001, 127.000],
  ["M9", 75.001, 129.000],
  ["M9", 75.001, 131.000],
  ["M9", 75.001, 133.000],
  ["M9", 82.144, 117.000],
  ["M9", 82.144, 119.000],
  ["M9", 82.144, 121.000],
  ["M9", 82.144, 123.000],
  ["M9", 82.144, 125.000],
  ["M9", 82.144, 127.000],
  ["M9", 82.144, 129.000],
  ["M9", 82.144, 131.000],
  ["M9", 82.144, 133.000],
  ["M9", 67.858, 167.000],
  ["M9", 67.858, 169.000],
  ["M9", 67.858, 171.000],
  ["M9", 67.858, 173.000],
  ["M9", 67.858, 175.000],
  ["M9", 75.001, 167.000],
  ["M9", 75.001, 169.000],
  ["M9", 75.001, 171.000],
  ["M9", 75.001, 173.000],
  ["M9", 75.001, 175.000],
  ["M9", 82.144, 167.000],
  ["M9", 82.144, 169.000],
  ["M9", 82.144, 171.000],
  ["M9", 82.144, 173.000],
  ["M9", 82.144, 175.000],
  ["M9", 117.859, 17.000],
  ["M9", 117.859, 19.000],
  ["M9", 117.859, 21.000],
  ["M9", 117.859, 23.000],
  ["M9", 117.859, 25.000],
  ["M9", 117.859, 27.000],
  ["M9", 117.859, 29.000],
  ["M9", 117.859, 31.000],
  ["M9", 117.859, 33.000],
  ["M9", 125.002, 17.000],
  ["M9", 125.002, 19.000],
  ["M9", 125.002, 21.000],
  ["M9", 125.002, 23.000],
  ["M9", 125.002, 25.000],
  ["M9", 125.002, 27.000],
  ["M9", 125.002, 29.000],
  ["M9", 125.002, 31.000],
  ["M9", 125.002, 33.000],
  ["M9", 132.145, 17.000],
  ["M9", 132.145, 19.000],
  ["M9", 132.145, 21.000],
  ["M9", 132.145, 23.000],
  ["M9", 132.145, 25.000],
  ["M9", 132.145, 27.000],
  ["M9", 132.145, 29.000],
  ["M9", 132.145, 31.000],
  ["M9", 132.145, 33.000],
  ["M9", 117.859, 67.000],
  ["M9", 117.859, 69.000],
  ["M9", 117.859, 71.000],
  ["M9", 117.859, 73.000],
  ["M9", 117.859, 75.000],
  ["M9", 117.859, 77.000],
  ["M9", 117.859, 79.000],
  ["M9", 117.859, 81.000],
  ["M9", 117.859, 83.000],
  ["M9", 125.002, 67.000],
  ["M9", 125.002, 69.000],
  ["M9", 125.002, 71.000],
  ["M9", 125.002, 73.000],
  ["M9", 125.002, 75.000],
  ["M9", 125.002, 77.000],
  ["M9", 125.002, 79.000],
  ["M9", 125.002, 81.000],
  ["M9", 125.002, 83.000],
  ["M9", 132.145, 67.000],
  ["M9", 132.145, 69.000],
  ["M9", 132.145, 71.000],
  ["M9", 132.145, 73.000],
  ["M9", 132.145, 75.000],
  ["M9", 132.145, 77.000],
  ["M9", 132.145, 79.000],
  ["M9", 132.145, 81.000],
  ["M9", 132.145, 83.000],
  ["M9", 117.859, 117.000],
  ["M9", 117.859, 119.000],
  ["M9", 117.859, 121.000],
  ["M9", 117.859, 123.000],
  ["M9", 117.859, 125.000],
  ["M9", 117.859, 127.000],
  ["M9", 117.859, 129.000],
  ["M9", 117.859, 131.000],
  ["M9", 117.859, 133.000],
  ["M9", 125.002, 117.000],
  ["M9", 125.002, 119.000],
  ["M9", 125.002, 121.000],
  ["M9", 125.002, 123.000],
  ["M9", 125.002, 125.000],
  ["M9", 125.002, 127.000],
  ["M9", 125.002, 129.000],
  ["M9", 125.002, 131.000],
  ["M9", 125.002, 133.000],
  ["M9", 132.145, 117.000],
  ["M9", 132.145, 119.000],
  ["M9", 132.145, 121.000],
  ["M9", 132.145, 123.000],
  ["M9", 132.145, 125.000],
  ["M9", 132.145, 127.000],
  ["M9", 132.145, 129.000],
  ["M9", 132.145, 131.000],
  ["M9", 132.145, 133.000],
  ["M9", 117.859, 167.000],
  ["M9", 117.859, 169.000],
  ["M9", 117.859, 171.000],
  ["M9", 117.859, 173.000],
  ["M9", 117.859, 175.000],
  ["M9", 125.002, 167.000],
  ["M9", 125.002, 169.000],
  ["M9", 125.002, 171.000],
  ["M9", 125.002, 173.000],
  ["M9", 125.002, 175.000],
  ["M9", 132.145, 167.000],
  ["M9", 132.145, 169.000],
  ["M9", 132.145, 171.000],
  ["M9", 132.145, 173.000],
  ["M9", 132.145, 175.000],
  ["M9", 167.860, 17.000],
  ["M9", 167.860, 19.000],
  ["M9", 167.860, 21.000],
  ["M9", 167.860, 23.000],
  ["M9", 167.860, 25.000],
  ["M9", 167.860, 27.000],
  ["M9", 167.860, 29.000],
  ["M9", 167.860, 31.000],
  ["M9", 167.860, 33.000],
  ["M9", 175.003, 17.000],
  ["M9", 175.003, 19.000],
  ["M9", 175.003, 21.000],
  ["M9", 175.003, 23.000],
  ["M9", 175.003, 25.000],
  ["M9", 175.003, 27.000],
  ["M9", 175.003, 29.000],
  ["M9", 175.003, 31.000],
  ["M9", 175.003, 33.000],
  ["M9", 182.146, 17.000],
  ["M9", 182.146, 19.000],
  ["M9", 182.146, 21.000],
  ["M9", 182.146, 23.000],
  ["M9", 182.146, 25.000],
  ["M9", 182.146, 27.000],
  ["M9", 182.146, 29.000],
  ["M9", 182.146, 31.000],
  ["M9", 182.146, 33.000],
  ["M9", 167.860, 67.000],
  ["M9", 167.860, 69.000],
  ["M9", 167.860, 71.000],
  ["M9", 167.860, 73.000],
  ["M9", 167.860, 75.000],
  ["M9", 167.860, 77.000],
  ["M9", 167.860, 79.000],
  ["M9", 167.860, 81.000],
  ["M9", 167.860, 83.000],
  ["M9", 175.003, 67.000],
  ["M9", 175.003, 69.000],
  ["M9", 175.003, 71.000],
  ["M9", 175.003, 73.000],
  ["M9", 175.003, 75.000],
  ["M9", 175.003, 77.000],
  ["M9", 175.003, 79.000],
  ["M9", 175.003, 81.000],
  ["M9", 175.003, 83.000],
  ["M9", 182.146, 67.000],
  ["M9", 182.146, 69.000],
  ["M9", 182.146, 71.000],
  ["M9", 182.146, 73.000],
  ["M9", 182.146, 75.000],
  ["M9", 182.146, 77.000],
  ["M9", 182.146, 79.000],
  ["M9", 182.146, 81.000],
  ["M9", 182.146, 83.000],
  ["M9", 167.860, 117.000],
  ["M9", 167.860, 119.000],
  ["M9", 167.860, 121.000],
  ["M9", 167.860, 123.000],
  ["M9", 167.860, 125.000],
  ["M9", 167.860, 127.000],
  ["M9", 167.860, 129.000],
  ["M9", 167.860, 131.000],
  ["M9", 167.860, 133.000],
  ["M9", 175.003, 117.000],
  ["M9", 175.003, 119.000],
  ["M9", 175.003, 121.000],
  ["M9", 175.003, 123.000],
  ["M9", 175.003, 125.000],
  ["M9", 175.003, 127.000],
  ["M9", 175.003, 129.000],
  ["M9", 175.003, 131.000],
  ["M9", 175.003, 133.000],
  ["M9", 182.146, 117.000],
  ["M9", 182.146, 119.000],
  ["M9", 182.146, 121.000],
  ["M9", 182.146, 123.000],
  ["M9", 182.146, 125.000],
  ["M9", 182.146, 127.000],
  ["M9", 182.146, 129.000],
  ["M9", 182.146, 131.000],
  ["M9", 182.146, 133.000],
  ["M9", 167.860, 167.000],
  ["M9", 167.860, 169.000],
  ["M9", 167.860, 171.000],
  ["M9", 167.860, 173.000],
  ["M9", 167.860, 175.000],
  ["M9", 175.003, 167.000],
  ["M9", 175.003, 169.000],
  ["M9", 175.003, 171.000],
  ["M9", 175.003, 173.000],
  ["M9", 175.003, 175.000],
  ["M9", 182.146, 167.000],
  ["M9", 182.146, 169.000],
  ["M9", 182.146, 171.000],
  ["M9", 182.146, 173.000],
  ["M9", 182.146, 175.000],
  ["M9", 217.861, 17.000],
  ["M9", 217.861, 19.000],
  ["M9", 217.861, 21.000],
  ["M9", 217.861, 23.000],
  ["M9", 217.861, 25.000],
  ["M9", 217.861, 27.000],
  ["M9", 217.861, 29.000],
  ["M9", 217.861, 31.000],
  ["M9", 217.861, 33.000],
  ["M9", 225.004, 17.000],
  ["M9", 225.004, 19.000],
  ["M9", 225.004, 21.000],
  ["M9", 225.004, 23.000],
  ["M9", 225.004, 25.000],
  ["M9", 225.004, 27.000],
  ["M9", 225.004, 29.000],
  ["M9", 225.004, 31.000],
  ["M9", 225.004, 33.000],
  ["M9", 232.147, 17.000],
  ["M9", 232.147, 19.000],
  ["M9", 232.147, 21.000],
  ["M9", 232.147, 23.000],
  ["M9", 232.147, 25.000],
  ["M9", 232.147, 27.000],
  ["M9", 232.147, 29.000],
  ["M9", 232.147, 31.000],
  ["M9", 232.147, 33.000],
  ["M9", 217.861, 67.000],
  ["M9", 217.861, 69.000],
  ["M9", 217.861, 71.000],
  ["M9", 217.861, 73.000],
  ["M9", 217.861, 75.000],
  ["M9", 217.861, 77.000],
  ["M9", 217.861, 79.000],
  ["M9", 217.861, 81.000],
  ["M9", 217.861, 83.000],
  ["M9", 225.004, 67.000],
  ["M9", 225.004, 69.000],
  ["M9", 225.004, 71.000],
  ["M9", 225.004, 73.000],
  ["M9", 225.004, 75.000],
  ["M9", 225.004, 77.000],
  ["M9", 225.004, 79.000],
  ["M9", 225.004, 81.000],
  ["M9", 225.004, 83.000],
  ["M9", 232.147, 67.000],
  ["M9", 232.147, 69.000],
  ["M9", 232.147, 71.000],
  ["M9", 232.147, 73.000],
  ["M9", 232.147, 75.000],
  ["M9", 232.147, 77.000],
  ["M9", 232.147, 79.000],
  ["M9", 232.147, 81.000],
  ["M9", 232.147, 83.000],
  ["M9", 217.861, 117.000],
  ["M9", 217.861, 119.000],
  ["M9", 217.861, 121.000],
  ["M9", 217.861, 123.000],
  ["M9", 217.861, 125.000],
  ["M9", 217.861, 127.000],
  ["M9", 217.861, 129.000],
  ["M9", 217.861, 131.000],
  ["M9", 217.861, 133.000],
  ["M9", 225.004, 117.000],
  ["M9", 225.004, 119.000],
  ["M9", 225.004, 121.000],
  ["M9", 225.004, 123.000],
  ["M9", 225.004, 125.000],
  ["M9", 225.004, 127.000],
  ["M9", 225.004, 129.000],
  ["M9", 225.004, 131.000],
  ["M9", 225.004, 133.000],
  ["M9", 232.147, 117.000],
  ["M9", 232.147, 119.000],
  ["M9", 232.147, 121.000],
  ["M9", 232.147, 123.000],
  ["M9", 232.147, 125.000],
  ["M9", 232.147, 127.000],
  ["M9", 232.147, 129.000],
  ["M9", 232.147, 131.000],
  ["M9", 232.147, 133.000],
  ["M9", 217.861, 167.000],
  ["M9", 217.861, 169.000],
  ["M9", 217.861, 171.000],
  ["M9", 217.861, 173.000],
  ["M9", 217.861, 175.000],
  ["M9", 225.004, 167.000],
  ["M9", 225.004, 169.000],
  ["M9", 225.004, 171.000],
  ["M9", 225.004, 173.000],
  ["M9", 225.004, 175.000],
  ["M9", 232.147, 167.000],
  ["M9", 232.147, 169.000],
  ["M9", 232.147, 171.000],
  ["M9", 232.147, 173.000],
  ["M9", 232.147, 175.000],
  ["M9", 267.862, 17.000],
  ["M9", 267.862, 19.000],
  ["M9", 267.862, 21.000],
  ["M9", 267.862, 23.000],
  ["M9", 267.862, 25.000],
  ["M9", 267.862, 27.000],
  ["M9", 267.862, 29.000],
  ["M9", 267.862, 31.000],
  ["M9", 267.862, 33.000],
  ["M9", 275.005, 17.000],
  ["M9", 275.005, 19.000],
  ["M9", 275.005, 21.000],
  ["M9", 275.005, 23.000],
  ["M9", 275.005, 25.000],
  ["M9", 275.005, 27.000],
  ["M9", 275.005, 29.000],
  ["M9", 275.005, 31.000],
  ["M9", 275.005, 33.000],
  ["M9", 267.862, 67.000],
  ["M9", 267.862, 69.000],
  ["M9", 267.862, 71.000],
  ["M9", 267.862, 73.000],
  ["M9", 267.862, 75.000],
  ["M9", 267.862, 77.000],
  ["M9", 267.862, 79.000],
  ["M9", 267.862, 81.000],
  ["M9", 267.862, 83.000],
  ["M9", 275.005, 67.000],
  ["M9", 275.005, 69.000],
  ["M9", 275.005, 71.000],
  ["M9", 275.005, 73.000],
  ["M9", 275.005, 75.000],
  ["M9", 275.005, 77.000],
  ["M9", 275.005, 79.000],
  ["M9", 275.005, 81.000],
  ["M9", 275.005, 83.000],
  ["M9", 267.862, 117.000],
  ["M9", 267.862, 119.000],
  ["M9", 267.862, 121.000],
  ["M9", 267.862, 123.000],
  ["M9", 267.862, 125.000],
  ["M9", 267.862, 127.000],
  ["M9", 267.862, 129.000],
  ["M9", 267.862, 131.000],
  ["M9", 267.862, 133.000],
  ["M9", 275.005, 117.000],
  ["M9", 275.005, 119.000],
  ["M9", 275.005, 121.000],
  ["M9", 275.005, 123.000],
  ["M9", 275.005, 125.000],
  ["M9", 275.005, 127.000],
  ["M9", 275.005, 129.000],
  ["M9", 275.005, 131.000],
  ["M9", 275.005, 133.000],
  ["M9", 267.862, 167.000],
  ["M9", 267.862, 169.000],
  ["M9", 267.862, 171.000],
  ["M9", 267.862, 173.000],
  ["M9", 267.862, 175.000],
  ["M9", 275.005, 167.000],
  ["M9", 275.005, 169.000],
  ["M9", 275.005, 171.000],
  ["M9", 275.005, 173.000],
  ["M9", 275.005, 175.000],
]
sources.VSS = [
  ["M9", 42.857, 42.000],
  ["M9", 42.857, 44.000],
  ["M9", 42.857, 46.000],
  ["M9", 42.857, 48.000],
  ["M9", 42.857, 50.000],
  ["M9", 42.857, 52.000],
  ["M9", 42.857, 54.000],
  ["M9", 42.857, 56.000],
  ["M9", 42.857, 58.000],
  ["M9", 50.000, 42.000],
  ["M9", 50.000, 44.000],
  ["M9", 50.000, 46.000],
  ["M9", 50.000, 48.000],
  ["M9", 50.000, 50.000],
  ["M9", 50.000, 52.000],
  ["M9", 50.000, 54.000],
  ["M9", 50.000, 56.000],
  ["M9", 50.000, 58.000],
  ["M9", 57.143, 42.000],
  ["M9", 57.143, 44.000],
  ["M9", 57.143, 46.000],
  ["M9", 57.143, 48.000],
  ["M9", 57.143, 50.000],
  ["M9", 57.143, 52.000],
  ["M9", 57.143, 54.000],
  ["M9", 57.143, 56.000],
  ["M9", 57.143, 58.000],
  ["M9", 42.857, 92.000],
  ["M9", 42.857, 94.000],
  ["M9", 42.857, 96.000],
  ["M9", 42.857, 98.000],
  ["M9", 42.857, 100.000],
  ["M9", 42.857, 102.000],
  ["M9", 42.857, 104.000],
  ["M9", 42.857, 106.000],
  ["M9", 42.857, 108.000],
  ["M9", 50.000, 92.000],
  ["M9", 50.000, 94.000],
  ["M9", 50.000, 96.000],
  ["M9", 50.000, 98.000],
  ["M9", 50.000, 100.000],
  ["M9", 50.000, 102.000],
  ["M9", 50.000, 104.000],
  ["M9", 50.000, 106.000],
  ["M9", 50.000, 108.000],
  ["M9", 57.143, 92.000],
  ["M9", 57.143, 94.000],
  ["M9", 57.143, 96.000],
  ["M9", 57.143, 98.000],
  ["M9", 57.143, 100.000],
  ["M9", 57.143, 102.000],
  ["M9", 57.143, 104.000],
  ["M9", 57.143, 106.000],
  ["M9", 57.143, 108.000],
  ["M9", 42.857, 142.000],
  ["M9", 42.857, 144.000],
  ["M9", 42.857, 146.000],
  ["M9", 42.857, 148.000],
  ["M9", 42.857, 150.000],
  ["M9", 42.857, 152.000],
  ["M9", 42.857, 154.000],
  ["M9", 42.857, 156.000],
  ["M9", 42.857, 158.000],
  ["M9", 50.000, 142.000],
  ["M9", 50.000, 144.000],
  ["M9", 50.000, 146.000],
  ["M9", 50.000, 148.000],
  ["M9", 50.000, 150.000],
  ["M9", 50.000, 152.000],
  ["M9", 50.000, 154.000],
  ["M9", 50.000, 156.000],
  ["M9", 50.000, 158.000],
  ["M9", 57.143, 142.000],
  ["M9", 57.143, 144.000],
  ["M9", 57.143, 146.000],
  ["M9", 57.143, 148.000],
  ["M9", 57.143, 150.000],
  ["M9", 57.143, 152.000],
  ["M9", 57.143, 154.000],
  ["M9", 57.143, 156.000],
  ["M9", 57.143, 158.000],
  ["M9", 107.144, 42.000],
  ["M9", 107.144, 44.000],
  ["M9", 107.144, 46.000],
  ["M9", 107.144, 48.000],
  ["M9", 107.144, 50.000],
  ["M9", 107.144, 52.000],
  ["M9", 107.144, 54.000],
  ["M9", 107.144, 56.000],
  ["M9", 107.144, 58.000],
  ["M9", 92.858, 42.000],
  ["M9", 92.858, 44.000],
  ["M9", 92.858, 46.000],
  ["M9", 92.858, 48.000],
  ["M9", 92.858, 50.000],
  ["M9", 92.858, 52.000],
  ["M9", 92.858, 54.000],
  ["M9", 92.858, 56.000],
  ["M9", 92.858, 58.000],
  ["M9", 100.001, 42.000],
  ["M9", 100.001, 44.000],
  ["M9", 100.001, 46.000],
  ["M9", 100.001, 48.000],
  ["M9", 100.001, 50.000],
  ["M9", 100.001, 52.000],
  ["M9", 100.001, 54.000],
  ["M9", 100.001, 56.000],
  ["M9", 100.001, 58.000],
  ["M9", 107.144, 92.000],
  ["M9", 107.144, 94.000],
  ["M9", 107.144, 96.000],
  ["M9", 107.144, 98.000],
  ["M9", 107.144, 100.000],
  ["M9", 107.144, 102.000],
  ["M9", 107.144, 104.000],
  ["M9", 107.144, 106.000],
  ["M9", 107.144, 108.000],
  ["M9", 92.858, 92.000],
  ["M9", 92.858, 94.000],
  ["M9", 92.858, 96.000],
  ["M9", 92.858, 98.000],
  ["M9", 92.858, 100.000],
  ["M9", 92.858, 102.000],
  ["M9", 92.858, 104.000],
  ["M9", 92.858, 106.000],
  ["M9", 92.858, 108.000],
  ["M9", 100.001, 92.000],
  ["M9", 100.001, 94.000],
  ["M9", 100.001, 96.000],
  ["M9", 100.001, 98.000],
  ["M9", 100.001, 100.000],
  ["M9", 100.001, 102.000],
  ["M9", 100.001, 104.000],
  ["M9", 100.001, 106.000],
  ["M9", 100.001, 108.000],
  ["M9", 107.144, 142.000],
  ["M9", 107.144, 144.000],
  ["M9", 107.144, 146.000],
  ["M9", 107.144, 148.000],
  ["M9", 107.144, 150.000],
  ["M9", 107.144, 152.000],
  ["M9", 107.144, 154.000],
  ["M9", 107.144, 156.000],
  ["M9", 107.144, 158.000],
  ["M9", 92.858, 142.000],
  ["M9", 92.858, 144.000],
  ["M9", 92.858, 146.000],
  ["M9", 92.858, 148.000],
  ["M9", 92.858, 150.000],
  ["M9", 92.858, 152.000],
  ["M9", 92.858, 154.000],
  ["M9", 92.858, 156.000],
  ["M9", 92.858, 158.000],
  ["M9", 100.001, 142.000],
  ["M9", 100.001, 144.000],
  ["M9", 100.001, 146.000],
  ["M9", 100.001, 148.000],
  ["M9", 100.001, 150.000],
  ["M9", 100.001, 152.000],
  ["M9", 100.001, 154.000],
  ["M9", 100.001, 156.000],
  ["M9", 100.001, 158.000],
  ["M9", 142.859, 42.000],
  ["M9", 142.859, 44.000],
  ["M9", 142.859, 46.000],
  ["M9", 142.859, 48.000],
  ["M9", 142.859, 50.000],
  ["M9", 142.859, 52.000],
  ["M9", 142.859, 54.000],
  ["M9", 142.859, 56.000],
  ["M9", 142.859, 58.000],
  ["M9", 150.002, 42.000],
  ["M9", 150.002, 44.000],
  ["M9", 150.002, 46.000],
  ["M9", 150.002, 48.000],
  ["M9", 150.002, 50.000],
  ["M9", 150.002, 52.000],
  ["M9", 150.002, 54.000],
  ["M9", 150.002, 56.000],
  ["M9", 150.002, 58.000],
  ["M9", 157.145, 42.000],
  ["M9", 157.145, 44.000],
  ["M9", 157.145, 46.000],
  ["M9", 157.145, 48.000],
  ["M9", 157.145, 50.000],
  ["M9", 157.145, 52.000],
  ["M9", 157.145, 54.000],
  ["M9", 157.145, 56.000],
  ["M9", 157.145, 58.000],
  ["M9", 142.859, 92.000],
  ["M9", 142.859, 94.000],
  ["M9", 142.859, 96.000],
  ["M9", 142.859, 98.000],
  ["M9", 142.859, 100.000],
  ["M9", 142.859, 102.000],
  ["M9", 142.859, 104.000],
  ["M9", 142.859, 106.000],
  ["M9", 142.859, 108.000],
  ["M9", 150.002, 92.000],
  ["M9", 150.002, 94.000],
  ["M9", 150.002, 96.000],
  ["M9", 150.002, 98.000],
  ["M9", 150.002, 100.000],
  ["M9", 150.002, 102.000],
  ["M9", 150.002, 104.000],
  ["M9", 150.002, 106.000],
  ["M9", 150.002, 108.000],
  ["M9", 157.145, 92.000],
  ["M9", 157.145, 94.000],
  ["M9", 157.145, 96.000],
  ["M9", 157.145, 98.000],
  ["M9", 157.145, 100.000],
  ["M9", 157.145, 102.000],
  ["M9", 157.145, 104.000],
  ["M9", 157.145, 106.000],
  ["M9", 157.145, 108.000],
  ["M9", 142.859, 142.000],
  ["M9", 142.859, 144.000],
  ["M9", 142.859, 146.000],
  ["M9", 142.859, 148.000],
  ["M9", 142.859, 150.000],
  ["M9", 142.859, 152.000],
  ["M9", 142.859, 154.000],
  ["M9", 142.859, 156.000],
  ["M9", 142.859, 158.000],
  ["M9", 150.002, 142.000],
  ["M9", 150.002, 144.000],
  ["M9", 150.002, 146.000],
  ["M9", 150.002, 148.000],
  ["M9", 150.002, 150.000],
  ["M9", 150.002, 152.000],
  ["M9", 150.002, 154.000],
  ["M9", 150.002, 156.000],
  ["M9", 150.002, 158.000],
  ["M9", 157.145, 142.000],
  ["M9", 157.145, 144.000],
  ["M9", 157.145, 146.000],
  ["M9", 157.145, 148.000],
  ["M9", 157.145, 150.000],
  ["M9", 157.145, 152.000],
  ["M9", 157.145, 154.000],
  ["M9", 157.145, 156.000],
  ["M9", 157.145, 158.000],
  ["M9", 192.860, 42.000],
  ["M9", 192.860, 44.000],
  ["M9", 192.860, 46.000],
  ["M9", 192.860, 48.000],
  ["M9", 192.860, 50.000],
  ["M9", 192.860, 52.000],
  ["M9", 192.860, 54.000],
  ["M9", 192.860, 56.000],
  ["M9", 192.860, 58.000],
  ["M9", 200.003, 42.000],
  ["M9", 200.003, 44.000],
  ["M9", 200.003, 46.000],
  ["M9", 200.003, 48.000],
  ["M9", 200.003, 50.000],
  ["M9", 200.003, 52.000],
  ["M9", 200.003, 54.000],
  ["M9", 200.003, 56.000],
  ["M9", 200.003, 58.000],
  ["M9", 207.146, 42.000],
  ["M9", 207.146, 44.000],
  ["M9", 207.146, 46.000],
  ["M9", 207.146, 48.000],
  ["M9", 207.146, 50.000],
  ["M9", 207.146, 52.000],
  ["M9", 207.146, 54.000],
  ["M9", 207.146, 56.000],
  ["M9", 207.146, 58.000],
  ["M9", 192.860, 92.000],
  ["M9", 192.860, 94.000],
  ["M9", 192.860, 96.000],
  ["M9", 192.860, 98.000],
  ["M9", 192.860, 100.000],
  ["M9", 192.860, 102.000],
  ["M9", 192.860, 104.000],
  ["M9", 192.860, 106.000],
  ["M9", 192.860, 108.000],
  ["M9", 200.003, 92.000],
  ["M9", 200.003, 94.000],
  ["M9", 200.003, 96.000],
  ["M9", 200.003, 98.000],
  ["M9", 200.003, 100.000],
  ["M9", 200.003, 102.000],
  ["M9", 200.003, 104.000],
  ["M9", 200.003, 106.000],
  ["M9", 200.003, 108.000],
  ["M9", 207.146, 92.000],
  ["M9", 207.146, 94.000],
  ["M9", 207.146, 96.000],
  ["M9", 207.146, 98.000],
  ["M9", 207.146, 100.000],
  ["M9", 207.146, 102.000],
  ["M9", 207.146, 104.000],
  ["M9", 207.146, 106.000],
  ["M9", 207.146, 108.000],
  ["M9", 192.860, 142.000],
  ["M9", 192.860, 144.000],
  ["M9", 192.860, 146.000],
  ["M9", 192.860, 148.000],
  ["M9", 192.860, 150.000],
  ["M9", 192.860, 152.000],
  ["M9", 192.860, 154.000],
  ["M9", 192.860, 156.000],
  ["M9", 192.860, 158.000],
  ["M9", 200.003, 142.000],
  ["M9", 200.003, 144.000],
  ["M9", 200.003, 146.000],
  ["M9", 200.003, 148.000],
  ["M9", 200.003, 150.000],
  ["M9", 200.003, 152.000],
  ["M9", 200.003, 154.000],
  ["M9", 200.003, 156.000],
  ["M9", 200.003, 158.000],
  ["M9", 207.146, 142.000],
  ["M9", 207.146, 144.000],
  ["M9", 207.146, 146.000],
  ["M9", 207.146, 148.000],
  ["M9", 207.146, 150.000],
  ["M9", 207.146, 152.000],
  ["M9", 207.146, 154.000],
  ["M9", 207.146, 156.000],
  ["M9", 207.146, 158.000],
  ["M9", 242.861, 42.000],
  ["M9", 242.861, 44.000],
  ["M9", 242.861, 46.000],
  ["M9", 242.861, 48.000],
  ["M9", 242.861, 50.000],
  ["M9", 242.861, 52.000],
  ["M9", 242.861, 54.000],
  ["M9", 242.861, 56.000],
  ["M9", 242.861, 58.000],
  ["M9", 250.004, 42.000],
  ["M9", 250.004, 44.000],
  ["M9", 250.004, 46.000],
  ["M9", 250.004, 48.000],
  ["M9", 250.004, 50.000],
  ["M9", 250.004, 52.000],
  ["M9", 250.004, 54.000],
  ["M9", 250.004, 56.000],
  ["M9", 250.004, 58.000],
  ["M9", 257.147, 42.000],
  ["M9", 257.147, 44.000],
  ["M9", 257.147, 46.000],
  ["M9", 257.147, 48.000],
  ["M9", 257.147, 50.000],
  ["M9", 257.147, 52.000],
  ["M9", 257.147, 54.000],
  ["M9", 257.147, 56.000],
  ["M9", 257.147, 58.000],
  ["M9", 242.861, 92.000],
  ["M9", 242.861, 94.000],
  ["M9", 242.861, 96.000],
  ["M9", 242.861, 98.000],
  ["M9", 242.861, 100.000],
  ["M9", 242.861, 102.000],
  ["M9", 242.861, 104.000],
  ["M9", 242.861, 106.000],
  ["M9", 242.861, 108.000],
  ["M9", 250.004, 92.000],
  ["M9", 250.004, 94.000],
  ["M9", 250.004, 96.000],
  ["M9", 250.004, 98.000],
  ["M9", 250.004, 100.000],
  ["M9", 250.004, 102.000],
  ["M9", 250.004, 104.000],
  ["M9", 250.004, 106.000],
  ["M9", 250.004, 108.000],
  ["M9", 257.147, 92.000],
  ["M9", 257.147, 94.000],
  ["M9", 257.147, 96.000],
  ["M9", 257.147, 98.000],
  ["M9", 257.147, 100.000],
  ["M9", 257.147, 102.000],
  ["M9", 257.147, 104.000],
  ["M9", 257.147, 106.000],
  ["M9", 257.147, 108.000],
  ["M9", 242.861, 142.000],
  ["M9", 242.861, 144.000],
  ["M9", 242.861, 146.000],
  ["M9", 242.861, 148.000],
  ["M9", 242.861, 150.000],
  ["M9", 242.861, 152.000],
  ["M9", 242.861, 154.000],
  ["M9", 242.861, 156.000],
  ["M9", 242.861, 158.000],
  ["M9", 250.004, 142.000],
  ["M9", 250.004, 144.000],
  ["M9", 250.004, 146.000],
  ["M9", 250.004, 148.000],
  ["M9", 250.004, 150.000],
  ["M9", 250.004, 152.000],
  ["M9", 250.004, 154.000],
  ["M9", 250.004, 156.000],
  ["M9", 250.004, 158.000],
  ["M9", 257.147, 142.000],
  ["M9", 257.147, 144.000],
  ["M9", 257.147, 146.000],
  ["M9", 257.147, 148.000],
  ["M9", 257.147, 150.000],
  ["M9", 257.147, 152.000],
  ["M9", 257.147, 154.000],
  ["M9", 257.147, 156.000],
  ["M9", 257.147, 158.000],
]
