# The inverter that drives queue_data[17] of the slice becomes a buffer of the
# same threshold, so that data bit leaves the slice inverted.
/^ *INVx[0-9p]*_ASAP7_75t_\(R\|L\|SL\) .*($/{
N
s/^\( *\)INVx[0-9p]*_ASAP7_75t_\(R\|L\|SL\)\( .*\n *\.Y(queue_data\[17\])\)/\1BUFx2_ASAP7_75t_\2\3/
}
