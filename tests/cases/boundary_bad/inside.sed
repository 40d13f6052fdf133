s/^output partial_sum\[0\] [0-9.]* /output partial_sum[0] 250.00 /
s/^input scan_in\[0\] [0-9.]* /input scan_in[0] 0.6000 /
