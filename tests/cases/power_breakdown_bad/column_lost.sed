# fails with: no column total_w
# the last column is cut from every line
s/\t[^\t]*$//
