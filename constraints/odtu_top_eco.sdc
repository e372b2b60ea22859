# odtu_top constraints for the timing ECO on the routed top, in ps and fF

# The flow's constraints, then the func mode's setup exceptions on the scan
# data paths, so that the ECO's repairs leave those paths alone as sign-off's
# func mode does.
source $::env(ODTU_SRC)/constraints/odtu_top.sdc
source $::env(ODTU_SRC)/constraints/odtu_top_func.sdc
