# fails with: tfm_top's own instances add up to .* beyond 2%
# run: top
# the echo ingress loses its power, 1.3% of the chip but 12% of the top's own part
s/^\(u_echo_ingress\.[^\t]*\t[^\t]*\)\t.*$/\1\t0.0\t0.0\t0.0\t0.0/
