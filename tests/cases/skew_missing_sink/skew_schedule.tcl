# The tap memory's clock pin is clk, not clock.
schedule_entry tap_macro \
  -sinks {u_tap_store.u_tap_ram.u_macro/clock} \
  -path {tap store registers to the tap memory's inputs} \
  -offset -40 \
  -reason {An early macro clock takes hold delay off every macro input at FF.}
