# The tap memory would have to be clocked 450 ps after the mean of the
# unscheduled flops, past the 350 ps insertion limit for any tree.
schedule_entry tap_macro_late \
  -sinks {u_tap_store.u_tap_ram.u_macro/clk} \
  -path {tap store registers to the tap memory's inputs} \
  -offset 450 \
  -reason {An offset that no tree within the insertion limit reaches.}
