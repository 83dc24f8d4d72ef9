# later stages of the grade's top, beside the engine's

# ECO on the routed database
# setup is repaired on the extracted wires before hold, in one session with both corners, so that hold repair
# keeps the setup slack at SS; that session reads the fast corner's hold at the ports about 5 ps better than
# one with the fast corner alone, so the hold uncertainty takes 5 ps more
set eco_setup_margin 15
# the long wires from the issue register to the column copies broke the slew limit once extracted (a far pin at
# 0.35 ns against 0.32 in run grade-r4), so electrical repair runs on the extracted wires first
set eco_slew_margin 10
set eco_hold_uncertainty 20

# clock trees
# the write queue's clock gates stand high in the tree, about 220 ps before the mean arrival that the port
# budgets count from, and their enables come from write_valid, which missed by 2 ps at SS (run grade-r3), so each
# waits behind one small buffer; the 600 registers behind them move the top's mean by about 1 ps
set gate_waits {u_write_dispatch.g_entry*.u_gate.u_icg BUFx2_ASAP7_75t_L}
