# NAME [equivalent] | text found once in rtl/csr.sv of the patched copy | replacement
address_016 | WINDOW_PEAK_ADDRESS = 10'h017; | WINDOW_PEAK_ADDRESS = 10'h016;
address_018 | WINDOW_PEAK_ADDRESS = 10'h017; | WINDOW_PEAK_ADDRESS = 10'h018;
read_shifted | read_value = {25'b0, window_peak}; | read_value = {24'b0, window_peak, 1'b0};
read_bit7_set | read_value = {25'b0, window_peak}; | read_value = {25'b1, window_peak};
read_occupancy | read_value = {25'b0, window_peak}; | read_value = {25'b0, window_count};
read_after_rise | read_value = {25'b0, window_peak}; | read_value = {25'b0, window_peak_rise ? window_count : window_peak};
clear_ignored | assign window_peak_clear = writing & (access_addr == WINDOW_PEAK_ADDRESS); | assign window_peak_clear = 1'b0;
clear_on_read | assign window_peak_clear = writing & | assign window_peak_clear = reading &
clear_on_any_write | assign window_peak_clear = writing & (access_addr == WINDOW_PEAK_ADDRESS); | assign window_peak_clear = writing;
clear_loads_zero | window_peak <= window_count; | window_peak <= window_peak_clear ? '0 : window_count;
clear_drops_rise | else if (window_peak_clear || window_peak_rise) | else if (window_peak_clear ^ window_peak_rise)
rise_ignored | assign window_peak_rise = window_count > window_peak; | assign window_peak_rise = 1'b0;
rise_less | assign window_peak_rise = window_count > window_peak; | assign window_peak_rise = window_count < window_peak;
rise_at_equal equivalent | assign window_peak_rise = window_count > window_peak; | assign window_peak_rise = window_count >= window_peak;
rise_without_bit6 | assign window_peak_rise = window_count > window_peak; | assign window_peak_rise = window_count[5:0] > window_peak[5:0];
rise_without_bit0 | assign window_peak_rise = window_count > window_peak; | assign window_peak_rise = window_count[6:1] > window_peak[6:1];
reset_lost | window_peak <= '0; | window_peak <= window_peak;
peak_bit0_stuck0 | window_peak <= window_count; | window_peak <= window_count & 7'h7e;
peak_bit2_stuck1 | window_peak <= window_count; | window_peak <= window_count | 7'h04;
peak_bit6_stuck0 | window_peak <= window_count; | window_peak <= window_count & 7'h3f;
