# fails with: block/report.json has no power_mw figure
# run: top
# file: block/report.json
# the partition's own run loses the figure that sign-off adds for each partition
/^  "power_mw": [0-9]/d
