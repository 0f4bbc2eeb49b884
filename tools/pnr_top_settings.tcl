# The router's repairs buffer wires that run over the hardened partitions, and the partitions'
# inputs, against crosstalk, which no sign-off limit asks for. At global route on the clock-tree
# database of run pcs_top 11 they put 15,800 buffers on 13,400 nets and took setup from -93 to
# -834 ps before timing repair; without these cures the same step put in 326 and left -93 ps.
# The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
