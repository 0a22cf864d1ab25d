# laypnr settings, sourced by every layout stage

# Reset gates stay as synthesis wrote them, so the placed netlist still pairs
# register by register with the RTL in the equivalence check.
set_opt_config -keep_reset_gates 1
