# The layout's ports, pins, pin order and outline against release 2.2's final DEF, as make
# release-rebuild RELEASE=2.2 builds it, so that the 2.3 block drops into the place of release 2.2
include = ["signoff/balsas_mod_1500.toml"]

[frozen]
start = "build/releases/2.2/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 keeps release 2.2's outline, notch and pin order; its netlist changes in the register port and the frame buffer's write side, so every cell and wire is laid out anew"
