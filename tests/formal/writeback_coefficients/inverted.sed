s/^module sequencer (/module sequencer_mutant (/
s/^    if (state == LOAD && tap_done) begin$/    if (state != LOAD \&\& tap_done) begin/
