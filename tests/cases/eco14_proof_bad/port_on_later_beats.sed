s/^\(    if (\)\(front_first) begin\)$/\1!\2/
