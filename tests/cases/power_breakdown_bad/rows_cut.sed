# fails with: instances of .* are not in instances.tsv
# the rows of the bracket update are cut away
/^u_solver\.u_bracket_update\./d
