# fails with: the activity file gives no rate for u_reg_core\.
# run: top
# file: activity/activity.tcl
# the register core's clock pins lose their rates
/::so::activity(u_reg_core\..*\.CLK)/d
