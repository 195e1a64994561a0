# Four-state check bad case: tx_valid of every egress keeps its value in reset
s/^\( *\)tx_valid <= 1'b0;$/\1tx_valid <= tx_valid;/
