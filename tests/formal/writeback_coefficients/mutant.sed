s/^module sequencer (/module sequencer_mutant (/
s/^    if (state == LOAD && tap_done) begin$/    if (1'b1 \&\& tap_done) begin/
