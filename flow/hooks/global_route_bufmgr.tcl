# Global routing capacity of the buffer manager

# Give M5 and M6 their whole capacity back for routing. The channels
# between each bank's link columns carry the buses of every register file
# north of them on M3 and M5, and with 15% of M5 held back the router sent
# the clock net delaynet_18_clk around bank 3's channel in routing-5 and
# routing-6 (151.6 um for pins within 15 x 40 um), so that one gated
# read-data tree came out 94 ps late. M5 and M6 lie above the register
# files' M4 pins and their crowding, which the floorplan's 15% on M2 to
# M4 is kept for.
set_global_routing_layer_adjustment M5-M6 0.0
