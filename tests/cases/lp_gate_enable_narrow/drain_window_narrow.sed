s/^\(                        | (loop_q & (redirect ? \)|drain_reach : |own_reach))$/\1(group == 1 ? |drain_reach[GROUP_BUCKETS + 3:4] : |drain_reach) : |own_reach))/
