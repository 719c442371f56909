# Pin placement from the pin order

source $::env(REPO)/flow/pin_order.tcl
source $::env(REPO)/scripts/flow/pins_util.tcl

place_level_pins $pin_order($::env(DESIGN_NAME))
