# the pin rectangle of cfg_rdata[3] moves 0.48 um west
/PIN cfg_rdata\[3\]/,/END cfg_rdata\[3\]/ s/RECT  302\.3 0 302\.5 0\.72 ;/RECT  301.82 0 302.02 0.72 ;/
