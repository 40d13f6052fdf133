# fails with: activity\.tcl:[0-9]+: cannot read
# run: top
# file: activity/activity.tcl
# the clock pin of one echo ingress register has text for its rate
/west_data\\\[0\\\]\\\$_DFF_PP0_\.CLK)/s/{[^ ]* /{n\/a /
