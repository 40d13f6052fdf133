# fails with: from sign-off's power_mw of .* beyond 2%
# the four SRAM macros lose their power, about an eighth of the total
s/^\([^\t]*\tRM_IHPSG13_[^\t]*\)\t.*$/\1\t0.0\t0.0\t0.0\t0.0/
