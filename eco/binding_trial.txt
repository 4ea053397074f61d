# delta port         instance or register                 pin  use
# Registers are found by name in any base, so the bits come from the registers'
# own outputs. Release 1.2 took them from buffered copies, which saved 37 ps on
# the count registers' paths, and a change for release can bind those instead.
clk                  -                                    -    clock
core_reset_n         u_core_reset.u_bypass                Y    net
access_valid_n       register:u_reg_cdc.access_valid      QN   net
access_write_n       register:u_reg_cdc.access_write      QN   net
access_addr_n[*]     register:u_reg_cdc.access_addr[*]    QN   net
log_read_done_n      register:u_event_log.read_done       QN   net
window_count_n[*]    register:u_match_window.count[*]     QN   net
rdata_next[*]        register:u_csr.access_rdata[*]       D    net
rdata_next_peak[*]   register:u_csr.access_rdata[*]       D    pin
