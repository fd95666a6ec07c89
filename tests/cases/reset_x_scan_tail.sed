# Bad input for the reset simulation's self-test: the top's scan tail
# registers load their input at every edge and have no reset
/^ *if (scan_en)$/{
N
/\n *scan_tail_q\[[^]]*\] <= scan_tail_d\[[^]]*\];$/s/^ *if (scan_en)\n//
}
/^ *else if (.*)$/{
N
/\n *scan_tail_q\[[^]]*\] <= 1'b0;$/d
}
