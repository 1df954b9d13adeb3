# Top-level synthesis cell list

# Flops without a scan twin join the kit's own list on make's command line, because the platform sets it. The
# reset synchronizers keep DFFASRHQNx1, the kit's only flop with an asynchronous clear.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*
