# Bin 0 no longer ranks ahead of an equal value
s/^\( *candidate_first *\)<= last_seen && tail_first;/\1<= 1'b0;/
