s/^module prefix_adder #(/module prefix_adder_mutant #(\
  parameter int MUTANT_LEVEL = 1,\
  parameter int MUTANT_BIT = 23,/
s/| (group_propagate\[level - 1\]\[i\] & group_generate\[level - 1\]\[i - SPAN\]);/| (level == MUTANT_LEVEL \&\& i == MUTANT_BIT ? 1'b0 : group_propagate[level - 1][i] \& group_generate[level - 1][i - SPAN]);/
