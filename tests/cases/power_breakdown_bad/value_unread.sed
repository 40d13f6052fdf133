# fails with: :2: cannot read
# the first instance's switching power is text
2s/^\([^\t]*\t[^\t]*\t[^\t]*\t\)[^\t]*/\1n\/a/
