# Deliberate fault: the sign-off tool's default mutant ~rst_n inverted in the C3 gate enable, which holds the C3 gate open out of reset.
# expect: C3 control stage pulsed in an idle window
s/^\( *\)\.enable      (~rst_n | busy_c2 | busy_c3),$/\1.enable      (rst_n | busy_c2 | busy_c3),/
