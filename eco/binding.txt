# delta port         instance                            pin  use
# The occupancy bits are taken from the buffered copies that already carry
# them across the die. On the count registers' own outputs the extra wire
# cost their paths into the window 37 ps.
clk                  -                                   -    clock
core_reset_n         u_core_reset.u_bypass               Y    net
access_valid_n       u_reg_cdc.access_valid$_SDFF_PP0_   QN   net
access_write_n       u_reg_cdc.access_write$_DFFE_PP_    QN   net
access_addr_n[*]     u_reg_cdc.access_addr[*]$_DFFE_PP_  QN   net
log_read_done_n      rebuffer1418                        Y    net
window_count_n[0]    rebuffer1171                        Y    net
window_count_n[1]    rebuffer1172                        Y    net
window_count_n[2]    rebuffer1173                        Y    net
window_count_n[3]    rebuffer1174                        Y    net
window_count_n[4]    rebuffer3394                        Y    net
window_count_n[5]    _40846_                             Y    net
window_count_n[6]    rebuffer1179                        Y    net
rdata_next[*]        u_csr.access_rdata[*]$_DFFE_PP_     D    net
rdata_next_peak[*]   u_csr.access_rdata[*]$_DFFE_PP_     D    pin
