s/^module smoother (/module smoother_mutant (/
s/^  assign slope_phase = !first_phase && !slopes_done;/  assign slope_phase = !first_phase \&\& !1'b0;/
