# The first flops of chains 3 and 12 trade scan inputs, so each chain carries the other's stream.
s/\.\(A\|SI\)(scan_in_3_buffered)/.\1(scan_in_12_buffered_swapped)/
s/\.\(A\|SI\)(scan_in_12_buffered)/.\1(scan_in_3_buffered)/
s/(scan_in_12_buffered_swapped)/(scan_in_12_buffered)/
