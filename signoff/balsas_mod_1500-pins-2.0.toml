# Release 2.1's ports, pins, pin order and outline against release 2.0's final DEF, as make
# release-rebuild RELEASE=2.0 builds it, so that the 2.1 block drops into the place of release 2.0
include = ["signoff/balsas_mod_1500.toml"]

[frozen]
start = "build/releases/2.0/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 keeps release 2.0's outline, notch and pin order; its clock tree and the cells and wiring after it are laid out anew"
