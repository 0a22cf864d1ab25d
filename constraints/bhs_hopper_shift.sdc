# Gossau-BHS hopper constraints, scan shift mode, in ps and fF
set hopper_mode shift
source constraints/bhs_hopper_func.sdc
