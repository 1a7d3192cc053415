# Skew schedule for core_clk. Offsets are in ps from the mean arrival of the
# flops that have none; the clock-tree stage realizes them and the skew
# check measures them. A reader defines schedule_entry before sourcing.

# macros, early
schedule_entry window_macros \
  -sinks {u_window_a0.u_macro/wclk u_window_a0.u_macro/rclk u_window_a1.u_macro/wclk u_window_a1.u_macro/rclk
          u_window_b0.u_macro/wclk u_window_b0.u_macro/rclk u_window_b1.u_macro/wclk u_window_b1.u_macro/rclk} \
  -path {window writer and arbiter registers to the window memories' address and data inputs} \
  -offset -40 \
  -reason {An early macro clock takes hold delay off every macro input at FF.}

schedule_entry decision_macros \
  -sinks {u_decision_store.u_neighbor0.u_macro/clk u_decision_store.u_neighbor1.u_macro/clk
          u_decision_store.u_previous0.u_macro/clk u_decision_store.u_previous1.u_macro/clk} \
  -path {decision loader and readers to the decision memories' inputs} \
  -offset -30 \
  -reason {An early macro clock takes hold delay off every macro input at FF. The group hangs on the decision unit gate's trunk net, the earliest point that the tree offers it, which at FF reaches these pins 17 to 22 ps later than a -40 ps plan asks (runs R13 and R14); -30 ps lies within 20 ps of what that point gives at SS, TT and FF.}

schedule_entry phase_write \
  -sinks {u_phase.u_macro/wclk} \
  -path {first-pass phase writer registers to the phase history's write inputs} \
  -offset -30 \
  -reason {An early macro clock takes hold delay off every macro input at FF. The write clock hangs on the first branch's top tree net, whose arrival lay 22.6 ps later than a -40 ps plan asks, while the branch's trunk lay 25.4 ps earlier (trials T2 to T4, with the spare cells in); -30 ps lies within 20 ps of the tree net.}

schedule_entry phase_read \
  -sinks {u_phase.u_macro/rclk} \
  -path {second-pass position registers to the phase history's read inputs} \
  -offset -40 \
  -reason {An early macro clock takes hold delay off every macro input at FF.}

schedule_entry tap_macro \
  -sinks {u_tap_store.u_tap_ram.u_macro/clk} \
  -path {tap store and host bridge registers to the tap memory's inputs} \
  -offset -40 \
  -reason {An early macro clock takes hold delay off every macro input at FF.}
