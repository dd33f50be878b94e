s/^\(      \.enable      (\)group_enable),$/\1group == 3 ? 1'b0 : group_enable),/
