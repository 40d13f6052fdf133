# the first Metal3 box of the list loses its last coordinate
0,/^Metal3 /s/^\(Metal3 -\{0,1\}[0-9]* -\{0,1\}[0-9]* -\{0,1\}[0-9]*\) -\{0,1\}[0-9]*$/\1/
