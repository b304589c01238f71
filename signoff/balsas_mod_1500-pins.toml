# The layout's ports, pins, pin order and outline against release 1.4's final DEF, as make
# release-rebuild RELEASE=1.4 builds it, so that the 2.0 block drops into the current chip's floorplan
include = ["signoff/balsas_mod_1500.toml"]

[frozen]
start = "build/releases/1.4/build/toggle/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "releases 2.0 and 2.1 keep release 1.4's outline, notch and pin order; their cells and wiring are laid out anew"
