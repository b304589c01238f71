# The layout's ports, pins, pin order and outline against release 2.1's final DEF, as make
# release-rebuild RELEASE=2.1 builds it, so that the 2.2 block drops into the place of release 2.1
include = ["signoff/balsas_mod_1500.toml"]

[frozen]
start = "build/releases/2.1/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 keeps release 2.1's outline, notch and pin order; its repair, recovery and the cells and wiring after detailed placement are laid out anew"
