# later stages of the grade's tile, beside the engine's

# ECO on the routed database
# setup is repaired on the extracted wires before hold, in one session with both corners, so that hold repair
# keeps the setup slack at SS; that session reads the fast corner's hold at the ports about 5 ps better than
# one with the fast corner alone, so the hold uncertainty takes 5 ps more
set eco_setup_margin 5
set eco_hold_uncertainty 20
