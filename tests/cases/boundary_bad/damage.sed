# the transmit delay outputs keep the 20 fF that the layout was closed against
/^name = "tx_delay_out_data\*"$/,/^load_ff/ s/^load_ff = .*/load_ff = 20/
