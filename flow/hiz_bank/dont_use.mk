# Bank synthesis cell list

# Flops without a scan twin join the kit's own list, given on make's command line because the platform sets it
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*
