s/\.Y(scan_out\[3\])/.Y(scan_out[4]_)/
s/\.Y(scan_out\[4\])/.Y(scan_out[3])/
s/\.Y(scan_out\[4\]_)/.Y(scan_out[4])/
