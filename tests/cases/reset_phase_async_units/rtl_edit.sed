# the units take the synchronizer's output again, which asserts between clock edges
s/^  assign core_reset = core_reset_edge & ~core_rst_sync_n;$/  assign core_reset = ~core_rst_sync_n;/
