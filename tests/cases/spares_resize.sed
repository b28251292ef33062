# Puts the larger buffer of the repeater role in place of spare_s02_buf_0
s/^\(    - spare_s02_buf_0 \)BUFx2_ASAP7_75t_L /\1BUFx4_ASAP7_75t_L /
