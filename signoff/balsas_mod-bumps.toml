# The block fed at a 50 um bump pitch instead of over its own M9 pins, for the second IR-drop figure of
# the integration notes. Each rail's bumps stand on a 50 um grid, the two rails 25 um apart along x, and
# each bump feeds the nearest M9 strap of its rail at one point. Bumps over the notch are left out.
include = ["signoff/balsas_mod.toml"]

[power.sources]
VDD = [["M9", 30.08, 25.0], ["M9", 30.08, 75.0], ["M9", 73.28, 25.0], ["M9", 73.28, 75.0],
       ["M9", 127.28, 25.0], ["M9", 127.28, 75.0], ["M9", 170.48, 25.0], ["M9", 170.48, 75.0],
       ["M9", 224.48, 25.0], ["M9", 278.48, 25.0]]
VSS = [["M9", 46.28, 25.0], ["M9", 46.28, 75.0], ["M9", 100.28, 25.0], ["M9", 100.28, 75.0],
       ["M9", 154.28, 25.0], ["M9", 154.28, 75.0], ["M9", 197.48, 25.0], ["M9", 197.48, 75.0],
       ["M9", 251.48, 25.0], ["M9", 294.68, 25.0]]
