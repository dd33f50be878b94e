# Registers whose next state the two syntheses build in different forms of
# the same XOR tree, which the sign-off equivalence check left undecided when
# the 1.0 form stood (run r15). scripts/eco_cones.py copies their cones from
# the patched synthesis down to registers, so that both netlists hold one form.
u_rewriter.u_crc.data_term_q[14]$_DFF_P_
u_rewriter.u_crc.data_term_q[18]$_DFF_P_
u_rewriter.u_crc.data_term_q[28]$_DFF_P_
u_rewriter.u_crc.data_term_q[4]$_DFF_P_
u_rewriter.u_crc.data_term_q[8]$_DFF_P_
