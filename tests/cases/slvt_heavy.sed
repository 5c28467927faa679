# every inverter, buffer and AO32 or OA332 gate moved to SLVT, as an over-eager timing repair would leave them
s/^\( *\(INV\|BUF\|AO32\|OA332\)[^ ]*_ASAP7_75t_\)[RL] /\1SL /
